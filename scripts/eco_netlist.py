#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py
# Patched layout netlist for the functional ECO
# ============================================================================
"""Usage: eco_netlist.py BASE_NETLIST ECO_NETLIST OUT_NETLIST REPORT LIBERTY...

BASE_NETLIST is the routed base netlist, ECO_NETLIST the synthesized ECO
netlist. Both are simulated on the same random values of register outputs,
ports and macro outputs, and every net is known by its signature.

Every register, macro and output port whose input differs is an endpoint to
mend. The patch goes in where the change starts rather than at the endpoints:
a base net whose signature equals that of a new ECO net on every pattern on
which both rules agree (base_rule set, no replay) is that net's old version,
so its loads move to a copy of the ECO net's cone. That repeats, upstream
first, until no endpoint differs. A cone stops at any net whose signature the
base netlist already has, so only logic that is really new is copied.

Registers that only the ECO netlist has come as scan flops on the clock net
of a named neighbour, with its scan enable. Their scan inputs are left to the
layout stage, which stitches them by place.
"""

import gzip
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
ENTRIES = 16

# New registers: the existing register whose clock and scan enable they share
NEIGHBOURS = [
    (re.compile(r"u_front\.u_order_table\.g_entry\[(\d+)\]\.slot\[\d\]\$"),
     r"u_front.u_order_table.g_entry[\1].fill$_DFF_P_"),
    (re.compile(r"u_config\.base_rule\$"), "u_config.enabled$_DFFE_PP_"),
    (re.compile(r"u_ring_node\.ctrl_base_rule_q\$"), "u_ring_node.ctrl_enable_q$_DFFE_PP_"),
]

ORDER = "u_front.u_order_table."
PIPE = "u_front.u_request_pipe."
RING = "u_ring_node."

# Patterns on which both rules agree
AGREE = ("u_config.base_rule$_DFFE_PP_", PIPE + "s4_replay$_DFF_P_")

ROUNDS = 4
TRIES = 12
FANOUT = 4

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def read_liberty(paths):
    """Output functions of the combinational cells, and the other cells' output pins."""
    functions = {}
    sources = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r"[{}]").search(text, index)
                depth += 1 if brace.group() == "{" else -1
                index = brace.end()
            body = text[start:index]
            sequential = re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body) or \
                "clock_gating_integrated_cell" in body
            outputs = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                if not direction or direction.group(1) != "output":
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0].split("bus (")[0])
                outputs[pin.group(2)] = function.group(1) if function else None
            # Tie cells carry no function in the kit's Liberty
            if name.startswith("TIEHI"):
                outputs = {pin: "1" for pin in outputs}
            elif name.startswith("TIELO"):
                outputs = {pin: "0" for pin in outputs}
            if sequential or any(value is None for value in outputs.values()):
                sources[name] = list(outputs)
            else:
                functions[name] = {pin: compile_function(text) for pin, text in outputs.items()}
    return functions, sources


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "0":
        return ((), lambda values: 0)
    if expression.strip() == "1":
        return ((), lambda values: MASK)
    pins = tuple(sorted(set(re.findall(r"[A-Za-z_]\w*", expression))))
    code = re.sub(r"[A-Za-z_]\w*", lambda m: f"values[{m.group(0)!r}]", expression)
    return (pins, eval(f"lambda values: ({code}) & {MASK}"))


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def instance_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def net_name(token):
    return token.strip()


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        header_end = self.text.index(");") + 2
        self.instances = {}
        self.spans = {}
        self.inputs = []
        self.outputs = []
        position = header_end
        for match in re.finditer(r";", self.text[header_end:]):
            end = header_end + match.end()
            statement = self.text[position:end - 1]
            span = (position, end)
            position = end
            declaration = DECLARATION.match(statement)
            if declaration:
                kind = declaration.group(1)
                if kind == "wire":
                    continue
                names = [instance_name(name) for name in declaration.group(5).split(",")]
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            instance = STATEMENT.match(statement)
            if not instance or instance.group(1) in ("endmodule", "assign"):
                if instance and instance.group(1) == "assign":
                    raise SystemExit(f"{path}: assign statements are not read")
                continue
            pins = {}
            for pin, net in PIN.findall(instance.group(3)):
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net.strip():
                    pins[pin] = net_name(net)
            name = instance_name(instance.group(2))
            self.instances[name] = (instance.group(1), pins)
            self.spans[name] = span

    def simulate(self, functions, sources, values):
        """Signature of every net; register, macro and port values come from VALUES by key."""
        signature = {}
        for port in self.inputs:
            signature[port] = values(f"port:{port}")
        drivers = {}
        pending = []
        for name, (cell, pins) in self.instances.items():
            if cell in functions:
                outputs = functions[cell]
                for pin in outputs:
                    if pin in pins:
                        drivers[pins[pin]] = name
                pending.append(name)
            else:
                outputs = sources.get(cell)
                for pin, net in pins.items():
                    base = pin.split("[")[0]
                    if outputs is None or base in outputs:
                        if pin == "QN":
                            signature[net] = values(f"reg:{name}") ^ MASK
                        elif outputs is not None or pin in ("Y", "QN", "Q", "GCLK"):
                            signature[net] = values(f"out:{name}/{pin}")
        self.drivers = drivers
        order = topological(self, functions, pending, signature)
        for name in order:
            cell, pins = self.instances[name]
            for pin, (inputs, function) in functions[cell].items():
                if pin not in pins:
                    continue
                known = {input_pin: signature.get(pins.get(input_pin), 0) for input_pin in inputs}
                signature[pins[pin]] = function(known)
        self.signature = signature
        return signature

    def loads(self):
        result = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                result.setdefault(net, []).append((name, pin))
        return result


def topological(netlist, functions, pending, signature):
    """Combinational cells in an order in which every input is known first."""
    waiting = {}
    count = {}
    ready = []
    for name in pending:
        cell, pins = netlist.instances[name]
        outputs = functions[cell]
        needed = 0
        for pin, net in pins.items():
            if pin in outputs or net in signature:
                continue
            if net in netlist.drivers:
                waiting.setdefault(net, []).append(name)
                needed += 1
        count[name] = needed
        if not needed:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        cell, pins = netlist.instances[name]
        for pin in functions[cell]:
            for load in waiting.pop(pins.get(pin), []):
                count[load] -= 1
                if not count[load]:
                    ready.append(load)
    if len(order) != len(pending):
        raise SystemExit(f"{len(pending) - len(order)} cells lie on combinational loops")
    return order


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------


def pattern_source(seed):
    """Random values by key, biased where plain random values never meet a case.

    A random entry group almost never equals the request group, so each entry's
    group is the request group in one pattern of 16 and one bit off in the
    rest. The ring frame address names CTRL in half of the patterns.
    """
    table = {}
    noise = {}
    for entry in range(ENTRIES):
        bits = [0] * 26
        for pattern in range(WIDTH):
            if seed.random() >= 1 / 16:
                bits[seed.randrange(26)] |= 1 << pattern
        noise[entry] = bits
    control = seed.getrandbits(WIDTH)
    group = re.compile(r"reg:" + re.escape(ORDER) + r"g_entry\[(\d+)\]\.group\[(\d+)\]\$")
    address = re.compile(r"reg:" + re.escape(RING) + r"in_data_q\[(3[2-9])\]\$")

    def value(key):
        if key not in table:
            match_group = group.match(key)
            match_address = address.match(key)
            if match_group:
                entry, bit = int(match_group.group(1)), int(match_group.group(2))
                table[key] = value(f"reg:{PIPE}s4_number[{bit + 3}]$_DFF_P_") ^ noise[entry][bit]
            elif match_address:
                bit = int(match_address.group(1)) - 32
                free = seed.getrandbits(WIDTH)
                table[key] = (free & ~control & MASK) | (control if bit == 0 else 0)
            else:
                table[key] = seed.getrandbits(WIDTH)
        return table[key]

    return value


def one_sided(signal):
    ones = bin(signal).count("1")
    return min(ones, WIDTH - ones) < 8


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


class Patch:
    def __init__(self, base, eco, functions, sources, value):
        self.base = base
        self.eco = eco
        self.functions = functions
        self.sources = sources
        self.value = value
        self.cells = []
        self.flops = []
        self.moves = {}
        self.notes = []
        self.serial = 0
        self.made = {}
        self.signature = dict(base.signature)
        self.index()

    def new_net(self):
        self.serial += 1
        return f"eco_net_{self.serial}"

    def index(self):
        self.by_signature = {}
        for net, signal in self.signature.items():
            if one_sided(signal) or net.startswith("spare_"):
                continue
            self.by_signature.setdefault(signal, net)

    def build(self, net, cells):
        """A net with the signature of the ECO net NET, copying gates into CELLS where none exists."""
        signal = self.eco.signature[net]
        if signal in self.by_signature:
            return self.by_signature[signal]
        if net in self.made:
            return self.made[net]
        driver = self.eco.drivers.get(net)
        if driver is None:
            raise SystemExit(f"ECO net {net} has no driver and no equal in the base")
        cell, pins = self.eco.instances[driver]
        outputs = self.functions[cell]
        copy = {}
        for pin, eco_net in pins.items():
            if pin in outputs:
                copy[pin] = self.new_net()
                self.made[eco_net] = copy[pin]
        for pin, eco_net in pins.items():
            if pin not in outputs:
                copy[pin] = self.build(eco_net, cells)
        first = next(copy[pin] for pin in pins if pin in outputs)
        cells.append((cell, first.replace("eco_net", "eco_cell"), copy, driver))
        return self.made[net]

    def add_flop(self, name, neighbour):
        output = self.new_net()
        self.by_signature[self.eco.signature[self.eco.instances[name][1]["QN"]]] = output
        self.made[self.eco.instances[name][1]["QN"]] = output
        self.flops.append([name, neighbour, output, None])

    def simulate(self):
        """Signatures of the base netlist with the moves applied and the new cells added."""
        saved = self.base.instances
        instances = {name: (cell, dict(pins)) for name, (cell, pins) in saved.items()}
        for (instance, pin), new in self.moves.items():
            instances[instance][1][pin] = new
        for cell, name, pins, source in self.cells:
            instances[name] = (cell, pins)
        for name, neighbour, output, data in self.flops:
            instances[name] = (SCAN_FLOP, {"QN": output, "D": data} if data else {"QN": output})
        self.base.instances = instances
        try:
            self.signature = self.base.simulate(self.functions, self.sources, self.value)
            self.drivers = self.base.drivers
        finally:
            self.base.instances = saved
        self.index()

    def endpoints(self):
        """Endpoints whose patched base input differs from the ECO netlist's."""
        result = []
        for name, (cell, pins) in self.eco.instances.items():
            if cell in self.functions:
                continue
            if name in self.base.instances:
                base_pins = self.base.instances[name][1]
            else:
                base_pins = {}
            for pin, eco_net in pins.items():
                if pin in ("CLK", "SE", "SI") or pin.split("[")[0] in self.sources.get(cell, []):
                    continue
                if eco_net not in self.eco.signature:
                    continue
                if name not in self.base.instances:
                    flop = next(flop for flop in self.flops if flop[0] == name)
                    current = flop[3]
                elif pin in base_pins:
                    current = self.moves.get((name, pin), base_pins[pin])
                else:
                    continue
                if current is None or self.signature.get(current) != self.eco.signature[eco_net]:
                    result.append((name, pin, eco_net))
        for port in self.eco.outputs:
            if not port.startswith("scan_out") and self.eco.signature.get(port) != self.signature.get(port):
                raise SystemExit(f"output port {port} changes; ports are frozen")
        return result


def is_output(patch, instance, pin):
    if instance in patch.base.instances:
        cell = patch.base.instances[instance][0]
    else:
        cell = next(cell for cell, name, pins, source in patch.cells if name == instance)
    if cell in patch.functions:
        return pin in patch.functions[cell]
    return pin.split("[")[0] in patch.sources.get(cell, [pin.split("[")[0]])


def try_old_version(patch, old, eco_net, inverted, made, serial, loads, before):
    """Moves the loads of OLD to the ECO net's copy; kept if fewer endpoints differ."""
    patch.made = dict(made)
    patch.serial = serial
    cells = []
    new = patch.build(eco_net, cells)
    if inverted:
        output = patch.new_net()
        cells.append(("INVx1_ASAP7_75t_R", output.replace("eco_net", "eco_cell"), {"A": new, "Y": output}, eco_net))
        new = output
    moved = [(instance, pin) for instance, pin in loads(old) if not is_output(patch, instance, pin)]
    saved_moves = dict(patch.moves)
    saved_cells = list(patch.cells)
    patch.cells += cells
    for key in moved:
        patch.moves[key] = new
    patch.simulate()
    after = len(patch.endpoints())
    print(f"try {old} as the old {'inverse ' if inverted else ''}{eco_net}: {before} -> {after} endpoints")
    if after < before:
        patch.notes.append(f"net {old} ({len(moved)} loads) takes its new version {new}, "
                           f"{len(cells)} gates; {after} endpoints left")
        return True
    patch.refused.add((old, eco_net))
    patch.moves = saved_moves
    patch.cells = saved_cells
    patch.simulate()
    patch.made = dict(made)
    patch.serial = serial
    return False


def mend(patch, agree, loads):
    """One round: the most upstream old version of a new net, else every endpoint."""
    mismatched = patch.endpoints()
    print(f"round: {len(mismatched)} endpoints differ, such as {mismatched[:3]}")
    if not mismatched:
        return False
    trial = []
    made = dict(patch.made)
    serial = patch.serial
    for name, pin, eco_net in mismatched:
        patch.build(eco_net, trial)
    old_versions = {}
    for net, signal in patch.signature.items():
        if one_sided(signal) or one_sided(signal & agree) or net.startswith("spare_"):
            continue
        driver = patch.drivers.get(net)
        if driver is None or patch.base.instances.get(driver, ("",))[0].startswith(("TIE", "BUF", "HB")):
            continue
        old_versions.setdefault(signal & agree, []).append(net)
    fanout = {}
    for cell, name, pins, source in trial:
        for pin, net in pins.items():
            if pin not in patch.functions[cell]:
                fanout[net] = fanout.get(net, 0) + 1
    tries = 0
    for cell, name, pins, source in trial:
        for pin in patch.functions[cell]:
            eco_net = patch.eco.instances[source][1].get(pin)
            if eco_net is None or fanout.get(pins[pin], 0) < FANOUT:
                continue
            signal = patch.eco.signature[eco_net]
            for inverted in (False, True):
                wanted = (signal ^ MASK if inverted else signal) & agree
                for old in old_versions.get(wanted, []):
                    if old.startswith("eco_net") or (old, eco_net) in patch.refused or tries == TRIES:
                        continue
                    if patch.signature[old] in (signal, signal ^ MASK):
                        continue
                    tries += 1
                    if try_old_version(patch, old, eco_net, inverted, made, serial, loads, len(mismatched)):
                        return True
    patch.made = made
    patch.serial = serial
    cells = []
    for name, pin, eco_net in mismatched:
        new = patch.build(eco_net, cells)
        if name in patch.base.instances:
            patch.moves[(name, pin)] = new
            patch.notes.append(f"endpoint {name}/{pin} takes {new}")
        else:
            next(flop for flop in patch.flops if flop[0] == name)[3] = new
            patch.notes.append(f"new register {name} takes {new}")
    patch.cells += cells
    patch.simulate()
    return True


def main():
    base_path, eco_path, out_path, report_path = sys.argv[1:5]
    functions, sources = read_liberty(sys.argv[5:])

    base = Netlist(base_path)
    eco = Netlist(eco_path)
    value = pattern_source(random.Random(2))
    base.simulate(functions, sources, value)
    eco.simulate(functions, sources, value)
    agree = value("reg:" + AGREE[0]) & ~value("reg:" + AGREE[1]) & MASK

    # New registers first, so that cones can end at their outputs
    patch = Patch(base, eco, functions, sources, value)
    patch.refused = set()
    registers = {name for name, (cell, pins) in eco.instances.items() if cell in sources and "QN" in pins}
    for name in sorted(registers - set(base.instances)):
        neighbour = None
        for pattern, template in NEIGHBOURS:
            match = pattern.match(name)
            if match:
                neighbour = match.expand(template)
                break
        if neighbour not in base.instances:
            raise SystemExit(f"no clock neighbour in the base netlist for the new register {name}")
        patch.add_flop(name, neighbour)
    patch.simulate()

    base_loads = base.loads()

    def loads(net):
        found = list(base_loads.get(net, []))
        for (instance, pin), new in patch.moves.items():
            if new == net:
                found.append((instance, pin))
        for cell, name, pins, source in patch.cells:
            for pin, pin_net in pins.items():
                if pin_net == net and pin not in functions[cell]:
                    found.append((name, pin))
        return [(instance, pin) for instance, pin in found
                if patch.moves.get((instance, pin), net) == net]

    for round_number in range(ROUNDS):
        if not mend(patch, agree, loads):
            break
    else:
        raise SystemExit(f"endpoints still differ after {ROUNDS} rounds")

    write_netlist(base, patch, out_path)

    summary = f"new registers {len(patch.flops)}, new gates {len(patch.cells)}, moved pins {len(patch.moves)}"
    lines = [summary] + patch.notes
    for cell, name, pins, source in patch.cells:
        lines.append(f"gate {name} {cell} from {source}")
    for name, neighbour, output, data in patch.flops:
        lines.append(f"register {name} beside {neighbour}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary)


def write_netlist(base, patch, out_path):
    """The base netlist text with the moved pins and the new cells."""
    edits = {}
    cells = {name: pins for cell, name, pins, source in patch.cells}
    for (instance, pin), new in patch.moves.items():
        if instance in cells:
            cells[instance][pin] = new
        else:
            edits.setdefault(instance, []).append((pin, new))
    text = base.text
    pieces = []
    position = 0
    for instance in sorted(edits, key=lambda name: base.spans[name][0]):
        start, end = base.spans[instance]
        body = text[start:end]
        for pin, new in edits[instance]:
            body, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(pin),
                                  f".{pin}({new})", body)
            if count != 1:
                raise SystemExit(f"pin {instance}/{pin} found {count} times")
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    lines = ["  // ECO cells, written by scripts/eco_netlist.py"]
    nets = sorted({net for cell, name, pins, source in patch.cells for net in pins.values() if net.startswith("eco_net")} |
                  {flop[2] for flop in patch.flops})
    lines += [f"  wire {net};" for net in nets]
    for cell, name, pins, source in patch.cells:
        connections = ", ".join(f".{pin}({escape(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} {name} ({connections});")
    for name, neighbour, output, data in patch.flops:
        pins = base.instances[neighbour][1]
        lines.append(f"  {SCAN_FLOP} {escape_instance(name)} (.CLK({escape(pins['CLK'])}), .D({escape(data)}), "
                     f".QN({output}), .SE({escape(pins['SE'])}));")
    index = text.rindex("endmodule")
    text = text[:index] + "\n".join(lines) + "\n" + text[index:]
    with open(out_path, "w") as handle:
        handle.write(text)


def escape(net):
    return net + " " if net.startswith("\\") else net


def escape_instance(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


if __name__ == "__main__":
    main()
