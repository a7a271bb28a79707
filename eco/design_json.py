#!/usr/bin/env python3
"""design_json.py SOURCE_DIR OUT: the design description of a patched copy of the tree,
with its files named from the project's root, where sign-off runs the bench."""

import json
import sys

source, out = sys.argv[1:3]
with open(f"{source}/design.json") as handle:
    design = json.load(handle)


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{plusargs} +cases={source}/tests/cases/" for plusargs in bench["plusargs"]]

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
