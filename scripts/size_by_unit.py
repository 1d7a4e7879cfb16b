#!/usr/bin/env python3
# ============================================================================
# size_by_unit.py
# Synthesized cells by unit against the estimate
# ============================================================================
"""Usage: size_by_unit.py [--by-instance] [--routed NETLIST] SYNTH_DIR

Prints, as RST tables, the cells of each unit of the specification beside the
estimate by unit, from the flat netlist and results report in SYNTH_DIR.
--by-instance adds the same figures by instance, three levels deep, and
--routed the cells by class after synthesis and in a routed NETLIST. Exits 1
on anything it can't read or place.

Only registers, clock gates and macros (anchors) keep their hierarchical
names in the flat netlist. A combinational cell goes to the unit of the
anchors in its fan-out cone when that is one unit, else to the unit of the
anchors in its fan-in cone when that is one unit, else to the unit of the
nearest anchor it drives. A cell with no anchor in either cone (a constant
driving an output port) goes to the unit of its port.
"""

import os
import re
import subprocess
import sys
from collections import Counter, defaultdict, deque

# Units by instance prefix, the longest first
UNIT_PREFIXES = [
    ("u_front.u_intake.", "request pipe"),
    ("u_front.u_skid_queue.", "request pipe"),
    ("u_front.u_request_pipe.", "request pipe"),
    ("u_front.u_write_table.", "request pipe"),
    ("u_front.u_order_table.", "ordering table"),
    ("u_front.u_walker.", "walker"),
    ("u_front.u_meta_cache.", "metadata cache"),
    ("u_front.u_open_lines.", "metadata cache"),
    ("u_front.u_merge_buffer.", "metadata cache"),
    ("u_front.u_root_store.", "root store"),
    ("u_pad_cipher.", "pad cipher"),
    ("u_back.u_pad_queue.", "pad queue"),
    ("u_hash_lanes.", "hash lanes"),
    ("u_back.u_slot_arbiter.", "slot arbiter and read path"),
    ("u_back.u_read_path.u_read_buffer.", "line buffers"),
    ("u_back.u_read_path.", "slot arbiter and read path"),
    ("u_back.u_write_buffer.", "line buffers"),
    ("u_back.u_axi_master.", "AXI master"),
    ("u_back.axi_error_q", "AXI master"),
    ("u_ring_node.", "ring node"),
    ("u_config.", "ring node"),
    ("u_core_reset.", "resets and scan ports"),
    ("u_ring_reset.", "resets and scan ports"),
]

# Units of the constants at output ports
PORT_PREFIXES = [
    ("m_axi_", "AXI master"),
    ("w_rsp_", "slot arbiter and read path"),
    ("w_req_ready", "request pipe"),
    ("ring_out_", "ring node"),
    ("scan_out", "resets and scan ports"),
]

# Estimate by unit at four lanes. The hash lanes take half of their
# eight-lane estimate. None marks a unit whose estimate is held by another.
ESTIMATES = {
    "request pipe": 3000,
    "ordering table": 3000,
    "walker": None,
    "metadata cache": 6000,
    "root store": 500,
    "pad cipher": 27000,
    "pad queue": 500,
    "hash lanes": 28500,
    "slot arbiter and read path": 0,
    "line buffers": 2000,
    "AXI master": 2500,
    "ring node": 3500,
    "resets and scan ports": None,
}
HELD_BY = {"walker": "ordering table", "resets and scan ports": "ring node"}
UNITS = list(ESTIMATES)

# Cell classes
CLASSES = [
    ("flops", re.compile(r"^DFF")),
    ("clock gates", re.compile(r"^ICG")),
    ("macros", re.compile(r"^fake")),
    ("inverters", re.compile(r"^INV")),
    ("XOR", re.compile(r"^XN?OR")),
    ("AND-OR", re.compile(r"^(AO|OA)I?\d")),
    ("other", re.compile(r"^(BUF|FA|HA|MAJ|AND|OR|NAND|NOR|TIE)")),
]

ROUTED_CLASSES = [
    ("flops", re.compile(r"^(DFF|SDF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("inverters", re.compile(r"^(INV|CKINV)")),
    ("buffers", re.compile(r"^BUF")),
    ("hold buffers", re.compile(r"^HB\d")),
    ("ties", re.compile(r"^TIE")),
    ("logic", re.compile(r"^(AO|OA|XN?OR|FA|HA|MAJ|AND|OR|NAND|NOR)")),
]

# Netlist lines
HEADER_RE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN_RE = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")
DECLARATION_RE = re.compile(r"^\s*(input|output|inout|wire)\b")
NET_RE = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?)$")
ROUTED_CELL_RE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(")


def fail(message):
    print("size_by_unit: " + message, file=sys.stderr)
    sys.exit(1)


def routed_classes(path, synth_cells):
    """Standard cells by class in the synthesized and the routed netlist."""
    def classify(master):
        for name, pattern in ROUTED_CLASSES:
            if pattern.match(master):
                return name
        fail("no class for master " + master)

    before = Counter(classify(master) for master, name, pins in synth_cells if "_ASAP7_" in master)
    after = Counter()
    for line in open(path):
        match = ROUTED_CELL_RE.match(line)
        if match:
            after[classify(match.group(1))] += 1
        elif "_ASAP7_75t_" in line:
            fail("%s: cell line not understood: %s" % (path, line.strip()))
    if not after:
        fail(path + ": no standard cells")
    return before, after


def read_settings(names):
    script = "source flow/settings.tcl\n" + "".join('puts "%s\\t[set %s]"\n' % (name, name) for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail("flow/settings.tcl: " + result.stderr.strip())
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    return settings


def read_outputs(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                master = words[1]
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{") and text.endswith("}"):
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text]
    return parts if all(NET_RE.match(part) for part in parts) else None


def read_netlist(path):
    """Cells as (master, name, {pin: [nets]}), and the output ports."""
    text = open(path).read()
    header = re.search(r"^module \w+\(.*?\);\n", text, re.S | re.M)
    if not header:
        fail(path + ": no module header")
    number = text.count("\n", 0, header.end())
    cells = []
    out_ports = set()
    current = None
    for line in text[header.end():].splitlines():
        number += 1
        stripped = line.strip()
        if current is not None:
            if stripped == ");":
                cells.append(current)
                current = None
                continue
            match = PIN_RE.match(line)
            nets = split_nets(match.group(2)) if match else None
            if nets is None:
                fail("%s:%d: pin not understood: %s" % (path, number, stripped))
            current[2][match.group(1)] = nets
            continue
        if not stripped or stripped == "endmodule":
            continue
        declaration = DECLARATION_RE.match(line)
        if declaration:
            if declaration.group(1) == "output":
                out_ports.add(stripped.rstrip(";").split()[-1])
            continue
        match = HEADER_RE.match(line)
        if not match:
            fail("%s:%d: line not understood: %s" % (path, number, stripped))
        current = (match.group(1), match.group(2).lstrip("\\"), {})
    if current is not None:
        fail("%s: ends inside cell %s" % (path, current[1]))
    return cells, out_ports


def reported_cells(path):
    for line in open(path):
        words = line.split()
        if words[:1] == ["cells"] and len(words) == 2:
            return int(words[1])
    fail(path + ": no cell count")


def unit_of(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def instance_of(name, master):
    path = name.split(".")
    drop = 2 if master.startswith("ICG") else 1
    return re.sub(r"\[\d+\]", "", ".".join(path[:-drop][:3]))


def class_of(master):
    for name, pattern in CLASSES:
        if pattern.match(master):
            return name
    fail("no class for master " + master)


class Graph:
    def __init__(self, cells, outputs):
        self.cells = cells
        self.driver = {}
        self.inputs = [[] for _ in cells]
        self.output_nets = [[] for _ in cells]
        loads = defaultdict(list)
        for index, (master, name, pins) in enumerate(cells):
            if master not in outputs:
                fail("master %s of %s has no output pin in the LEF views" % (master, name))
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs[master]:
                        if net in self.driver:
                            fail("net %s has two drivers" % net)
                        self.driver[net] = index
                        self.output_nets[index].append(net)
                    else:
                        loads[net].append(index)
                        self.inputs[index].append(net)
        self.fanout = [[] for _ in cells]
        for net, load_list in loads.items():
            if net in self.driver:
                self.fanout[self.driver[net]].extend(load_list)
        self.fanin = [[self.driver[net] for net in nets if net in self.driver] for nets in self.inputs]


def attribute(graph, anchor_key, port_key):
    """Key of every cell, and the rule that gave it."""
    cells = graph.cells
    keys = sorted(set(key for key in anchor_key if key))
    bit = {key: 1 << position for position, key in enumerate(keys)}

    def cone(neighbours):
        masks = [None] * len(cells)
        for start in range(len(cells)):
            if masks[start] is not None or anchor_key[start]:
                continue
            stack = [(start, False)]
            while stack:
                node, done = stack.pop()
                if done:
                    mask = 0
                    for other in neighbours[node]:
                        mask |= bit[anchor_key[other]] if anchor_key[other] else masks[other]
                    masks[node] = mask
                    continue
                if masks[node] is not None:
                    continue
                masks[node] = -1
                stack.append((node, True))
                for other in neighbours[node]:
                    if anchor_key[other]:
                        continue
                    if masks[other] is None:
                        stack.append((other, False))
                    elif masks[other] == -1:
                        fail("combinational loop through " + cells[other][1])
        return masks

    def nearest(start, neighbours):
        seen = {start}
        queue = deque([start])
        while queue:
            for other in neighbours[queue.popleft()]:
                if anchor_key[other]:
                    return anchor_key[other]
                if other not in seen:
                    seen.add(other)
                    queue.append(other)
        return None

    sinks = cone(graph.fanout)
    sources = cone(graph.fanin)
    result = list(anchor_key)
    rule = ["name" if key else None for key in anchor_key]
    for index in range(len(cells)):
        if result[index]:
            continue
        for mask, how in ((sinks[index], "fan-out"), (sources[index], "fan-in")):
            if mask and mask & (mask - 1) == 0:
                result[index] = keys[mask.bit_length() - 1]
                rule[index] = how
                break
        else:
            result[index] = nearest(index, graph.fanout)
            rule[index] = "nearest"
            if not result[index]:
                result[index] = port_key(graph.output_nets[index])
                rule[index] = "port"
            if not result[index]:
                fail("cell %s reaches no anchor and no output port" % cells[index][1])
    return result, rule


def figures(graph, keys):
    """Cells by class for every key, with the inverters on a flop pin apart."""
    counts = defaultdict(Counter)
    for index, (master, name, pins) in enumerate(graph.cells):
        kind = class_of(master)
        if kind == "inverters":
            neighbours = graph.fanout[index] + graph.fanin[index]
            if any(graph.cells[other][0].startswith("DFF") for other in neighbours):
                kind = "inverters at flops"
        counts[keys[index]][kind] += 1
    return counts


def design_figures(graph):
    cells = graph.cells
    loaded = set(net for nets in graph.inputs for net in nets)
    gated_clocks = set(net for master, name, pins in cells if master.startswith("ICG") for net in pins["GCLK"])
    is_flop = [master.startswith("DFF") for master, name, pins in cells]
    flops = sum(is_flop)
    gated = sum(1 for index, (master, name, pins) in enumerate(cells)
                if is_flop[index] and pins["CLK"][0] in gated_clocks)
    between = sum(1 for index, (master, name, pins) in enumerate(cells)
                  if master.startswith("INV") and any(is_flop[other] for other in graph.fanin[index])
                  and any(is_flop[other] for other in graph.fanout[index]))
    adders = [pins for master, name, pins in cells if master.startswith("FA")]
    no_carry = sum(1 for pins in adders if not any(net in loaded for net in pins["CON"]))
    return [
        ["flops", number(flops)],
        ["flops behind a clock gate", number(gated)],
        ["inverters from one flop to another", number(between)],
        ["full adders", number(len(adders))],
        ["full adders whose carry is unused", number(no_carry)],
    ]


COLUMNS = ["cells", "flops", "clock gates", "inverters at flops", "XOR", "AND-OR", "other"]


def row_values(counts):
    values = [sum(counts.values()), counts["flops"], counts["clock gates"], counts["inverters at flops"],
              counts["XOR"], counts["AND-OR"]]
    return values + [values[0] - sum(values[1:])]


def print_table(header, rows):
    widths = [max(len(header[column]), max(len(row[column]) for row in rows)) for column in range(len(header))]
    rule_line = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(row[0].ljust(widths[0]) if column == 0 else row[column].rjust(widths[column])
                         for column in range(len(row))).rstrip()

    print(rule_line)
    print(line(header))
    print(rule_line)
    for row in rows:
        print(line(row))
    print(rule_line)


def number(value):
    return "{:,}".format(value)


def main():
    args = sys.argv[1:]
    by_instance = "--by-instance" in args
    args = [arg for arg in args if arg != "--by-instance"]
    routed_path = None
    if "--routed" in args:
        position = args.index("--routed")
        if position + 1 >= len(args):
            fail(__doc__.splitlines()[0])
        routed_path = args.pop(position + 1)
        args.pop(position)
        if not os.path.isfile(routed_path):
            fail("missing " + routed_path)
    if len(args) != 1:
        fail(__doc__.splitlines()[0])
    synth_dir = os.path.normpath(args[0])
    netlist_path = os.path.join(synth_dir, "pampas_mie.v")
    results_path = os.path.join(synth_dir, "results.rpt")
    for path in (netlist_path, results_path):
        if not os.path.isfile(path):
            fail("missing " + path)

    settings = read_settings(["cell_lefs", "macro_lefs"])
    outputs = read_outputs(settings["cell_lefs"] + settings["macro_lefs"])
    cells, out_ports = read_netlist(netlist_path)
    total = reported_cells(results_path)
    if total != len(cells):
        fail("netlist holds %d cells, the results report %d" % (len(cells), total))
    graph = Graph(cells, outputs)

    anchor_unit = []
    for master, name, pins in cells:
        unit = unit_of(name) if "." in name else None
        if "." in name and not unit:
            fail("no unit for instance " + name)
        anchor_unit.append(unit)

    def port_unit(nets):
        for net in nets:
            port = net.split("[")[0]
            for prefix, unit in PORT_PREFIXES:
                if port in out_ports and port.startswith(prefix):
                    return unit
        return None

    units, rules = attribute(graph, anchor_unit, port_unit)
    counts = figures(graph, units)

    # Units
    print(".. Generated by scripts/size_by_unit.py from %s; do not edit." % synth_dir)
    print()
    rows = []
    sums = [0] * len(COLUMNS)
    for unit in UNITS:
        estimate = ESTIMATES[unit]
        if estimate is None:
            estimate_text = "in " + HELD_BY[unit]
        else:
            estimate_text = number(estimate) if estimate else "none"
        values = row_values(counts[unit])
        sums = [left + right for left, right in zip(sums, values)]
        rows.append([unit, estimate_text] + [number(value) for value in values])
    if sums[0] != total:
        fail("the units hold %d cells of %d" % (sums[0], total))
    rows.append(["total", number(sum(value or 0 for value in ESTIMATES.values()))] + [number(value) for value in sums])
    print_table(["unit", "estimate"] + COLUMNS, rows)

    # How the cells were placed
    print()
    tally = Counter(rules)
    print_table(["placed by", "cells"],
                [[rule, number(tally[rule])] for rule in ("name", "fan-out", "fan-in", "nearest", "port")])

    print()
    print_table(["figure", "cells"], design_figures(graph))

    if routed_path:
        before, after = routed_classes(routed_path, cells)
        print()
        rows = [[name, number(before[name]), number(after[name]), "{:+,}".format(after[name] - before[name])]
                for name, _ in ROUTED_CLASSES]
        rows.append(["total", number(sum(before.values())), number(sum(after.values())),
                     "{:+,}".format(sum(after.values()) - sum(before.values()))])
        print_table(["class", "synthesis", "routed", "added"], rows)

    if by_instance:
        anchor_instance = [instance_of(name, master) if unit else None
                           for (master, name, pins), unit in zip(cells, anchor_unit)]
        instances, _ = attribute(graph, anchor_instance, lambda nets: "(constants at output ports)")
        instance_counts = figures(graph, instances)
        print()
        print_table(["instance"] + COLUMNS,
                    [[name] + [number(value) for value in row_values(instance_counts[name])]
                     for name in sorted(instance_counts)])


if __name__ == "__main__":
    main()
