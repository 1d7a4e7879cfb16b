#!/usr/bin/env python3
# ============================================================================
# make_bad_floorplan.py
# Damaged copy of a placed DEF for the floorplan check
# ============================================================================
"""Usage: make_bad_floorplan.py PLACED.def BAD.def

Copies the DEF with three faults that the floorplan check must find: the first
cache data macro turned with its pins to the east edge, the keep-out of every
macro removed, and scan chain 3 cut off its output port.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source, target = sys.argv[1], sys.argv[2]
    turned = False
    cut = False
    section = None
    statement = []
    out = []
    for line in open(source):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "END"):
            section = words[0] if words[0] != "END" else None
        if section == "COMPONENTS" and "+ HALO" in line:
            line = re.sub(r"\s*\+ HALO( SOFT)?( -?\d+){4}", "", line)
            if not turned and " fakeram_256x128 " in line:
                line = re.sub(r"\) N ", ") FN ", line)
                turned = True
        if section == "NETS" and words and (statement or words[0] == "-"):
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            text, count = re.subn(r"\( PIN scan_out\\?\[3\\?\] \)", "", text)
            cut = cut or count > 0
            out.append(text)
            continue
        out.append(line)
    open(target, "w").writelines(out)
    print(f"wrote {target}: macro turned {turned}, scan chain 3 cut {cut}")
    return 0 if turned and cut else 1


if __name__ == "__main__":
    sys.exit(main())
