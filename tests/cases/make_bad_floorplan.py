#!/usr/bin/env python3
# ============================================================================
# make_bad_floorplan.py
# Damaged copy of a placed DEF for the floorplan check
# ============================================================================
"""Usage: make_bad_floorplan.py PLACED.def BAD.def

Copies the DEF with four faults that the floorplan check must find: the first
cache data macro turned with its pins to the east edge, the keep-out of every
macro removed, scan chain 3 cut off its output port, and the die's east edge
moved out by one site.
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
    moved = False
    for line in open(source):
        words = line.split()
        if words[:1] == ["DIEAREA"] and not moved:
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            line = "DIEAREA ( %d %d ) ( %d %d ) ;\n" % (numbers[0], numbers[1], numbers[2] + 54, numbers[3])
            moved = True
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
    print(f"wrote {target}: macro turned {turned}, scan chain 3 cut {cut}, die edge moved {moved}")
    return 0 if turned and cut and moved else 1


if __name__ == "__main__":
    sys.exit(main())
