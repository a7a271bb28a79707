#!/usr/bin/env python3
"""Scoring rate on frames of given row counts and dot placements, timed at scoring and at dot_out.

Each frame runs once on the RTL of a copy of the tree, under the probe tb/rate_probe.sv, with
dot_in valid in every cycle and dot_out_ready high. The dots of a row are spread (x steps of up
to 120 pixels, smooth disparity), at a pitch (x steps of 114.7 to 117.2 pixels, one disparity a
row) or all in store macro 0 under the column parity rule (macro c[0] ^ r[1]).

The other placements are drawn against the balanced pair rule, under which the first dot of a
column pair takes the macro that holds fewer dots of its row and the second dot takes the other
macro. Each dot is given a column of its own and sits at the column centre, and the frame sends
a row's dots in the order the placement sets by their y. "pairs last" sends lone dots in
column order and then the second dots of the pairs whose lone dot went to macro 1, so that
macro 0 holds about two thirds of every row. "column runs" sends lone dots alternately from the
low and the high end of the row, so that macro 0 holds the low half of the columns and macro 1
the high half, and "runs, pairs last" adds the second dots of "pairs last" to it. "even columns"
(c[0] = 0) and "parity r[0]" (c[0] = r[0]) are controls, sent in a random order, that put each
row in one macro under the column parity rule. For these placements the report also gives how
many of a row's dots macro 0 holds, and the longest run of one macro in column order, under
either rule, and the macros that the RTL's store took for those dots must be those of the
balanced pair rule. The frames of light rows and of the hold after row 6 are also run with
"pairs last", the drawn placement that lost the most cycles under the balanced rule.

The report gives each set's slowest frame and the cycles lost at scoring. --only takes names of
sets, or parts of them, separated by '|'. A frame that cannot be run, or whose bench run fails,
fails the script, and so does an --only that names no set. A slow rate does not fail it.
"""
import argparse
import importlib.util
import os
import random
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ROWS = 32
FIRST_ROW = 4
END_ROW = 28
IDENTITIES = 1023
FULL = 28
PAIR_LIGHT = 28
COLUMN_PIXELS = 64
COLUMN_PAIRS = 32
DRAWN = ("pairs last", "column runs", "runs, pairs last", "even columns", "parity r[0]")
SLOWEST = "pairs last"


MODELS = {}


def load_model(source):
    if source in MODELS:
        return MODELS[source]
    path = Path(source) / "model" / "make_cases.py"

    # each copy of the tree has its own model of the decoder, so an earlier copy's must not be reused
    sys.modules.pop("dot_id_model", None)
    sys.path.insert(0, str(path.parent))
    spec = importlib.util.spec_from_file_location("make_cases_" + str(abs(hash(source))), path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    sys.path.pop(0)
    MODELS[source] = module
    return module


# x positions of one row, spread over the width whatever the count
def spread_row(model, rng, count):
    pitch = min(120, 3600 // max(count, 1))
    x = rng.randint(16, 48)
    positions = []
    for _ in range(count):
        positions.append(x * model.PIXEL + rng.randint(0, model.PIXEL - 1))
        x += rng.randint(pitch * 3 // 4, pitch)
    return positions


# projector x from below 1,000 in steps of 1,835 to 1,875 (12.4), one disparity a row
def pitch_row(rng, count):
    x = rng.randint(0, 999)
    positions = []
    for _ in range(count):
        positions.append(x)
        x += rng.randint(1835, 1875)
    return positions


# every dot of the row in store macro 0: the column parity is row[1], one dot in every
# second column, at the column's centre
def one_macro_row(model, row, count):
    parity = (row >> 1) & 1
    return [((parity + 2 * index) * COLUMN_PIXELS + COLUMN_PIXELS // 2) * model.PIXEL for index in range(count)]


# store macro of each dot of a row, in the order the dots arrive

def parity_macros(row, columns):
    return [(column ^ row >> 1) & 1 for column in columns]


def balanced_macros(row, columns):
    if len(set(columns)) != len(columns):
        raise ValueError("row %d has two dots in one column" % row)
    taken = {}
    balance = 0
    macros = []
    for column in columns:
        if column ^ 1 in taken:
            macro = 1 - taken[column ^ 1]
        elif balance:
            macro = 1 if balance > 0 else 0
        else:
            macro = (column ^ row >> 1) & 1
        taken[column] = macro
        balance += 1 if macro == 0 else -1
        macros.append(macro)
    return macros


# most dots of one macro next to each other when the row is walked in column order
def longest_run(columns, macros):
    longest = 0
    run = 0
    previous = None
    for column, macro in sorted(zip(columns, macros)):
        run = run + 1 if macro == previous else 1
        previous = macro
        longest = max(longest, run)
    return longest


# placements against the balanced pair rule

def lone_count(count):
    return next(lone for lone in range(count + 1) if lone // 2 >= count - lone)


# lone dots spread over the pairs, each in the cell that the rule gives macro 0 on a tie
def lone_columns(row, count):
    return [2 * (index * COLUMN_PAIRS // count) + (row >> 1 & 1) for index in range(count)]


def from_both_ends(columns):
    order = []
    low, high = 0, len(columns) - 1
    while low <= high:
        order.append(columns[low])
        if low != high:
            order.append(columns[high])
        low, high = low + 1, high - 1
    return order


def second_dots(row, lone, count):
    return [column ^ 1 for column, macro in zip(lone, balanced_macros(row, lone)) if macro == 1][:count]


def drawn_row(rng, row, count, placement):
    if count > COLUMN_PAIRS:
        raise ValueError("row %d of %d dots has no column pair for each dot" % (row, count))
    if placement == "pairs last":
        lone = lone_columns(row, lone_count(count))
        return lone + second_dots(row, lone, count - len(lone))
    if placement == "column runs":
        return from_both_ends(lone_columns(row, count))
    if placement == "runs, pairs last":
        lone = from_both_ends(lone_columns(row, lone_count(count)))
        return lone + sorted(second_dots(row, lone, count - len(lone)))
    if placement == "even columns":
        columns = [2 * (index * COLUMN_PAIRS // count) for index in range(count)]
    else:
        columns = [2 * (index * COLUMN_PAIRS // count) + (row & 1) for index in range(count)]
    rng.shuffle(columns)
    return columns


# Each dot is sent at its own y, rising in the planned order, because the frame sends its dots
# sorted by y and then x. x stays 4 or fewer sixteenths from the column centre.
def drawn_samples(model, rng, projector, planned):
    samples = []
    for row, columns in planned.items():
        truth = dict(projector.rows[row])
        for index, column in enumerate(columns):
            centre = (column * COLUMN_PIXELS + COLUMN_PIXELS // 2) * model.PIXEL
            y = model.row_centre(row) + (index - len(columns) // 2) * 40
            samples.append(model.Sample(centre + rng.randint(-4, 4), y, rng.randint(0, 255), truth[centre]))
    return samples


def frame_text(model, counts, seed, wide, placement):
    script = model.Script("workload")
    rng = random.Random(seed)
    rows = range(len(counts))
    if placement == "spread":
        positions = {row: spread_row(model, rng, count) for row, count in enumerate(counts)}
        disparity = model.smooth_disparity(70, 25, 700)
    elif placement == "pitch":
        positions = {row: pitch_row(rng, count) for row, count in enumerate(counts)}
        shifts = [rng.randint(800, 2000) / model.PIXEL for _ in rows]
        disparity = lambda row, x: shifts[row]
    elif placement == "one macro":
        positions = {row: one_macro_row(model, row, count) for row, count in enumerate(counts)}
        disparity = lambda row, x: 0
    else:
        planned = {row: drawn_row(rng, row, count, placement) for row, count in enumerate(counts) if count}
        positions = {
            row: sorted((column * COLUMN_PIXELS + COLUMN_PIXELS // 2) * model.PIXEL for column in planned.get(row, []))
            for row in rows
        }
    projector = model.Projector(11, rows, positions)
    script.load_rows(projector.load())
    if wide:
        thresholds = [(model.ADDR_DISP_MIN, 0), (model.ADDR_DISP_MAX, 3000)]
    else:
        thresholds = model.SCENE.registers()
    script.commit(thresholds)
    script.write(model.ADDR_CONTROL, 1)
    script.traffic(100, 100)
    if placement in DRAWN:
        samples = model.scan_order(drawn_samples(model, rng, projector, planned))
    else:
        samples = model.scan_order(model.camera_view(projector, rows, rng, disparity))
    if len(samples) != sum(counts):
        raise ValueError("frame of %d dots holds %d" % (sum(counts), len(samples)))
    result = script.frame(samples, measure=lambda beats: model.row_periods(beats, FIRST_ROW, END_ROW), timed=True)
    script.sync()
    script.end()

    # the model's store must take the dots in the planned order and cells
    if placement not in DRAWN:
        return script.text(), None
    stored = {}
    for outcome in result.outcomes:
        if not isinstance(outcome, tuple):
            raise ValueError("%s: a dot was not stored (%s)" % (placement, outcome))
        stored.setdefault(outcome[0], []).append(outcome[1])
    if stored != planned:
        raise ValueError("%s: the frame does not send the dots in the planned order and columns" % placement)
    return script.text(), planned


# rules on row counts

def relaxation_pattern(counts):
    return [
        row for row in range(len(counts) - 2)
        if counts[row] >= FULL and counts[row + 1] + counts[row + 2] < PAIR_LIGHT
    ]


def load_pattern(counts):
    return [
        row for row in range(3, len(counts))
        if counts[row] >= FULL and counts[row - 3] + counts[row - 2] < PAIR_LIGHT
    ]


def draw(rng, least, weighted, exclude):
    while True:
        if weighted:
            choices = [least, least, least, least + 1, 32, 32, None]
            counts = [rng.choice(choices) for _ in range(ROWS)]
            counts = [rng.randint(least, 32) if count is None else count for count in counts]
        else:
            counts = [rng.randint(least, 32) for _ in range(ROWS)]
        if sum(counts) > IDENTITIES:
            continue
        if exclude and (relaxation_pattern(counts) or load_pattern(counts)):
            continue
        return counts


def sets():
    drawn = {
        "24-32 uniform": (24, False, 200),
        "24-32 weighted": (24, True, 400),
        "23-32 weighted": (23, True, 400),
        "22-32 weighted": (22, True, 400),
        "22-32 uniform": (22, False, 200),
        "20-32 uniform": (20, False, 200),
        "16-32 uniform": (16, False, 200),
        "8-32 uniform": (8, False, 200),
    }
    for name, (least, weighted, count) in drawn.items():
        rng = random.Random("%s %d %s" % (name, least, weighted))
        frames = [(draw(rng, least, weighted, least < 16), index + 1, None) for index in range(count)]
        yield name, 8, frames, False, "spread"
        if name == "8-32 uniform":
            yield "8-32 uniform, four lanes", 4, frames, False, "spread"

    # the same row counts with every dot in one store macro
    rng = random.Random("24-32 uniform, one macro")
    frames = [(draw(rng, 24, False, False), 1, None) for _ in range(24)]
    yield "24-32 uniform, one macro", 8, frames, False, "one macro"
    full = [32] * (ROWS - 1) + [0]
    yield "32 dots, one macro", 8, [(full, 1, None)], False, "one macro"

    # the same draw against the balanced pair rule, and its controls
    for placement in DRAWN:
        rng = random.Random("24-32 uniform, " + placement)
        frames = [(draw(rng, 24, False, False), 1, None) for _ in range(24)]
        yield "24-32 uniform, " + placement, 8, frames, False, placement
        yield "32 dots, " + placement, 8, [(full, 1, None)], False, placement

    # a full row at 10 and a pair at 11 and 12, or a pair at 10 and 11 and a full row at 13
    for placement in ("spread", "one macro", SLOWEST):
        for case in ("relaxation", "load"):
            frames = []
            for base in (24, 32):
                for full in (28, 32):
                    for total in range(0, 34, 2):
                        for first in (total // 2, min(total, 24)):
                            counts = [base] * ROWS
                            pair = (11, 12) if case == "relaxation" else (10, 11)
                            counts[pair[0] - 1 if case == "relaxation" else 13] = full
                            counts[pair[0]] = first
                            counts[pair[1]] = total - first
                            if sum(counts) > IDENTITIES:
                                counts[ROWS - 1] = 0
                            frames.append((counts, 1, total))
            suffix = "" if placement == "spread" else ", " + placement
            yield "case " + case + suffix, 8, frames, False, placement

    # 32-dot rows with rows 7 and 8 empty, and row 10 empty or full; the control has row 10 empty
    placements = {8: (("spread", 6), ("pitch", 32), ("one macro", 1), (SLOWEST, 1)),
                  4: (("spread", 6), ("pitch", 8), ("one macro", 1))}
    for lanes in (8, 4):
        for placement, count in placements[lanes]:
            for name, empty in (("rows 7, 8, 10 empty", {7, 8, 10}), ("rows 7, 8 empty", {7, 8, 31}),
                                ("row 10 empty", {10, 31})):
                counts = [0 if row in empty else 32 for row in range(ROWS)]
                frames = [(counts, seed, None) for seed in range(1, count + 1)]
                suffix = "" if placement == "spread" else ", " + placement
                yield "%s, %d lanes%s" % (name, lanes, suffix), lanes, frames, True, placement


def parse(log):
    accepts = []
    held = set()
    credits = []
    writebacks = {}
    waits = {}
    outs = {}
    loads = {}
    takes = {}
    stores = {}
    verdict = None
    figure = None
    for line in log.splitlines():
        fields = line.split()
        if line.startswith("BENCH "):
            verdict = line.strip()
        if line.startswith("FIGURE score_cycles_per_dot "):
            figure = float(fields[2])
        if not line.startswith("PROBE "):
            continue
        cycle = int(fields[1])
        kind = fields[2]
        if kind == "accept":
            accepts.append((cycle, int(fields[3]), int(fields[4])))
        elif kind == "credit_wait":
            held.add(cycle)
        elif kind == "credit":
            credits.append(cycle)
        elif kind == "writeback":
            writebacks.setdefault(int(fields[3]), []).append(cycle)
        elif kind == "writeback_wait":
            waits[int(fields[3])] = waits.get(int(fields[3]), 0) + 1
        elif kind == "out":
            outs.setdefault(int(fields[3]), cycle)
        elif kind == "load":
            loads.setdefault(int(fields[3]), cycle)
        elif kind == "take":
            takes.setdefault(int(fields[3]), cycle)
        elif kind == "store":
            stores.setdefault(int(fields[3]), []).append(int(fields[4]))
        else:
            raise ValueError("unparsed probe line: " + line)
    return accepts, held, credits, writebacks, waits, outs, loads, takes, stores, verdict, figure


def measure(job):
    name, index, source, lanes, counts, seed, total, wide, placement, folder = job
    folder.mkdir(parents=True, exist_ok=True)
    model = load_model(source)
    text, planned = frame_text(model, counts, seed, wide, placement)
    (folder / "workload.mem").write_text(text)
    files = subprocess.run(["tclsh", str(ROOT / "scripts/rtl_files.tcl")], cwd=source, check=True,
                           capture_output=True, text=True).stdout.split()
    log = folder / "sim.log"
    environment = dict(os.environ, SIM_THREADS="1")
    command = [os.environ["NETLIST_SIM"], str(log), os.environ["CELL_MODELS"], "rate_probe"]
    command += [str(Path(source) / file) for file in files]
    command += [os.environ["SRAM_MODEL"], "tb/models/sky130_fd_sc_hd__sdlclkp_1.v",
                str(Path(source) / "tb/dot_id_decoder_tb.sv"), "tb/rate_probe.sv",
                "+test=workload", "+cases=%s/" % folder, "+period_ns=12.5"]
    run = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    accepts, held, credits, writebacks, waits, outs, loads, takes, stores, verdict, figure = parse(log.read_text())
    if run.returncode != 0 or verdict != "BENCH PASS" or figure is None:
        raise RuntimeError("%s frame %d: exit %d, %s" % (name, index, run.returncode, verdict or "no verdict"))

    # the macros that the store's placements took, in arrival order, against the rule
    if planned:
        for row, columns in planned.items():
            if stores.get(row) != balanced_macros(row, columns):
                raise RuntimeError("%s frame %d: the store's macros in row %d are not those of the balanced pair rule"
                                   % (name, index, row))

    dot_cycles = 16 // lanes
    first = {}
    for cycle, row, dot in accepts:
        first.setdefault(row, cycle)
    dots = sum(1 for cycle, row, dot in accepts if dot and FIRST_ROW <= row < END_ROW)
    score_rate = (first[END_ROW] - first[FIRST_ROW]) / dots

    # cycles beyond the dot rate before each accepted beat, and those of them held for a credit
    lost = {}
    credit_wait = {}
    for (before, _, _), (cycle, row, _) in zip(accepts, accepts[1:]):
        gap = cycle - before - dot_cycles
        if gap > 0 and FIRST_ROW <= row <= END_ROW:
            lost[row] = lost.get(row, 0) + gap
            credit_wait[row] = credit_wait.get(row, 0) + sum(1 for at in range(before + 1, cycle) if at in held)
    result = {
        "counts": counts, "seed": seed, "total": total, "score_rate": score_rate, "out_rate": figure,
        "score_cost": first[END_ROW] - first[FIRST_ROW] - dot_cycles * dots,
        "out_cost": outs[END_ROW] - outs[FIRST_ROW] - dot_cycles * dots,
        "out_minus_score": (outs[END_ROW] - outs[FIRST_ROW]) - (first[END_ROW] - first[FIRST_ROW]),
        "lost": lost, "credit_wait": credit_wait,
    }

    # macro 0's share of each window row, and the longest run of one macro, under either rule
    if planned:
        window = [(row, columns) for row, columns in planned.items() if FIRST_ROW <= row < END_ROW]
        for rule, macros in (("parity", parity_macros), ("balanced", balanced_macros)):
            placed = [(columns, macros(row, columns)) for row, columns in window]
            result[rule] = {
                "share": max((macro.count(0), macro.count(0) / len(columns), len(columns))
                             for columns, macro in placed),
                "run": max(longest_run(columns, macro) for columns, macro in placed),
                "rows": len(placed),
                "lighter": sum(1 for columns, macro in placed if 2 * macro.count(0) < len(columns)),
            }

    # the hold after row 6, in cycles from the acceptance of row 6's last dot
    if wide:
        start = max(cycle for cycle, row, dot in accepts if row == 6)
        row_9 = [cycle for cycle, row, dot in accepts if row == 9]
        presented = min(at for at in held | {row_9[0]} if at > start)
        result["hold"] = {
            "row 9 presented": presented - start,
            "row 9 accepted": row_9[0] - start,
            "first credit": min(at for at in credits if at > start) - start,
            "row 6 write-backs": (writebacks[6][0] - start, writebacks[6][-1] - start),
            "row 6 write-back waits": waits.get(6, 0),
            "row 10 load": loads[10] - start,
            "row 6 first beat out": outs[6] - start,
            "row 14 first dot taken": takes[14] - start,
            "row 15 first dot taken": takes[15] - start,
            "row 12 load": loads[12] - start,
        }
    return result


def summary(name, lanes, results):
    dot_cycles = 16 // lanes
    scores = [result["score_rate"] for result in results]
    outs = [result["out_rate"] for result in results]
    lost = max((max(result["lost"].values(), default=0) for result in results), default=0)
    credit = max((max(result["credit_wait"].values(), default=0) for result in results), default=0)
    slower = sum(1 for rate in scores if rate > dot_cycles)
    line = ("%-42s %4d frames  scoring %.3f to %.3f (%d above %d)  dot_out %.3f to %.3f  "
            "most lost before one row %d, most held for a credit %d" % (
                name, len(results), min(scores), max(scores), slower, dot_cycles, min(outs), max(outs),
                lost, credit))
    if "balanced" in results[0]:
        for rule, label in (("parity", "column parity"), ("balanced", "balanced pairs")):
            zero, _, count = max(result[rule]["share"] for result in results)
            line += ("\n  %s: macro 0 holds up to %d of a row's %d dots, is the lighter macro in %d of %d "
                     "rows, runs of one macro in column order up to %d dots" % (
                         label, zero, count, sum(result[rule]["lighter"] for result in results),
                         sum(result[rule]["rows"] for result in results),
                         max(result[rule]["run"] for result in results)))
    if "hold" in results[0]:
        line += "\n  lost at scoring %d to %d cycles, at dot_out %d to %d" % (
            min(result["score_cost"] for result in results), max(result["score_cost"] for result in results),
            min(result["out_cost"] for result in results), max(result["out_cost"] for result in results))

    # the window at dot_out against the one at scoring, fitted to the count difference of its end rows
    spread = [result["counts"][END_ROW] - result["counts"][FIRST_ROW] for result in results]
    difference = [result["out_minus_score"] for result in results]
    mean_spread = sum(spread) / len(spread)
    mean_difference = sum(difference) / len(difference)
    variance = sum((value - mean_spread) ** 2 for value in spread)
    if variance:
        slope = sum((a - mean_spread) * (b - mean_difference) for a, b in zip(spread, difference)) / variance
        residual = [b - mean_difference - slope * (a - mean_spread) for a, b in zip(spread, difference)]
        line += ("\n  dot_out window less scoring window: %d to %d cycles, %.2f cycles for each dot that row %d "
                 "holds above row %d, %d to %d cycles left over" % (
                     min(difference), max(difference), slope, END_ROW, FIRST_ROW, min(residual), max(residual)))
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--eight", required=True, help="copy of the tree with eight lanes")
    parser.add_argument("--four", required=True, help="copy of the tree with four lanes")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--only", help="run only the sets whose names contain one of these '|'-separated parts")
    arguments = parser.parse_args()
    for variable in ("NETLIST_SIM", "CELL_MODELS", "SRAM_MODEL"):
        if variable not in os.environ:
            print("FAIL: %s is not set" % variable)
            return 1

    jobs = []
    groups = []
    for name, lanes, frames, wide, placement in sets():
        if arguments.only and not any(part in name for part in arguments.only.split("|")):
            continue
        source = arguments.eight if lanes == 8 else arguments.four
        slug = name.replace(" ", "_").replace(",", "").replace("[", "").replace("]", "")
        group = []
        for index, (counts, seed, total) in enumerate(frames):
            group.append(len(jobs))
            jobs.append((name, index, source, lanes, counts, seed, total, wide, placement,
                         arguments.out / slug / str(index)))
        groups.append((name, lanes, group, wide))

    if not groups:
        print("FAIL: no set is named by --only %s" % arguments.only)
        return 1

    with ProcessPoolExecutor(arguments.jobs) as pool:
        try:
            results = list(pool.map(measure, jobs))
        except Exception as error:
            print("FAIL: %s" % error)
            return 1

    report = []
    for name, lanes, group, wide in groups:
        chosen = [results[index] for index in group]
        report.append(summary(name, lanes, chosen))
        if name.startswith("case "):
            for total in range(0, 34, 2):
                matching = [result for result in chosen if result["total"] == total]
                if matching:
                    report.append("  pair of %2d dots: lost at scoring %3d to %3d cycles, held for a credit up to %d" % (
                        total, min(result["score_cost"] for result in matching),
                        max(result["score_cost"] for result in matching),
                        max(max(result["credit_wait"].values(), default=0) for result in matching)))
        if wide:
            for result in chosen:
                hold = result.get("hold")
                report.append("  seed %d: lost at scoring %d, at dot_out %d, %s, lost before rows %s" % (
                    result["seed"], result["score_cost"], result["out_cost"],
                    ", ".join("%s %s" % item for item in hold.items()),
                    " ".join("%d: %d" % item for item in sorted(result["lost"].items()))))
    text = "\n".join(report) + "\n"
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "report.txt").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
