#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py
# Patched layout netlist for the functional ECO
# ============================================================================
"""Usage: eco_netlist.py BASE_NETLIST ECO_NETLIST OUT_NETLIST REPORT LIBERTY...

BASE_NETLIST is the routed base netlist, ECO_NETLIST the synthesized ECO
netlist. Both are simulated on the same random values of register outputs,
ports and macro outputs, and every net is known by its signature.

The ordering rule changes at the per-entry terms of the order table. The base
netlist masks each entry's match with its own-entry decode, query_replay &
(query_fill_index == i), which reaches the match logic at one or two gate
pins per entry. Those pins are found by signature against the decode computed
from the register values, and take the ECO's kill term instead,
fill_i & (query_replay | read_passes & (slot_i != query_slot)), built from
registers alone. Entry i then matches as valid_i & (group_i == query_group)
& !kill_i, which is the ECO rule, and no gate is added between the group
compare and the stall.

Any register, macro or output port whose input still differs afterwards (the
new registers and the CTRL read data) takes a copy of its cone from the ECO
netlist, which stops at any net whose signature the base already has.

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

# Registers behind the per-entry terms
VALID = ORDER + "entry_valid[{entry}]$_DFFE_PP_"
FILL = ORDER + "g_entry[{entry}].fill$_DFF_P_"
GROUP = ORDER + "g_entry[{entry}].group[{bit}]$_DFF_P_"
SLOT = ORDER + "g_entry[{entry}].slot[{bit}]$_DFF_P_"
NUMBER = PIPE + "s4_number[{bit}]$_DFF_P_"
WRITE = PIPE + "s4_write$_DFF_P_"
REPLAY = PIPE + "s4_replay$_DFF_P_"
FILL_INDEX = PIPE + "s4_fill_index[{bit}]$_DFF_P_"
BASE_RULE = "u_config.base_rule$_DFFE_PP_"
GROUP_BITS = 26
SLOT_BITS = 3

# Cells of the kill terms, which end on the S4 stall loop
XOR = "XOR2x2_ASAP7_75t_SL"
OR3 = "OR3x1_ASAP7_75t_SL"
AOI21 = "AOI21x1_ASAP7_75t_SL"
NOR2 = "NOR2x1_ASAP7_75t_SL"
OR2 = "OR2x2_ASAP7_75t_SL"
AND2 = "AND2x4_ASAP7_75t_SL"
BUFFER = "BUFx4_ASAP7_75t_SL"
INVERTER = "INVx1_ASAP7_75t_SL"

ROUNDS = 4

# Logic copied at the endpoints that still differ: the new registers' inputs
# and the CTRL read data need a few gates, more means the entry patch missed
ENDPOINT_GATES = 40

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

    def gate(self, cell, inputs, name):
        """A new gate NAME on INPUTS, by pin; returns its output net."""
        output = f"eco_net_{name}"
        pins = dict(inputs)
        (pin,) = self.functions[cell]
        pins[pin] = output
        self.cells.append((cell, f"eco_{name}", pins, name))
        return output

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
        self.flops.append([name, neighbour, output, None, SCAN_FLOP])

    def flop_output(self, name):
        """Inverted output net of a base or new register."""
        if name in self.base.instances:
            return self.base.instances[name][1]["QN"]
        return next(flop[2] for flop in self.flops if flop[0] == name)

    def simulate(self):
        """Signatures of the base netlist with the moves applied and the new cells added."""
        saved = self.base.instances
        instances = {name: (cell, dict(pins)) for name, (cell, pins) in saved.items()}
        for (instance, pin), new in self.moves.items():
            instances[instance][1][pin] = new
        for cell, name, pins, source in self.cells:
            instances[name] = (cell, pins)
        for name, neighbour, output, data, master in self.flops:
            instances[name] = (master, {"QN": output, "D": data} if data else {"QN": output})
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


# ----------------------------------------------------------------------------
# Per-entry terms
# ----------------------------------------------------------------------------


def register_value(value, base, name):
    if name not in base.instances:
        raise SystemExit(f"register {name} is not in the base netlist")
    return value(f"reg:{name}")


def entry_references(base, value):
    """Match term and own-entry decode of every entry, from register values."""
    replay = register_value(value, base, REPLAY)
    fill_index = [register_value(value, base, FILL_INDEX.format(bit=bit)) for bit in range(4)]
    matches = []
    owns = []
    for entry in range(ENTRIES):
        match = register_value(value, base, VALID.format(entry=entry))
        for bit in range(GROUP_BITS):
            group = register_value(value, base, GROUP.format(entry=entry, bit=bit))
            query = register_value(value, base, NUMBER.format(bit=bit + SLOT_BITS))
            match &= ~(group ^ query) & MASK
        own = replay
        for bit in range(4):
            own &= fill_index[bit] if entry >> bit & 1 else ~fill_index[bit] & MASK
        matches.append(match)
        owns.append(own)
    return matches, owns


def decode_nets(base, functions):
    """Nets computed from the own-entry decode registers alone."""
    registers = [REPLAY] + [FILL_INDEX.format(bit=bit) for bit in range(4)]
    pure = {base.instances[name][1]["QN"] for name in registers}
    loads = base.loads()
    pending = list(pure)
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            cell, pins = base.instances[instance]
            if cell not in functions or pin in functions[cell]:
                continue
            inputs = [pins[name] for name in functions_inputs(functions[cell]) if name in pins]
            if all(other in pure or base.signature.get(other) in (0, MASK) for other in inputs):
                for output in functions[cell]:
                    if pins.get(output) and pins[output] not in pure:
                        pure.add(pins[output])
                        pending.append(pins[output])
    return pure, loads


def functions_inputs(outputs):
    return sorted({pin for inputs, function in outputs.values() for pin in inputs})


def evaluate(functions, cell, pins, signature, replaced):
    result = {}
    for pin, (inputs, function) in functions[cell].items():
        if pin in pins:
            result[pin] = function({name: replaced.get(name, signature.get(pins.get(name), 0)) for name in inputs})
    return result


def own_inputs(base, functions, owns):
    """Gate pins at which the own-entry decode enters the match logic, by entry.

    A gate whose decode inputs, all set to own_i or to its inverse, leave its
    output as it was takes own_i there and nothing else of the decode. A gate
    that keeps its output for more than one entry is not reached by the decode
    on these patterns and is left out.
    """
    pure, loads = decode_nets(base, functions)
    found = {}
    gates = {instance for net in pure for instance, pin in loads.get(net, [])}
    for instance in sorted(gates):
        cell, pins = base.instances[instance]
        if cell not in functions:
            continue
        outputs = [pins[pin] for pin in functions[cell] if pin in pins]
        if all(net in pure for net in outputs):
            continue
        decode = [pin for pin in functions_inputs(functions[cell]) if pins.get(pin) in pure]
        if not decode:
            continue
        before = evaluate(functions, cell, pins, base.signature, {})
        hits = []
        for entry, own in enumerate(owns):
            for inverted in (False, True):
                signal = own ^ MASK if inverted else own
                if evaluate(functions, cell, pins, base.signature, {pin: signal for pin in decode}) == before:
                    hits.append((entry, inverted))
        # A gate that no decode value reaches on these patterns says nothing
        if len(hits) == 1:
            entry, inverted = hits[0]
            found.setdefault(entry, []).append((instance, decode, inverted))
    return found


def kill_terms(patch):
    """Per entry, fill_i & (query_replay | read_passes & (slot_i != query_slot)) and its inverse."""
    value = patch.value
    replay = patch.by_signature.get(value(f"reg:{REPLAY}"))
    if replay is None:
        replay = patch.gate(INVERTER, {"A": patch.flop_output(REPLAY)}, "query_replay_true")
    replay = patch.gate(BUFFER, {"A": replay}, "query_replay")
    passes = patch.gate(AND2, {"A": patch.flop_output(WRITE), "B": patch.flop_output(BASE_RULE)}, "read_passes")
    # The XORs sit on the S4 slot flops' own outputs, ahead of the base's
    # buffer chains of s4_number, which the layout tool would otherwise pick
    query = [patch.flop_output(NUMBER.format(bit=bit)) for bit in range(SLOT_BITS)]
    kills = []
    for entry in range(ENTRIES):
        differs = [patch.gate(XOR, {"A": patch.flop_output(SLOT.format(entry=entry, bit=bit)), "B": query[bit]},
                              f"entry{entry}_differs{bit}")
                   for bit in range(SLOT_BITS)]
        differs = patch.gate(OR3, dict(zip("ABC", differs)), f"entry{entry}_differs")
        stays = patch.gate(AOI21, {"A1": passes, "A2": differs, "B": replay}, f"entry{entry}_stays")
        fill = patch.flop_output(FILL.format(entry=entry))
        kills.append((entry, fill, stays))
    return kills


def patch_entries(patch):
    """Own-entry decode pins take the kill terms."""
    matches, owns = entry_references(patch.base, patch.value)
    for entry, (match, own) in enumerate(zip(matches, owns)):
        named = {"m": match, "m & ~own": match & ~own & MASK, "own": own}
        seen = []
        for label, signal in named.items():
            for inverted in (False, True):
                net = patch.by_signature.get(signal ^ MASK if inverted else signal)
                if net:
                    seen.append(f"{'~' if inverted else ''}({label}) on {net}")
        patch.notes.append(f"entry {entry} nets: {', '.join(seen) or 'none'}")
    found = own_inputs(patch.base, patch.functions, owns)
    missing = [entry for entry in range(ENTRIES) if entry not in found]
    if missing:
        raise SystemExit(f"no own-entry decode input found for entries {missing}")
    for entry, fill, stays in kill_terms(patch):
        kill = keep = None
        for instance, pins, inverted in found[entry]:
            if inverted:
                keep = keep or patch.gate(OR2, {"A": fill, "B": stays}, f"entry{entry}_keep")
                net = keep
            else:
                kill = kill or patch.gate(NOR2, {"A": fill, "B": stays}, f"entry{entry}_kill")
                net = kill
            for pin in pins:
                patch.moves[(instance, pin)] = net
            patch.notes.append(f"entry {entry}: {instance} ({patch.base.instances[instance][0]}) "
                               f"pins {', '.join(pins)} take {'keep' if inverted else 'kill'} {net}")


def mend(patch):
    """Endpoints that still differ take a copy of their ECO cone."""
    mismatched = patch.endpoints()
    print(f"round: {len(mismatched)} endpoints differ, such as {mismatched[:3]}")
    if not mismatched:
        return False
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
    patch.copied = getattr(patch, "copied", 0) + len(cells)
    if patch.copied > ENDPOINT_GATES:
        raise SystemExit(f"{patch.copied} gates copied at endpoints, such as {mismatched[:5]}")
    patch.simulate()
    return True


def dead_cells(patch):
    """Base gates left without loads by the moved pins."""
    loads = {}
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in patch.base.instances.items()}
    for (instance, pin), new in patch.moves.items():
        if instance in instances:
            instances[instance][1][pin] = new
    for cell, name, pins, source in patch.cells:
        instances[name] = (cell, pins)
    for name, neighbour, output, data, master in patch.flops:
        instances[name] = (master, {"D": data})
    for name, (cell, pins) in instances.items():
        outputs = patch.functions.get(cell, {})
        for pin, net in pins.items():
            if pin not in outputs:
                loads.setdefault(net, set()).add(name)
    ports = set(patch.base.outputs)
    dead = set()
    pending = [patch.base.instances[instance][1][pin] for (instance, pin) in patch.moves
               if instance in patch.base.instances]
    while pending:
        net = pending.pop()
        if loads.get(net) or net in ports:
            continue
        driver = patch.base.drivers.get(net)
        if driver not in patch.base.instances or driver in dead:
            continue
        cell, pins = instances[driver]
        outputs = patch.functions[cell]
        if any(loads.get(pins[pin]) or pins[pin] in ports for pin in outputs if pin in pins):
            continue
        dead.add(driver)
        for pin, input_net in pins.items():
            if pin not in outputs:
                loads[input_net].discard(driver)
                pending.append(input_net)
    return sorted(dead)


def main():
    base_path, eco_path, out_path, report_path = sys.argv[1:5]
    functions, sources = read_liberty(sys.argv[5:])

    base = Netlist(base_path)
    eco = Netlist(eco_path)
    value = pattern_source(random.Random(2))
    base.simulate(functions, sources, value)
    eco.simulate(functions, sources, value)

    # New registers first, so that cones can end at their outputs
    patch = Patch(base, eco, functions, sources, value)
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

    patch_entries(patch)
    patch.simulate()

    for round_number in range(ROUNDS):
        if not mend(patch):
            break
    else:
        raise SystemExit(f"endpoints still differ after {ROUNDS} rounds")

    dead = dead_cells(patch)
    write_netlist(base, patch, dead, out_path)

    summary = (f"new registers {len(patch.flops)}, new gates {len(patch.cells)}, moved pins {len(patch.moves)}, "
               f"removed gates {len(dead)}")
    lines = [summary] + patch.notes
    for cell, name, pins, source in patch.cells:
        lines.append(f"gate {name} {cell} from {source}")
    for name, neighbour, output, data, master in patch.flops:
        lines.append(f"register {name} beside {neighbour}")
    for name in dead:
        lines.append(f"removed {name} {base.instances[name][0]}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary)


def write_netlist(base, patch, dead, out_path):
    """The base netlist text with the moved pins, the new cells and without the dead ones."""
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
    for instance in dead:
        edits[instance] = None
    for instance in sorted(edits, key=lambda name: base.spans[name][0]):
        start, end = base.spans[instance]
        body = "" if edits[instance] is None else text[start:end]
        for pin, new in edits[instance] or []:
            body, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(pin),
                                  f".{pin}({new})", body)
            if count != 1:
                raise SystemExit(f"pin {instance}/{pin} found {count} times")
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    # New nets are declared ahead of the moved pins that use them
    nets = sorted({net for cell, name, pins, source in patch.cells for net in pins.values() if net.startswith("eco_net")} |
                  {flop[2] for flop in patch.flops})
    header_end = text.index(");") + 2
    text = text[:header_end] + "\n  // ECO nets, written by scripts/eco_netlist.py\n" + \
        "".join(f"  wire {net};\n" for net in nets) + text[header_end:]

    lines = ["  // ECO cells, written by scripts/eco_netlist.py"]
    for cell, name, pins, source in patch.cells:
        connections = ", ".join(f".{pin}({escape(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} {name} ({connections});")
    for name, neighbour, output, data, master in patch.flops:
        pins = base.instances[neighbour][1]
        lines.append(f"  {master} {escape_instance(name)} (.CLK({escape(pins['CLK'])}), .D({escape(data)}), "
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
