#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "scripts"))
import landing_points  # noqa: E402

# DEF orientation names, with what each does to x and y of a shape about its origin
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
DEF_ORIENT = {"R0": "N", "R180": "S", "R90": "W", "R270": "E",
              "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
OPPOSITE = {"left": "right", "right": "left", "bottom": "top", "top": "bottom"}

# Tolerance on the required outline of about 2:1
OUTLINE_TOLERANCE = 0.05


def tcl_split(text):
    """Split a Tcl list into its words."""
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 1
            j = i + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
        elif text[i] == '"':
            j = text.index('"', i + 1)
            words.append(text[i + 1:j])
            i = j + 1
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            words.append(text[i:j])
            i = j
    return words


def tcl_dict(text):
    words = tcl_split(text)
    return dict(zip(words[::2], words[1::2]))


SETTINGS_DUMP = r"""
source [file join $root flow common platform.tcl]
source [file join $root flow $level settings.tcl]
foreach name [lsort [info globals]] {
    if {$name in {env argv argv0 argc auto_path auto_index errorInfo errorCode root level} || [string match tcl* $name]} {
        continue
    }
    if {[array exists ::$name]} {
        set value [array get ::$name]
    } else {
        set value [set ::$name]
    }
    puts "$name\t[string map {\n { }} $value]"
}
"""


def read_settings(level):
    """Source the platform and level settings in Tcl and return all variables as text."""
    script = f"set root {{{ROOT}}}\nset level {level}\n" + SETTINGS_DUMP
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"check: settings of {level} cannot be read: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.pins = {}


def read_lef(path, masters, layers):
    """Read macro sizes, classes and pin shapes, and the order of the routing layers."""
    master = pin = None
    layer = None
    routing_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) == 2:
                routing_layer = words[1]
            elif words[0] == "TYPE" and routing_layer and words[1] == "ROUTING" and routing_layer not in layers:
                layers.append(routing_layer)
            elif words[0] == "END" and len(words) == 2 and words[1] == routing_layer:
                routing_layer = None
            elif words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                master.pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in master.pins:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == master.name:
                master = None


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = (0, 0, 0, 0)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = set()
        self.supply_layers = set()
        self.via_bottoms = {}
        self.via_rects = {}
        self.supply_vias = {}
        self.tracks = {}


def def_statements(lines):
    """Join the statements of a DEF section, each of which ends with a semicolon."""
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design()
    with open(path) as text:
        lines = text.read().splitlines()
    sections = {}
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if current is None and words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            current = words[0]
            sections[current] = []
        elif current is not None and words[:2] == ["END", current]:
            current = None
        elif current is not None:
            sections[current].append(line)
        elif words[0] == "UNITS":
            design.dbu = int(words[3])
        elif words[0] == "TRACKS" and len(words) >= 9 and words[1] == "Y":
            design.tracks[words[8]] = (int(words[2]), int(words[4]), int(words[6]))
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design.die = tuple(n / design.dbu for n in numbers[:4])

    for statement in def_statements(sections.get("COMPONENTS", [])):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            design.components[unescape(name)] = (master, int(x) / design.dbu, int(y) / design.dbu, orient, status)
        else:
            name, master = statement.split()[1:3]
            design.components[unescape(name)] = (master, None, None, "N", "UNPLACED")

    for statement in def_statements(sections.get("PINS", [])):
        name = unescape(statement.split()[1])
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        for port in statement.split("+ PORT")[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [ORIENT[orient](int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = [x0 + c[0] for c in corners]
                ys = [y0 + c[1] for c in corners]
                shapes.append((layer, min(xs) / design.dbu, min(ys) / design.dbu,
                               max(xs) / design.dbu, max(ys) / design.dbu))
        design.pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    for statement in def_statements(sections.get("NETS", [])):
        name = unescape(statement.split()[1])
        design.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement)]
        design.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))

    for statement in def_statements(sections.get("VIAS", [])):
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS (\S+)", statement)
        rect = re.search(r"\+ RECT (\S+)", statement)
        design.via_bottoms[name] = (layers or rect).group(1)
        design.via_rects[name] = [(layer, *map(int, numbers)) for layer, *numbers in re.findall(
            r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]

    for statement in def_statements(sections.get("SPECIALNETS", [])):
        design.supply_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", statement))
        net = statement.split()[1]
        vias = design.supply_vias.setdefault(net, [])
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) ([A-Za-z]\S*)", statement):
            vias.append((via, int(x), int(y)))
    return design


class Rules:
    """Requirements that the level settings place on the placed design."""
    landings = False
    bands = {}

    def __init__(self):
        self.design_name = ""
        self.core_margins = (0.0, 0.0)
        self.utilization = None
        self.utilization_growth = 0.0
        self.halo = 0.0
        self.orientations = []
        self.pin_rules = []
        self.scan_chains = 0
        self.scan_first = 0
        self.scan_exclude = []
        self.max_layer = ""
        self.channel_max = None
        self.outline_aspect = None
        self.lane_master = ""


def lane_rules(settings):
    rules = Rules()
    rules.design_name = settings["design_name"]
    rules.core_margins = (float(settings["die_margin_x"]), float(settings["die_margin_y"]))
    rules.utilization = float(settings["target_utilization"])
    rules.utilization_growth = float(settings["utilization_growth"])
    rules.halo = float(settings["macro_halo"])
    orientation = tcl_dict(settings["column_orientation"])
    for side, patterns in tcl_dict(settings["macro_columns"]).items():
        rules.orientations += [(pattern, orientation[side]) for pattern in tcl_split(patterns)]
    rules.orientations += list(zip(tcl_split(settings["north_macros"]), tcl_split(settings["north_orientation"])))
    rules.pin_rules = [("*", settings["pin_edge"], tcl_split(settings["pin_layers"]))]
    rules.scan_chains = int(settings["scan_chain_count"])
    rules.scan_exclude = tcl_split(settings["scan_exclude"])
    rules.max_layer = settings["max_routing_layer"]
    return rules


def top_rules(settings):
    rules = Rules()
    rules.design_name = settings["design_name"]
    rules.core_margins = None
    rules.halo = float(settings["lane_row_halo"])
    for row in tcl_dict(settings["lane_rows"]).values():
        spec = tcl_dict(row)
        rules.orientations += [(name, spec["orientation"]) for name in tcl_split(spec["instances"])]
    rules.pin_rules = [(settings["clock_port"], "top", [settings["clock_pin_layer"]])]
    for edge, group in tcl_dict(settings["pin_groups"]).items():
        spec = tcl_dict(group)
        side = {"west": "left", "east": "right", "north": "top", "south": "bottom"}[edge]
        rules.pin_rules += [(pattern, side, tcl_split(spec["layers"])) for pattern in tcl_split(spec["ports"])]
    rules.scan_chains = int(settings["scan_chain_count"])
    rules.scan_first = int(settings.get("scan_chain_first", "0"))
    rules.scan_exclude = tcl_split(settings["scan_exclude"])
    rules.max_layer = settings["max_routing_layer"]
    rules.channel_max = float(settings["channel_max"])
    rules.outline_aspect = float(settings["outline_aspect"])
    rules.lane_master = settings["lane_master"]
    rules.landings = True
    rules.bands = {name: tcl_dict(spec) for name, spec in tcl_dict(settings["bus_bands"]).items()}
    rules.lane_rows = {name: tcl_dict(spec) for name, spec in tcl_dict(settings["lane_rows"]).items()}
    return rules


class Checker:
    def __init__(self, design, masters, layers, rules, limits, quiet=False):
        self.quiet = quiet
        self.design = design
        self.masters = masters
        self.layers = layers
        self.rules = rules
        self.limits = limits
        self.failed = []

    def report(self, check, ok, text):
        if not (ok and self.quiet):
            print(f"check: {'pass' if ok else 'FAIL'} {check}: {text}")
        if not ok:
            self.failed.append(check)

    def box(self, name):
        master_name, x, y, orient, _ = self.design.components[name]
        master = self.masters[master_name]
        if orient in ("W", "E", "FW", "FE"):
            return (x, y, x + master.height, y + master.width)
        return (x, y, x + master.width, y + master.height)

    def macros(self):
        return sorted(name for name, (master, *_) in self.design.components.items()
                      if self.masters[master].kind.startswith("BLOCK"))

    def core(self):
        llx, lly, urx, ury = self.design.die
        margin_x, margin_y = self.rules.core_margins
        return (llx + margin_x, lly + margin_y, urx - margin_x, ury - margin_y)

    # Outline, about 2:1 and wider than tall
    def check_outline(self):
        if self.rules.outline_aspect is None:
            return
        llx, lly, urx, ury = self.design.die
        width, height = urx - llx, ury - lly
        aspect = width / height if height > 0 else 0.0
        planned = self.rules.outline_aspect
        self.report("outline", abs(aspect / planned - 1.0) <= OUTLINE_TOLERANCE,
                    f"die {width:.3f} x {height:.3f} um, {width * height:,.1f} um2, aspect {aspect:.3f}, "
                    f"planned {planned:g} within {100 * OUTLINE_TOLERANCE:.0f}%")

    # Utilization
    def check_utilization(self):
        if self.rules.utilization is None:
            return
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for master_name, *_ in self.design.components.values():
            master = self.masters[master_name]
            used += master.width * master.height
        utilization = used / core_area
        low = self.rules.utilization - 0.01
        high = self.rules.utilization + self.rules.utilization_growth
        self.report("utilization", low <= utilization <= high,
                    f"{100 * utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                    f"(cells, taps and macros; sized for {100 * self.rules.utilization:.0f}%, "
                    f"allowed {100 * low:.0f} to {100 * high:.0f}%)")

    # Macro places, orientation, pin edges and keep-outs
    def check_macros(self):
        macros = self.macros()
        self.report("macros", len(macros) > 0, f"{len(macros)} macros")
        die = self.design.die
        area = self.core() if self.rules.core_margins else die
        for name in macros:
            llx, lly, urx, ury = self.box(name)
            inside = llx >= area[0] - 1e-6 and lly >= area[1] - 1e-6 and urx <= area[2] + 1e-6 and ury <= area[3] + 1e-6
            placed = self.design.components[name][4] in ("FIXED", "PLACED")
            self.report("macro place", inside and placed, f"{name} at ({llx:.3f}, {lly:.3f}) inside the core")

        for name in macros:
            orient = self.design.components[name][3]
            wanted = [DEF_ORIENT[o] for pattern, o in self.rules.orientations if fnmatch.fnmatchcase(name, pattern)]
            self.report("macro orientation", len(wanted) > 0 and orient == wanted[0],
                        f"{name} is {orient}, planned {wanted[0] if wanted else 'nothing'}")

        center_x = (die[0] + die[2]) / 2
        center_y = (die[1] + die[3]) / 2
        for name in macros:
            edge = self.pin_edge(name)
            llx, lly, urx, ury = self.box(name)
            faces = {"right": urx <= center_x + 1e-6, "left": llx >= center_x - 1e-6,
                     "top": ury <= center_y + 1e-6, "bottom": lly >= center_y - 1e-6}.get(edge, False)
            self.report("macro pin edge", faces,
                        f"{name} has its pins on its {edge} edge, which faces {'the middle' if faces else 'away'}")

        for i, first in enumerate(macros):
            for second in macros[i + 1:]:
                a, b = self.box(first), self.box(second)
                overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
                if overlap:
                    self.report("macro overlap", False, f"{first} overlaps {second}")

        halo = self.rules.halo
        zones = [(name, self.box(name)) for name in macros]
        intruders = []
        for name, (master, x, y, orient, status) in self.design.components.items():
            if x is None or self.masters[master].kind.startswith("BLOCK"):
                continue
            llx, lly, urx, ury = self.box(name)
            for macro, (mx1, my1, mx2, my2) in zones:
                if llx < mx2 + halo and urx > mx1 - halo and lly < my2 + halo and ury > my1 - halo:
                    intruders.append(f"{name} in the keep-out of {macro}")
        self.report("macro keep-out", not intruders,
                    f"no cell within {halo} um of a macro" if not intruders
                    else f"{len(intruders)} cells, first {intruders[0]}")

        if self.rules.channel_max is not None:
            self.check_channels(macros)

    def pin_edge(self, name):
        """The edge of a placed macro that holds its signal pins."""
        master_name, _, _, orient, _ = self.design.components[name]
        master = self.masters[master_name]
        counts = {"left": 0, "right": 0, "bottom": 0, "top": 0}
        for pin in master.pins.values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for _, x1, y1, x2, y2 in pin["rects"]:
                distance = {"left": x1, "right": master.width - x2, "bottom": y1, "top": master.height - y2}
                counts[min(distance, key=distance.get)] += 1
        edge = max(counts, key=counts.get)
        if orient in ("FN", "S") and edge in ("left", "right"):
            edge = OPPOSITE[edge]
        if orient in ("FS", "S") and edge in ("bottom", "top"):
            edge = OPPOSITE[edge]
        return edge

    def check_channels(self, macros):
        lanes = [self.box(name) for name in macros if self.design.components[name][0] == self.rules.lane_master]
        widest = 0.0
        for a in lanes:
            gaps = [b[0] - a[2] for b in lanes if b[0] >= a[2] - 1e-6 and b[1] < a[3] and a[1] < b[3]]
            if gaps:
                widest = max(widest, min(gaps))
        self.report("channels", widest <= self.rules.channel_max + 1e-6,
                    f"widest channel between lanes {widest:.2f} um, limit {self.rules.channel_max} um")

    # Pin sides and layers
    def check_pins(self):
        die = self.design.die
        wrong = []
        signal_pins = 0
        for name, pin in sorted(self.design.pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            signal_pins += 1
            rule = next((r for r in self.rules.pin_rules if fnmatch.fnmatchcase(name, r[0])), None)
            if rule is None:
                wrong.append(f"{name} has no planned side")
                continue
            _, side, layers = rule
            if not pin["shapes"]:
                wrong.append(f"{name} is not placed")
                continue
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                touches = {"left": abs(x1 - die[0]) < 1e-6, "right": abs(x2 - die[2]) < 1e-6,
                           "bottom": abs(y1 - die[1]) < 1e-6, "top": abs(y2 - die[3]) < 1e-6}
                if not touches[side]:
                    wrong.append(f"{name} is not on the {side} edge")
                if layer not in layers:
                    wrong.append(f"{name} is on {layer}, not {' or '.join(layers)}")
        self.report("pins", signal_pins > 0 and not wrong,
                    f"{signal_pins} signal pins on their planned edges and layers" if not wrong
                    else f"{len(wrong)} faults, first: {wrong[0]}")

    # Scan chains
    def check_scan(self):
        components = self.design.components
        pins_of = {}
        for net, terminals in self.design.nets.items():
            for inst, pin in terminals:
                pins_of[(inst, pin)] = net
        excluded = lambda name: any(fnmatch.fnmatchcase(name, p) for p in self.rules.scan_exclude)
        flops = {name for name, (master, *_) in components.items()
                 if "SI" in self.masters[master].pins and "SE" in self.masters[master].pins}
        plain = sorted(name for name, (master, *_) in components.items()
                       if master.startswith("DFF") and not excluded(name))
        self.report("scan flops", not plain and flops,
                    f"{len(flops)} scan flops, no plain flop outside the exclusions" if not plain
                    else f"{len(plain)} plain flops, first {plain[0]}")

        def sinks(net):
            for inst, pin in self.design.nets.get(net, []):
                if inst == "PIN":
                    yield ("port", pin, None)
                    continue
                master = self.masters[components[inst][0]]
                direction = master.pins.get(pin, {}).get("direction")
                if direction != "INPUT":
                    continue
                if inst in flops and pin == "SI":
                    yield ("flop", inst, None)
                elif master.kind.startswith("BLOCK") and pin.startswith("scan_in"):
                    yield ("block", inst, pin)
                elif re.search(r"BUF|INV|^HB", master.name):
                    output = next(p for p, spec in master.pins.items() if spec["direction"] == "OUTPUT")
                    yield ("buffer", inst, pins_of.get((inst, output)))

        def follow(net, seen):
            """Next stop of a chain from a net: the SI of a flop, a scan output or a block pin."""
            stops = []
            for kind, name, extra in sinks(net):
                if kind == "buffer" and extra and extra not in seen:
                    seen.add(extra)
                    stops += follow(extra, seen)
                elif kind in ("flop", "block") or (kind == "port" and name.startswith("scan_out")):
                    stops.append((kind, name))
            return stops

        chained = set()
        chains = []
        faults = []
        for index in range(self.rules.scan_first, self.rules.scan_first + self.rules.scan_chains):
            port = f"scan_in[{index}]"
            net = pins_of.get(("PIN", port))
            length = 0
            end = None
            seen = set()
            while net is not None:
                stops = follow(net, seen)
                if len(stops) != 1:
                    faults.append(f"{port} reaches {len(stops)} stops after {length} flops")
                    break
                kind, name = stops[0]
                if kind == "port":
                    end = name
                    break
                if kind == "block" or name in chained:
                    faults.append(f"{port} runs into {name}")
                    break
                chained.add(name)
                length += 1
                net = pins_of.get((name, "QN"))
            chains.append((port, end, length))
            if end is None and not faults:
                faults.append(f"{port} does not reach a scan output")
        enable = pins_of.get(("PIN", "scan_en"))
        enabled = set()
        frontier = [enable] if enable else []
        while frontier:
            net = frontier.pop()
            for inst, pin in self.design.nets.get(net, []):
                if inst in flops and pin == "SE":
                    enabled.add(inst)
                elif inst != "PIN" and re.search(r"BUF|INV|^HB", components[inst][0]):
                    master = self.masters[components[inst][0]]
                    if master.pins.get(pin, {}).get("direction") == "INPUT":
                        output = next(p for p, s in master.pins.items() if s["direction"] == "OUTPUT")
                        frontier.append(pins_of.get((inst, output)))
        stitched = {name for name in flops if not excluded(name)}
        lengths = [length for _, _, length in chains]
        for port, end, length in chains:
            if not self.quiet:
                print(f"check: chain {port} to {end or 'nothing'}, {length} flops")
        self.report("scan chains", not faults and chained == stitched and len(chains) == self.rules.scan_chains,
                    f"{len(chains)} chains hold all {len(stitched)} scan flops, {min(lengths)} to {max(lengths)} each"
                    if not faults and chained == stitched and lengths
                    else (faults[0] if faults else f"{len(stitched - chained)} scan flops in no chain"))
        self.report("scan enable", enabled == flops,
                    f"scan_en reaches all {len(flops)} scan flops" if enabled == flops
                    else f"scan_en misses {len(flops - enabled)} scan flops")

    # Routing layers
    def check_layers(self):
        routing = self.limits.get("routing", {})
        top = routing.get("top_layer")
        self.report("routing layers", top == self.rules.max_layer,
                    f"the flow routes up to {self.rules.max_layer}, the limit is {top}")
        rank = {layer: i for i, layer in enumerate(self.layers)}
        used = {shape[0] for pin in self.design.pins.values() if pin["use"] not in ("POWER", "GROUND")
                for shape in pin["shapes"]} | self.design.wire_layers
        above = sorted(layer for layer in used if rank.get(layer, 0) > rank.get(top, 0))
        self.report("signal layers", not above,
                    f"pins and wires on {', '.join(sorted(used))}" if not above else f"above {top}: {', '.join(above)}")
        supply_top = routing.get("top_supply_layer", top)
        supply = self.design.supply_layers | {shape[0] for pin in self.design.pins.values()
                                              if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]}
        above = sorted(layer for layer in supply if rank.get(layer, 0) > rank.get(supply_top, 0))
        self.report("supply layers", not above and bool(supply),
                    f"grid on {', '.join(sorted(supply, key=lambda l: rank.get(l, 0)))}" if not above
                    else f"above {supply_top}: {', '.join(above)}")

    # Stacks on every contracted landing point of every lane
    def check_landings(self):
        if not self.rules.landings:
            return
        dbu = self.design.dbu
        lanes = sorted(name for name, (master, *_) in self.design.components.items()
                       if master == self.rules.lane_master)
        master = self.masters[self.rules.lane_master]
        for net in landing_points.RAILS:
            stacks = {(x, y) for via, x, y in self.design.supply_vias.get(net, [])
                      if self.design.via_bottoms.get(via) == "M5"}
            missing = []
            for lane in lanes:
                _, x0, y0, orient, _ = self.design.components[lane]
                for x, y in landing_points.points(net):
                    dx, dy = ORIENT[orient](x, y)
                    dx += master.width if dx < 0 else 0
                    dy += master.height if dy < 0 else 0
                    point = (round((x0 + dx) * dbu), round((y0 + dy) * dbu))
                    if point not in stacks:
                        missing.append(f"{lane} ({x:.3f}, {y:.3f})")
            count = len(landing_points.points(net))
            self.report(f"landings {net}", not missing and bool(lanes),
                        f"{len(lanes)} lanes each with a stack on all {count} contracted points"
                        if not missing else
                        f"{len(missing)} contracted points without a stack, such as {', '.join(missing[:3])}")

    # Free M6 tracks over the pin edge of each band's lanes
    # A track is free where no supply pad on M6 comes within the spacing of a wire on it. The
    # stack rows cross the whole lane, so one lane of the row stands for all.
    def check_bands(self):
        if not self.rules.bands:
            return
        dbu = self.design.dbu
        start, count, step = self.design.tracks.get("M6", (0, 0, 0))
        # M6 spacing and half its wire width
        reach = round((0.032 + 0.016) * dbu)
        master = self.masters[self.rules.lane_master]
        for name, band in self.rules.bands.items():
            row = self.rules.lane_rows[band["row"]]
            lane = tcl_split(row["instances"])[0]
            _, x0, y0, orient, _ = self.design.components[lane]
            low, high = round(y0 * dbu), round((y0 + master.height) * dbu)
            pads = []
            for net in landing_points.RAILS:
                for via, x, y in self.design.supply_vias.get(net, []):
                    if low <= y <= high and x0 * dbu <= x <= (x0 + master.width) * dbu:
                        for layer, x1, y1, x2, y2 in self.design.via_rects.get(via, []):
                            if layer == "M6":
                                pads.append((y + y1 - reach, y + y2 + reach))
            pads = sorted(set(pads))
            tracks = [start + i * step for i in range(count) if low <= start + i * step <= high]
            if orient == "FS":
                tracks.reverse()
            edge = tracks[0] if tracks else low
            wanted = int(band["tracks"])
            free = 0
            height = None
            for track in tracks:
                if not any(y1 < track < y2 for y1, y2 in pads):
                    free += 1
                    if free == wanted:
                        height = abs(track - edge) / dbu + step / dbu
                        break
            self.report(f"band {name}", height is not None,
                        f"{wanted} free M6 tracks within {height:.2f} um of the pin edge of {lane}, "
                        f"{len(pads)} rows of stack pads across the lane" if height is not None else
                        f"only {free} of {wanted} M6 tracks free over {lane}")

    def run(self):
        self.check_outline()
        self.check_utilization()
        self.check_macros()
        self.check_pins()
        self.check_scan()
        self.check_layers()
        self.check_landings()
        self.check_bands()
        return not self.failed


def load(level, def_path, extra_lefs):
    settings = read_settings(level)
    rules = {"lane": lane_rules, "top": top_rules}[level](settings)
    masters, layers = {}, []
    lefs = [settings["tech_lef"]] + tcl_split(settings["cell_lefs"]) + tcl_split(settings["macro_lefs"]) + extra_lefs
    for path in lefs:
        read_lef(path, masters, layers)
    with open(os.path.join(ROOT, "signoff", f"{rules.design_name}.limits.toml"), "rb") as limits_file:
        limits = tomllib.load(limits_file)
    return rules, masters, layers, limits


def check(def_path, rules, masters, layers, limits):
    print(f"check: reading {def_path}")
    design = read_def(def_path)
    missing = sorted({master for master, *_ in design.components.values() if master not in masters})
    if missing:
        print(f"check: FAIL views: no LEF for {', '.join(missing[:5])}")
        return False
    return Checker(design, masters, layers, rules, limits).run()


# Broken copies of a placed DEF, each of which one check must catch
def broken_copies(text, rules, masters, layers):
    components = re.findall(r"^\s+- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?FIXED \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    macro = next(c for c in components if masters[c[1]].kind.startswith("BLOCK"))
    turned = {"FN": "N", "N": "FN", "FS": "N", "S": "N"}[macro[4]]
    yield ("macro orientation", "a macro turned the wrong way",
           re.sub(rf"(- {re.escape(macro[0])} \S+ \+ FIXED \( -?\d+ -?\d+ \) ){macro[4]}", rf"\g<1>{turned}", text, 1))

    cell = re.search(r"^\s+- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?PLACED \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    yield ("macro keep-out", "a cell placed on a macro",
           text.replace(cell.group(0), cell.group(0).replace(f"( {cell.group(3)} {cell.group(4)} )",
                                                              f"( {macro[2]} {macro[3]} )"), 1))

    pin = re.search(r"(- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER )(\S+)", text)
    above = layers[layers.index(rules.max_layer) + 1]
    yield ("pins", f"a pin on {above}", text.replace(pin.group(0), pin.group(1) + above, 1))

    if rules.outline_aspect is not None:
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        taller = int(die.group(2)) + (int(die.group(4)) - int(die.group(2))) * 3 // 2
        yield ("outline", "a die half as tall again",
               text.replace(die.group(0), f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {die.group(3)} {taller} )", 1))

    link = re.search(r"\( (\S+) SI \)", text)
    yield ("scan chains", "a flop cut out of its chain", text.replace(link.group(0), "", 1))

    # Take out the stacks of one landing row in a mirrored lane
    if rules.landings:
        lane = next((c for c in components if c[1] == rules.lane_master and c[4] == "FS"), None)
        if lane is not None:
            height = masters[rules.lane_master].height
            rail = landing_points.RAILS["VDD"]
            y = round((int(lane[3]) / 1000 + height - rail["row_y"]) * 1000)
            x1, x2 = int(lane[2]), int(lane[2]) + round(masters[rules.lane_master].width * 1000)
            pattern = re.compile(r"( NEW M5 \d+ (?:\+ SHAPE \S+ )?\( (-?\d+) " + str(y) + r" \) (VIA\S+))")
            def drop(match):
                return "" if x1 < int(match.group(2)) < x2 else match.group(1)
            yield (f"landings VDD", f"the first VDD stack row of {lane[0]} removed", pattern.sub(drop, text))


def self_test(def_path, rules, masters, layers, limits):
    with open(def_path) as original:
        text = original.read()
    caught = 0
    copies = list(broken_copies(text, rules, masters, layers))
    with tempfile.TemporaryDirectory() as folder:
        for check_name, fault, broken in copies:
            path = os.path.join(folder, "broken.def")
            with open(path, "w") as copy:
                copy.write(broken)
            print(f"check: self-test with {fault}")
            design = read_def(path)
            checker = Checker(design, masters, layers, rules, limits, quiet=True)
            checker.run()
            if check_name in checker.failed:
                caught += 1
                print(f"check: self-test caught {fault} ({check_name} failed)")
            else:
                print(f"check: self-test MISSED {fault} ({check_name} passed)")
    print(f"check: self-test {caught} of {len(copies)} broken copies caught")
    return caught == len(copies)


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan settings.")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the lane abstract")
    parser.add_argument("--self-test", action="store_true", help="check broken copies of the DEF, which must fail")
    args = parser.parse_args()

    rules, masters, layers, limits = load(args.level, args.def_path, args.lef)
    if args.self_test:
        ok = self_test(args.def_path, rules, masters, layers, limits)
    else:
        ok = check(args.def_path, rules, masters, layers, limits)
    print(f"check_floorplan {args.level}{' self-test' if args.self_test else ''}: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
