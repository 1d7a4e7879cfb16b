#!/usr/bin/env python3
# ============================================================================
# power_sources.py
# Supply feed points on the M9 straps
# ============================================================================
"""Writes the supply feed points of the sign-off configuration. Each rail has
a bump on a 50 um grid over the die, the VSS grid 25 um above the VDD grid.
A bump lands on a 16 um pad, which feeds every M9 strap of its rail that lies
wholly under it. Each such strap gets five points spread over the pad's
height. The points replace the block between the marker lines of the
configuration file.

    scripts/power_sources.py DEF CONFIG [--check]

With --check the file is left alone, and the run fails if it would change.
"""

import re
import sys

PITCH_UM = 50.0
PAD_UM = 16.0
ORIGIN_UM = {"VDD": (25.0, 25.0), "VSS": (25.0, 50.0)}
LAYER = "M9"
NETS = ("VDD", "VSS")
BEGIN = "# begin of the feed points, written by scripts/power_sources.py"
END = "# end of the feed points"


def read_straps(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special is None:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    straps = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", "\n" + special.group(1)):
        name = block.split(None, 1)[0] if block.strip() else ""
        if name not in straps:
            continue
        for width, x1, y1, x2, y2 in re.findall(
                rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x1 != x2:
                continue
            low, high = sorted((float(y1) / units, float(y2) / units))
            straps[name].append((float(x1) / units, low, high, float(width) / units))
    for net in NETS:
        if not straps[net]:
            raise SystemExit(f"{path}: no vertical {LAYER} straps on {net}")
    return die, straps


def feed_points(die, straps):
    lx, ly, ux, uy = die
    half = PAD_UM / 2
    points = {}
    for net, segments in straps.items():
        chosen = []
        y = ly + ORIGIN_UM[net][1]
        while y + half <= uy:
            x = lx + ORIGIN_UM[net][0]
            while x + half <= ux:
                under = [s for s in segments
                         if s[0] - s[3] / 2 >= x - half and s[0] + s[3] / 2 <= x + half
                         and s[1] <= y - half and y + half <= s[2]]
                if not under:
                    raise SystemExit(f"no {net} strap lies under the pad at ({x:.1f}, {y:.1f}) um")
                for strap in sorted(under):
                    edge = half - strap[3] / 2
                    for offset in (-edge, -half / 2, 0.0, half / 2, edge):
                        point = (round(strap[0], 3), round(y + offset, 3))
                        if point not in chosen:
                            chosen.append(point)
                x += PITCH_UM
            y += PITCH_UM
        points[net] = chosen
    return points


def render(points):
    lines = [BEGIN]
    for net in NETS:
        entries = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)
    return "\n".join(lines)


def main():
    args = [a for a in sys.argv[1:] if a != "--check"]
    if len(args) != 2:
        print(__doc__)
        return 2
    die, straps = read_straps(args[0])
    block = render(feed_points(die, straps))
    text = open(args[1]).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        print(f"{args[1]}: no marker lines for the feed points")
        return 1
    updated = pattern.sub(lambda _: block, text)
    counts = ", ".join(f"{net} {len(re.findall(LAYER, line))}" for net, line in zip(NETS, block.splitlines()[1:]))
    if "--check" in sys.argv:
        if updated != text:
            print(f"{args[1]}: feed points differ from the layout's straps ({counts})")
            return 1
        print(f"{args[1]}: feed points match the layout's straps ({counts})")
        return 0
    open(args[1], "w").write(updated)
    print(f"{args[1]}: feed points written ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
