#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, pins, macros and scan chains of a placed DEF
# ============================================================================
"""Usage: check_floorplan.py PLACED.def

Reads the flow settings and the LEF files they name, then the placed DEF, and
exits 1 if any rule of the floorplan fails.
"""

import re
import subprocess
import sys
from collections import defaultdict

SETTING_NAMES = [
    "tech_lef", "cell_lefs", "macro_lefs", "die_area", "core_area", "aspect_ratio", "target_util",
    "macro_groups", "macro_halo",
    "scan_chain_count", "ring_chain", "core_clock_port", "ring_clock_port", "max_route_layer",
]
UTIL_TOLERANCE = 2.0
ASPECT_TOLERANCE = 0.01
FACING = {"west": "east", "east": "west", "center": "west"}
FLIP_X = {"N": False, "FN": True, "S": True, "FS": False}


def read_settings():
    names = " ".join(SETTING_NAMES)
    script = ("source flow/settings.tcl\n"
              "foreach name {%s} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n" % names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lefs(paths):
    """Size, pins by direction and signal pin box of every MACRO."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                master = {"size": None, "dirs": {}, "box": None, "use": {}}
                masters[words[1] if words[0] == "MACRO" else "site"] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                master["dirs"][pin] = words[1]
            elif words[0] == "USE" and pin:
                master["use"][pin] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and master["use"].get(pin, "SIGNAL") == "SIGNAL":
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                box = master["box"]
                master["box"] = (x1, y1, x2, y2) if box is None else \
                    (min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": [], "specialnets": set()}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            parse_component(design, text)
        elif section == "PINS":
            parse_pin(design, text)
        elif section == "NETS":
            parse_net(design, text)
    return design


def parse_component(design, text):
    words = text.split()
    name, master = words[1], words[2]
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
    design["components"][unescape(name)] = {
        "master": master,
        "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        "halo": tuple(int(v) for v in halo.groups()) if halo else None,
    }


def parse_pin(design, text):
    name = unescape(text.split()[1])
    layer = re.search(r"\+ LAYER (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
    design["pins"][name] = {
        "layer": layer.group(1) if layer else None,
        "use": use.group(1) if use else "SIGNAL",
        "at": (int(place.group(2)), int(place.group(3))) if place else None,
    }


def parse_net(design, text):
    name = unescape(text.split()[1])
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
        design["nets"][name].append((unescape(inst), pin))


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self, settings, masters, design):
        self.settings = settings
        self.masters = masters
        self.design = design
        self.dbu = design["dbu"]
        self.failures = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
            print(f"pass: {text}")
        else:
            self.failures.append(text)
            print(f"FAIL: {text}")

    def area(self, master):
        width, height = self.masters[master]["size"]
        return width * height

    def core(self):
        row_height = int(round(self.masters["site"]["size"][1] * self.dbu))
        rows = self.design["rows"]
        return (min(x for x, y, count, step in rows), min(y for x, y, count, step in rows),
                max(x + count * step for x, y, count, step in rows), max(y + row_height for x, y, count, step in rows))

    def check_outline(self):
        lx, ly, ux, uy = self.design["die"]
        ratio = (ux - lx) / (uy - ly)
        target = float(self.settings["aspect_ratio"])
        self.expect(abs(ratio - target) <= ASPECT_TOLERANCE,
                    f"die {(ux - lx) / self.dbu:.3f} x {(uy - ly) / self.dbu:.3f} um, ratio {ratio:.4f} (target {target})")

        core = self.core()
        for name, placed in (("die", self.design["die"]), ("core", core)):
            frozen = [int(round(float(value) * self.dbu)) for value in self.settings[f"{name}_area"].split()]
            placed_um = " ".join(f"{value / self.dbu:.3f}" for value in placed)
            frozen_um = " ".join(f"{value / self.dbu:.3f}" for value in frozen)
            self.expect(len(frozen) == 4 and all(abs(a - b) <= 1 for a, b in zip(placed, frozen)),
                        f"{name} at {placed_um} um (frozen {frozen_um})")

        core_area = (core[2] - core[0]) * (core[3] - core[1]) / self.dbu ** 2
        used = 0.0
        for component in self.design["components"].values():
            master = component["master"]
            if master.startswith(("FILLER", "DECAP")):
                continue
            used += self.area(master)
        util = 100.0 * used / core_area
        target = 100.0 * float(self.settings["target_util"])
        self.expect(abs(util - target) <= UTIL_TOLERANCE,
                    f"utilization {util:.2f}% of a {core_area:.0f} um2 core (target {target:.0f}%)")

    def check_pins(self):
        lx, ly, ux, uy = self.design["die"]
        top_layer = int(self.settings["max_route_layer"].lstrip("M"))
        edges = {"west": [], "east": [], "north": [], "south": []}
        for name, pin in self.design["pins"].items():
            if pin["at"] is None or pin["use"] != "SIGNAL":
                continue
            x, y = pin["at"]
            edge = min((abs(x - lx), "west"), (abs(ux - x), "east"), (abs(uy - y), "north"), (abs(y - ly), "south"))
            edges[edge[1]].append((name, x, y, pin["layer"]))

        rules = [("w_", "west"), ("m_axi_", "east"), ("ring_", "north"), ("scan_", "south"), ("rst_n", "south"),
                 (self.settings["core_clock_port"], "south")]
        for prefix, edge in rules:
            names = [name for name, pin in self.design["pins"].items() if pin["use"] == "SIGNAL" and name == prefix or
                     (prefix.endswith("_") and name.startswith(prefix))]
            wrong = [name for name in names if name not in {item[0] for item in edges[edge]}]
            unplaced = [name for name in names if self.design["pins"][name]["at"] is None]
            self.expect(names and not wrong and not unplaced,
                        f"{len(names)} pins {prefix}* on the {edge} edge" +
                        (f", misplaced: {wrong[:4]}" if wrong else "") + (f", unplaced: {unplaced[:4]}" if unplaced else ""))

        clock = self.settings["core_clock_port"]
        south = sorted(edges["south"], key=lambda item: item[1])
        self.expect(south and south[0][0] == clock,
                    f"{clock} is the westmost pin of the south edge (first there: {south[0][0] if south else None})")

        high = [(name, pin["layer"]) for name, pin in self.design["pins"].items()
                if pin["use"] == "SIGNAL" and pin["layer"] and int(pin["layer"].lstrip("M")) > top_layer]
        self.expect(not high, f"signal pins on {self.settings['max_route_layer']} or below" +
                    (f", above it: {high[:4]}" if high else ""))
        self.expect(self.settings["max_route_layer"] == "M7",
                    f"highest signal routing layer {self.settings['max_route_layer']}")

    def pin_edge(self, master):
        width, height = self.masters[master]["size"]
        x1, y1, x2, y2 = self.masters[master]["box"]
        if x2 <= width / 4:
            return "left"
        if x1 >= 3 * width / 4:
            return "right"
        return "other"

    def check_macros(self):
        groups = self.settings["macro_groups"].split()
        groups = [groups[i:i + 4] for i in range(0, len(groups), 5)]
        halo_min = int(round(float(self.settings["macro_halo"]) * self.dbu))
        macros = {name: c for name, c in self.design["components"].items()
                  if c["master"] in self.masters and self.masters[c["master"]]["box"] is not None
                  and self.masters[c["master"]]["size"][0] > 5.0 and c["master"].startswith("fake")}
        seen = set()
        for group, master, pattern, side in groups:
            regex = re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$")
            members = [name for name, c in macros.items()
                       if c["master"] == master and regex.match(name) and name not in seen]
            seen.update(members)
            wrong = []
            for name in members:
                x, y, orient = macros[name]["place"]
                edge = self.pin_edge(master)
                if orient not in FLIP_X or edge not in ("left", "right"):
                    wrong.append((name, orient))
                    continue
                on_left = (edge == "left") != FLIP_X[orient]
                facing = "west" if on_left else "east"
                if facing != FACING[side]:
                    wrong.append((name, orient))
            self.expect(members and not wrong,
                        f"{len(members)} {master} of {group} ({side}) face {FACING[side]}" +
                        (f", wrong: {wrong[:3]}" if wrong else ""))
        stray = sorted(set(macros) - seen)
        self.expect(not stray, f"every macro belongs to a group" + (f", stray: {stray[:3]}" if stray else ""))

        bare = [name for name, c in macros.items() if c["halo"] is None or min(c["halo"]) < halo_min]
        self.expect(not bare, f"{len(macros)} macros carry a keep-out of at least {self.settings['macro_halo']} um" +
                    (f", without: {bare[:3]}" if bare else ""))

    def is_buffer(self, inst):
        master = self.masters.get(self.design["components"].get(inst, {}).get("master"))
        if master is None:
            return False
        inputs = [pin for pin, kind in master["dirs"].items() if kind == "INPUT" and master["use"].get(pin) != "POWER"
                  and master["use"].get(pin) != "GROUND"]
        return inputs == ["A"] and "Y" in master["dirs"]

    def next_in_chain(self, net, scan_out, pin_of):
        """The next scan flop, or 'port', behind a net and any buffers on it."""
        nets = self.design["nets"]
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, []):
                if inst == "PIN" and pin == scan_out:
                    return "port"
                if pin == "SI":
                    return inst
            for inst, pin in nets.get(net, []):
                if pin == "A" and inst != "PIN" and self.is_buffer(inst) and "Y" in pin_of[inst]:
                    queue.append(pin_of[inst]["Y"])
        return None

    def check_scan(self):
        nets = self.design["nets"]
        pin_of = defaultdict(dict)
        for net, connections in nets.items():
            for inst, pin in connections:
                pin_of[inst][pin] = net
        port_net = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    port_net[pin] = net

        def clock_root(net):
            for _ in range(64):
                for inst, pin in nets.get(net, []):
                    if inst == "PIN":
                        return pin
                driver = None
                for inst, pin in nets.get(net, []):
                    if inst != "PIN" and pin in ("Y", "GCLK"):
                        driver = (inst, pin)
                if driver is None:
                    return None
                inputs = pin_of[driver[0]]
                net = inputs.get("CLK") if driver[1] == "GCLK" else inputs.get("A")
                if net is None:
                    return None
            return None

        count = int(self.settings["scan_chain_count"])
        ring_chain = int(self.settings["ring_chain"])
        good = 0
        for chain in range(count):
            scan_in = f"scan_in[{chain}]"
            scan_out = f"scan_out[{chain}]"
            net = port_net.get(scan_in)
            flops = []
            reached = False
            while net is not None and len(flops) <= len(pin_of):
                found = self.next_in_chain(net, scan_out, pin_of)
                if found == "port":
                    reached = True
                    break
                if found is None:
                    break
                flops.append(found)
                net = pin_of[found].get("QN")
            clocks = {clock_root(pin_of[flop].get("CLK")) for flop in flops}
            wanted = self.settings["ring_clock_port"] if chain == ring_chain else self.settings["core_clock_port"]
            ends_on_sync = bool(flops) and "sync_stage1_q" in flops[-1]
            ok = reached and flops and clocks == {wanted} and not ends_on_sync
            good += ok
            if not ok:
                self.expect(False, f"scan chain {chain}: {len(flops)} flops, reaches {scan_out}: {reached}, "
                                   f"clocks {sorted(str(c) for c in clocks)}, ends on a synchronizer: {ends_on_sync}")
        self.expect(good == count, f"{good} of {count} scan chains run from scan_in to scan_out on one clock")


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    settings = read_settings()
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    masters = read_lefs(lefs)
    design = read_def(sys.argv[1])
    checker = Checker(settings, masters, design)
    checker.check_outline()
    checker.check_pins()
    checker.check_macros()
    checker.check_scan()
    print(f"{checker.passes} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
