#!/usr/bin/env python3
"""filter_spef.py SPEF NETS OUT: a copy of SPEF without the parasitics of the nets listed in NETS,
so that those nets keep the parasitics that were estimated for them before it is read."""

import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    spef, nets_file, out = sys.argv[1:4]
    with open(nets_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    dropped = set()
    skipping = False
    with open(spef) as source, open(out, "w") as sink:
        section = None
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = "nets"
            if section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
            if line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = names.get(net, plain(net)) in wanted
                if skipping:
                    dropped.add(names.get(net, plain(net)))
            if not skipping:
                sink.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    print(f"ok: {len(dropped)} nets left out of {out}; {len(missing)} listed nets had no parasitics in {spef}")


if __name__ == "__main__":
    main()
