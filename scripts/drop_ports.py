#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Copy of a flat netlist without some output ports
# ============================================================================

import re
import sys


def drop_ports(text, names):
    for name in names:
        # The port leaves the header and its declaration becomes a wire
        pattern = re.escape(name)
        text, header = re.subn(r"\b%s\s*,\s*" % pattern, "", text, count=1)
        if not header:
            text, header = re.subn(r",\s*\b%s\b(?=\s*\))" % pattern, "", text, count=1)
        if not header:
            raise SystemExit(f"drop_ports: no port {name} in the module header")
        text, declared = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % pattern, r"wire\1 %s;" % name, text, count=1)
        if not declared:
            raise SystemExit(f"drop_ports: no output declaration of {name}")
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: drop_ports.py NETLIST OUTPUT PORT...")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, names))


if __name__ == "__main__":
    main()
