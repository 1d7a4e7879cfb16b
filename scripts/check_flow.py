#!/usr/bin/env python3
# ============================================================================
# check_flow.py
# CI verdict on the flow's structural check log
# ============================================================================
"""Reads the log of flow/check.tcl and fails on an unconstrained endpoint or
other check_setup finding, an illegal macro, a placement violation, an SLVT
share above the setting slvt_max_share, an unconnected supply pin, a power-grid fault, or setup slack that
signoff/pending does not list under flow_setup_slack and that is negative, or
at placement below minus the allowance that the log gives (5% of the
period). On the routed stage it
also fails on a signal net without wires, on router markers that
signoff/pending does not list under flow_router_violations, and, for each
mode's session at FF (flow/check_hold.tcl), on a check_setup finding, on a
report of ends it cannot read or whose worst slack is not the session's, and
on negative hold slack that signoff/pending does not list under
flow_hold_slack. A missing figure or section fails. A revision other than the
base gives its own prefix for these keys (eco_flow_ for the ECO revision's
layout).

    scripts/check_flow.py CHECK_LOG [PENDING [KEY_PREFIX]]
"""

import re
import sys

HOLD_MODES = ("func", "shift")


def section(text, name):
    match = re.search(rf"^CHECK {name} begin\n(.*?)^CHECK {name} end", text, re.S | re.M)
    return None if match is None else match.group(1)


def figure(text, name):
    match = re.search(rf"^CHECK {name} (\S+)$", text, re.M)
    return None if match is None else float(match.group(1))


def hold_ends(body):
    """(end, slack) rows of a report_checks -format end section, or the first
    line that is neither a row nor a heading."""
    rows = []
    for line in body.splitlines():
        line = line.strip()
        match = re.fullmatch(r"(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if match:
            rows.append((match[1], float(match[4])))
        elif re.fullmatch(r"\S+ group \S+", line) or not re.search(r"\d", line):
            continue
        else:
            return None, line
    return rows, None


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
    routed = bool(re.search(r"^CHECK (unrouted_nets|router_violations|hold_session) ", text, re.M))
    if routed:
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

    # The placed stage is held to its target, a miss of at most its allowance
    # on estimated wires with an ideal clock
    wns = figure(text, "setup_wns")
    allowance = 0.0 if routed else figure(text, "setup_allowance")
    if wns is None or allowance is None:
        judge("setup slack", False, "missing figure")
    elif wns >= -allowance:
        judge("setup slack", True, f"WNS {wns:.1f} ps" + (f", allowance {allowance:.1f} ps" if allowance else ""))
    else:
        listed = prefix + "setup_slack" in pending
        judge("setup slack", listed, f"WNS {wns:.1f} ps, {'listed in signoff/pending' if listed else 'not listed in signoff/pending'}")

    # Hold at FF, one session a mode, on the routed stage
    if routed:
        for mode in HOLD_MODES:
            setup = section(text, f"hold {mode} setup")
            lines = [] if setup is None else [line for line in setup.splitlines() if line.strip()]
            judge(f"hold constraints {mode}", setup is not None and not lines,
                  f"no check_setup section of mode {mode} at FF" if setup is None else
                  ("check_setup clean at FF" if not lines else f"{len(lines)} findings, first: {lines[0][:120]}"))

            wns = figure(text, f"hold_wns {mode}")
            tns = figure(text, f"hold_tns {mode}")
            inputs = figure(text, f"hold_input_wns {mode}")
            ends = section(text, f"hold {mode} ends")
            rows, unread = hold_ends(ends) if ends is not None else (None, None)
            name = f"hold slack {mode}"
            if wns is None or tns is None or inputs is None:
                judge(name, False, "missing figure")
            elif ends is None:
                judge(name, False, "no report of ends")
            elif unread is not None:
                judge(name, False, f"unread line in the report of ends: {unread[:120]}")
            elif not rows:
                judge(name, False, "no end in the report of ends")
            elif abs(min(slack for _, slack in rows) - wns) > 0.001:
                judge(name, False, f"worst reported end {min(slack for _, slack in rows):.3f} ps, not the WNS {wns:.3f} ps")
            else:
                end = min(rows, key=lambda row: row[1])[0]
                detail = f"WNS {wns:+.1f} ps, TNS {tns:.1f} ps, input ports {inputs:+.1f} ps, worst end {end}"
                if wns >= 0:
                    judge(name, True, detail)
                else:
                    listed = prefix + "hold_slack" in pending
                    judge(name, listed, f"{detail}, {'listed in signoff/pending' if listed else 'not listed in signoff/pending'}")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
