#!/usr/bin/env python3
"""move_pin.py LEF PIN OUT_LEF: a copy of an abstract whose pin has moved along its edge to
beyond the edge's last pin, a bad input for the pin order check."""

import re
import sys

if len(sys.argv) != 4:
    print("FAIL: usage: move_pin.py LEF PIN OUT_LEF")
    sys.exit(1)
path, name, out = sys.argv[1:]
text = open(path).read()
size = re.search(r"^  SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
match = re.search(r"^  PIN %s\n.*?^  END %s$" % (re.escape(name), re.escape(name)), text, re.S | re.M)
if not size or not match:
    print(f"FAIL: no SIZE or no pin {name} in {path}")
    sys.exit(1)
height = float(size.group(2))
rect = re.search(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", match.group(0))
x1, y1, x2, y2 = (float(value) for value in rect.groups())
if x1 != 0:
    print(f"FAIL: pin {name} is not on the west edge")
    sys.exit(1)
moved_y1 = height - 10 - (y2 - y1)
body = match.group(0).replace(rect.group(0), f"RECT {x1:.3f} {moved_y1:.3f} {x2:.3f} {moved_y1 + y2 - y1:.3f} ;")
open(out, "w").write(text[:match.start()] + body + text[match.end():])
print(f"moved {name} to y = {moved_y1:.3f} um")
