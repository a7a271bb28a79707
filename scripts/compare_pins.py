#!/usr/bin/env python3
"""compare_pins.py [--order] LEF REFERENCE_LEF: the pins of an abstract against those of a
reference abstract, by name, direction, use, layer and shape; the antenna figures may differ.
With --order the signal pins may stand elsewhere on a die of another size, but each keeps its
name, direction, use, layer, shape size and edge, and every edge keeps the reference's order."""

import re
import sys


def pins(path, order=False):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^  SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    width, height = (float(size.group(1)), float(size.group(2))) if size else (None, None)
    found = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        if not order:
            found[name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
            continue
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1 or width is None:
            found[name] = (direction and direction.group(1), use and use.group(1), "unreadable", None)
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        edge = "west" if x1 == 0 else "east" if x2 == width else "south" if y1 == 0 else "north" if y2 == height else "inside"
        along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        found[name] = (direction and direction.group(1), use and use.group(1), layer,
                       round(x2 - x1, 3), round(y2 - y1, 3), edge, along)
    return found


def edge_order(found):
    return {edge: [name for name, pin in sorted(found.items(), key=lambda item: item[1][-1]) if pin[-2] == edge]
            for edge in ("north", "south", "west", "east")}


order = sys.argv[1:2] == ["--order"]
arguments = sys.argv[2:] if order else sys.argv[1:]
if len(arguments) != 2:
    print("FAIL: usage: compare_pins.py [--order] LEF REFERENCE_LEF")
    sys.exit(1)
try:
    built, reference = pins(arguments[0], order), pins(arguments[1], order)
except OSError as error:
    print(f"FAIL: {error}")
    sys.exit(1)
if not built or not reference:
    print("FAIL: no pins read from %s" % (arguments[0] if not built else arguments[1]))
    sys.exit(1)

failures = 0
for name in sorted(set(built) | set(reference)):
    if name not in built:
        print(f"FAIL: pin {name} of the reference is missing")
        failures += 1
    elif name not in reference:
        print(f"FAIL: pin {name} is not in the reference")
        failures += 1
    elif order and built[name][:6] != reference[name][:6]:
        print(f"FAIL: pin {name}: {built[name][:6]} against {reference[name][:6]} in the reference")
        failures += 1
    elif not order and built[name] != reference[name]:
        print(f"FAIL: pin {name}: {built[name]} against {reference[name]} in the reference")
        failures += 1
if order and not failures:
    built_order, reference_order = edge_order(built), edge_order(reference)
    for edge in reference_order:
        if built_order[edge] != reference_order[edge]:
            first = next(index for index, (a, b) in enumerate(zip(built_order[edge], reference_order[edge])) if a != b)
            print(f"FAIL: the {edge} edge has {built_order[edge][first]} where the reference has "
                  f"{reference_order[edge][first]}, pin {first + 1} from its start")
            failures += 1
if failures:
    print(f"compare_pins: {failures} differences from the {len(reference)} pins of the reference")
    sys.exit(1)
if order:
    print(f"ok: {len(built)} signal pins match those of {arguments[1]} in name, direction, use, layer, "
          "shape size and edge, in the same order along every edge")
else:
    print(f"ok: {len(built)} pins equal those of {arguments[1]} in name, direction, use, layer and shape")
