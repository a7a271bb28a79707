#!/usr/bin/env python3
"""compare_pins.py LEF REFERENCE_LEF: the pins of an abstract against those of a reference
abstract, by name, direction, use, layer and shape; the antenna figures may differ."""

import re
import sys


def pins(path):
    with open(path) as handle:
        text = handle.read()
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
        found[name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    return found


if len(sys.argv) != 3:
    print("FAIL: usage: compare_pins.py LEF REFERENCE_LEF")
    sys.exit(1)
try:
    built, reference = pins(sys.argv[1]), pins(sys.argv[2])
except OSError as error:
    print(f"FAIL: {error}")
    sys.exit(1)
if not built or not reference:
    print("FAIL: no pins read from %s" % (sys.argv[1] if not built else sys.argv[2]))
    sys.exit(1)

failures = 0
for name in sorted(set(built) | set(reference)):
    if name not in built:
        print(f"FAIL: pin {name} of the reference is missing")
        failures += 1
    elif name not in reference:
        print(f"FAIL: pin {name} is not in the reference")
        failures += 1
    elif built[name] != reference[name]:
        print(f"FAIL: pin {name}: {built[name]} against {reference[name]} in the reference")
        failures += 1
if failures:
    print(f"compare_pins: {failures} of {len(reference)} pins differ")
    sys.exit(1)
print(f"ok: {len(built)} pins equal those of {sys.argv[2]} in name, direction, use, layer and shape")
