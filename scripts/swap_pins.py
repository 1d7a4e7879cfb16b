#!/usr/bin/env python3
# ============================================================================
# swap_pins.py
# Copy of a flat netlist with two pins' nets exchanged
# ============================================================================

import re
import sys


def pin_span(text, instance, pin):
    name = re.escape(instance)
    statement = re.search(r"(?:\\%s\s|\b%s\b)\s*\(" % (name, name), text)
    if not statement:
        raise SystemExit(f"swap_pins: no instance {instance}")
    end = text.index(";", statement.end())
    connection = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(pin))
    found = connection.search(text, statement.end(), end)
    if not found:
        raise SystemExit(f"swap_pins: no pin {pin} on {instance}")
    return found.start(1), found.end(1)


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: swap_pins.py NETLIST OUTPUT PIN INSTANCE OTHER_INSTANCE")
    source, target, pin, first, second = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    spans = sorted([pin_span(text, first, pin), pin_span(text, second, pin)])
    (start_a, end_a), (start_b, end_b) = spans
    net_a, net_b = text[start_a:end_a], text[start_b:end_b]
    if net_a.strip() == net_b.strip():
        raise SystemExit(f"swap_pins: {first}/{pin} and {second}/{pin} are on one net")
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"swap_pins: {first}/{pin} and {second}/{pin} exchanged {net_a.strip()} and {net_b.strip()}")


if __name__ == "__main__":
    main()
