#!/usr/bin/env python3
"""splice_routes.py PATCHED ROUTED NETS OUT: the patched DEF with the wiring of the nets listed
in NETS taken from ROUTED, the scratch copy in which only those nets were routed."""

import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")


def net_entries(path):
    """the NETS section of a DEF as (lines before it, {name: entry text}, [names in order], lines after)"""
    head, tail, entries, order = [], [], {}, []
    section = "head"
    current = None
    with open(path) as handle:
        for line in handle:
            if section == "head":
                head.append(line)
                if re.match(r"^NETS\s+\d+\s*;", line):
                    section = "nets"
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = "tail"
                    tail.append(line)
                    continue
                match = ENTRY.match(line)
                if match and current is None:
                    current = match.group(1)
                    entries[current] = []
                    order.append(current)
                if current is None:
                    sys.exit(f"FAIL: {path}: line outside a net in NETS: {line.strip()}")
                entries[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
                continue
            tail.append(line)
    if section != "tail":
        sys.exit(f"FAIL: {path} has no complete NETS section")
    return head, entries, order, tail


def connections(entry):
    text = "".join(entry)
    text = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    patched, routed, nets_file, out = sys.argv[1:5]
    with open(nets_file) as handle:
        names = [line.strip() for line in handle if line.strip()]
    head, entries, order, tail = net_entries(patched)
    _, routed_entries, _, _ = net_entries(routed)
    for name in names:
        if name not in entries or name not in routed_entries:
            sys.exit(f"FAIL: net {name} is missing from {patched if name not in entries else routed}")
        if connections(entries[name]) != connections(routed_entries[name]):
            sys.exit(f"FAIL: net {name} connects other pins in {routed} than in {patched}")
        if "ROUTED" not in "".join(routed_entries[name]) and len(connections(routed_entries[name])) > 1:
            sys.exit(f"FAIL: net {name} has no wiring in {routed}")
        entries[name] = routed_entries[name]
    with open(out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(tail)
    print(f"ok: wiring of {len(names)} nets spliced into {out}")


if __name__ == "__main__":
    main()
