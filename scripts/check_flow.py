#!/usr/bin/env python3
# ============================================================================
# check_flow.py
# CI verdict on the flow's structural check log
# ============================================================================
"""Reads the log of flow/check.tcl and fails on an unconstrained endpoint or
other check_setup finding, an illegal macro, a placement violation, an SLVT
share above the setting slvt_max_share, an unconnected supply pin, a power-grid fault, or negative setup slack that
signoff/pending does not list under flow_setup_slack. On the routed stage it
also fails on a signal net without wires, and on router markers that
signoff/pending does not list under flow_router_violations. A revision other
than the base gives its own prefix for these keys (eco_flow_ for the ECO
revision's layout).

    scripts/check_flow.py CHECK_LOG [PENDING [KEY_PREFIX]]
"""

import re
import sys


def section(text, name):
    match = re.search(rf"^CHECK {name} begin\n(.*?)^CHECK {name} end", text, re.S | re.M)
    return None if match is None else match.group(1)


def figure(text, name):
    match = re.search(rf"^CHECK {name} (\S+)$", text, re.M)
    return None if match is None else float(match.group(1))


def pending_keys(path):
    keys = set()
    try:
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    if len(sys.argv) not in (2, 3, 4):
        print("usage: check_flow.py CHECK_LOG [PENDING [KEY_PREFIX]]")
        return 2
    text = open(sys.argv[1]).read()
    pending = pending_keys(sys.argv[2] if len(sys.argv) >= 3 else "signoff/pending")
    prefix = sys.argv[3] if len(sys.argv) == 4 else "flow_"
    results = []

    def judge(name, ok, detail):
        results.append(ok)
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")

    setup = section(text, "setup")
    lines = [] if setup is None else [line for line in setup.splitlines() if line.strip()]
    judge("constraints", setup is not None and not lines,
          "check_setup clean" if setup is not None and not lines else
          ("no check_setup section" if setup is None else f"{len(lines)} findings, first: {lines[0][:120]}"))

    macros = figure(text, "illegal_macros")
    judge("macros", macros == 0, "missing figure" if macros is None else f"{int(macros)} illegal")

    placement = section(text, "placement")
    faults = [] if placement is None else [line for line in placement.splitlines()
                                           if re.search(r"violat|overlap|error|fail", line, re.I)]
    judge("placement", placement is not None and not faults,
          "no check_placement section" if placement is None else
          ("clean" if not faults else f"{len(faults)} lines, first: {faults[0][:120]}"))

    share = figure(text, "slvt_share")
    limit = figure(text, "slvt_limit")
    judge("SLVT share", share is not None and limit is not None and share <= limit,
          "missing figure" if share is None or limit is None else
          f"{100 * share:.1f}% of cells, limit {100 * limit:.0f}%")

    supplies = figure(text, "unconnected_supply_pins")
    judge("supply pins", supplies == 0, "missing figure" if supplies is None else f"{int(supplies)} unconnected")

    for net in ("VDD", "VSS"):
        grid = section(text, f"grid {net}")
        faults = [] if grid is None else [line for line in grid.splitlines() if re.search(r"error|unconnected|fail", line, re.I)]
        judge(f"grid {net}", grid is not None and not faults,
              "no check_power_grid section" if grid is None else ("clean" if not faults else faults[0][:120]))

    # Figures of the routed stage, present only in its log
    if re.search(r"^CHECK unrouted_nets ", text, re.M) or re.search(r"^CHECK router_violations ", text, re.M):
        unrouted = figure(text, "unrouted_nets")
        judge("routed nets", unrouted == 0,
              "missing figure" if unrouted is None else f"{int(unrouted)} signal nets without wires")
        markers = figure(text, "router_violations")
        if markers is None:
            judge("router markers", False, "missing figure: no router check report")
        elif markers == 0:
            judge("router markers", True, "none")
        else:
            listed = prefix + "router_violations" in pending
            judge("router markers", listed,
                  f"{int(markers)}, {'listed in signoff/pending' if listed else 'not listed in signoff/pending'}")

    wns = figure(text, "setup_wns")
    if wns is None:
        judge("setup slack", False, "missing figure")
    elif wns >= 0:
        judge("setup slack", True, f"WNS {wns:.1f} ps")
    else:
        listed = prefix + "setup_slack" in pending
        judge("setup slack", listed, f"WNS {wns:.1f} ps, {'listed in signoff/pending' if listed else 'not listed in signoff/pending'}")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
