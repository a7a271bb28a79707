#!/usr/bin/env python3
"""Copy RTL files for a proof, with clock gates turned into load enables."""

import argparse
import pathlib
import re
import sys


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def split_top(text):
    parts = []
    depth = 0
    begin = 0
    for index, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[begin:index])
            begin = index + 1
    parts.append(text[begin:])
    return [part.strip() for part in parts if part.strip()]


# A register behind a clock gate then loads at every edge at which the gate is open,
# which keeps the proof on one clock.
def ungate(text, name):
    gate = re.compile(r"\bclock_gate\s+(\w+)\s*\(")
    while True:
        match = gate.search(text)
        if not match:
            return text
        open_index = match.end() - 1
        close_index = closing(text, open_index)
        end = text.index(";", close_index) + 1
        pins = {}
        for part in split_top(text[open_index + 1:close_index]):
            pin = re.match(r"\.(\w+)\s*\((.*)\)$", part, re.S)
            pins[pin.group(1)] = pin.group(2).strip()
        gated = pins["gated_clk"]
        text = (text[:match.start()]
                + f"assign {gated} = ({pins['enable']}) | ({pins['test_enable']});"
                + text[end:])

        # gates of one name in several generate scopes share one substitution
        clocked = re.compile(r"@\(\s*posedge\s+" + re.escape(gated) + r"\s*(\)|or\b)")
        if any(tail != ")" for tail in clocked.findall(text)):
            sys.exit(f"FAIL: {name}: a register behind {gated} has an asynchronous reset")
        text = clocked.sub(f"@(posedge {pins['clk']}) if ({gated})", text)
        if f"if ({gated})" not in text:
            sys.exit(f"FAIL: {name}: {gated} clocks no register")


# the proof keeps only its own assertions
def strip_assertions(text):
    while True:
        match = re.search(r"\bassert\s*\(", text)
        if not match:
            return text
        end = text.index(";", closing(text, match.end() - 1)) + 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        line_end = text.find("\n", end)
        if not text[line_start:match.start()].strip() and not text[end:line_end].strip():
            text = text[:line_start] + text[line_end + 1:]
        else:
            text = text[:match.start()] + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--replace", nargs=3, action="append", default=[],
                        metavar=("FILE", "OLD", "NEW"), help="replace one text, found exactly once, in one file")
    options = parser.parse_args()

    output = pathlib.Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    names = [pathlib.Path(source).name for source in options.files]
    for file, old, new in options.replace:
        if file not in names:
            sys.exit(f"FAIL: {file} is not among the files copied")
    for source in options.files:
        path = pathlib.Path(source)
        text = strip_assertions(ungate(path.read_text(), path.name))
        for file, old, new in options.replace:
            if file == path.name:
                if text.count(old) != 1:
                    sys.exit(f"FAIL: {path.name} holds '{old}' {text.count(old)} times, not once")
                text = text.replace(old, new)
        (output / path.name).write_text(text)


if __name__ == "__main__":
    main()
