#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = {"A": "Y"}
CLOCK_GATE = re.compile(r"^ICG")
FILLER = re.compile(r"^(FILLER|DECAP)")


# LEF
def read_lefs(paths):
    macros = {}
    layers = []
    for path in paths:
        macro = None
        pin = None
        in_port = False
        port_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2 and not in_port:
                    layers.append(words[1])
                elif words[0] == "MACRO":
                    macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif in_port and words[0] == "LAYER":
                    port_layer = words[1]
                elif in_port and words[0] == "RECT":
                    pin["rects"].append((port_layer, *map(float, words[1:5])))
                elif words[0] == "END":
                    if in_port and len(words) == 1:
                        in_port = False
                    elif pin is not None and len(words) == 2:
                        pin = None
                    elif len(words) == 2 and words[1] == macro["name"]:
                        macro = None
    return macros, [layer for layer in dict.fromkeys(layers) if re.match(r"^M\d+$", layer)]


# DEF
def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    components = {}
    for statement in sections(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else "N",
        }
    design["components"] = components

    pins = {}
    for statement in sections(text, "PINS"):
        words = statement.split()
        name = words[1]
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layers = [(layer, int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale)
                  for layer, x1, y1, x2, y2 in
                  re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "layers": layers,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    design["pins"] = pins

    nets = {}
    wire_layers = defaultdict(set)
    for section_name in ("NETS", "SPECIALNETS"):
        for statement in sections(text, section_name):
            words = statement.split()
            name = words[1]
            head = statement.split(" + ")[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            if section_name == "NETS":
                nets[name] = connections
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)", statement):
                wire_layers[section_name].add(layer)
    design["nets"] = nets
    design["wire_layers"] = wire_layers

    blockages = []
    for statement in sections(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if rect and "PLACEMENT" in statement:
            blockages.append({"soft": "SOFT" in statement,
                              "rect": tuple(int(value) / scale for value in rect.groups())})
    design["blockages"] = blockages
    return design


# GEOMETRY
def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def transform(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(a, b):
    return a[0] >= b[0] - 1e-6 and a[1] >= b[1] - 1e-6 and a[2] <= b[2] + 1e-6 and a[3] <= b[3] + 1e-6


def layer_index(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def plain(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self, design, settings, macros):
        self.design = design
        self.settings = settings
        self.macros = macros
        self.failures = []
        self.passes = []
        space = settings["floorplan"]["core_space"]
        die = design["die"]
        self.core = (die[0] + space, die[1] + space, die[2] - space, die[3] - space)
        self.boxes = {}
        for name, component in design["components"].items():
            master = macros.get(component["master"])
            if master is None or component["x"] is None:
                continue
            width, height = oriented_size(master["size"], component["orient"])
            self.boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def result(self, check, problems, summary):
        if problems:
            self.failures.append(check)
            print(f"FAIL {check}: {len(problems)} problem(s)")
            for problem in problems[:10]:
                print(f"     {problem}")
        else:
            self.passes.append(check)
            print(f"pass {check}: {summary}")

    def is_macro(self, name):
        master = self.macros.get(self.design["components"][name]["master"])
        return master is not None and master["class"].startswith("BLOCK")

    # UTILIZATION
    def check_utilization(self):
        target = self.settings["floorplan"].get("utilization")
        problems = []
        used = 0.0
        for name, component in self.design["components"].items():
            master = self.macros.get(component["master"])
            if master is None:
                problems.append(f"{name}: no LEF for {component['master']}")
                continue
            if FILLER.match(component["master"]):
                continue
            used += master["size"][0] * master["size"][1]
        hold_pins, hold_area = self.hold_allowance()
        used += hold_area
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        share = used / core_area
        if target is None:
            self.result("utilization", problems, f"{100 * share:.1f}% (the outline is set by width at this level)")
            return
        tolerance = self.settings["floorplan"]["utilization_tolerance"]
        if abs(share - target) > tolerance:
            problems.append(f"{100 * share:.1f}% against {100 * target:.0f}% within {100 * tolerance:.0f} points")
        self.result("utilization", problems,
                    f"{100 * share:.1f}% of {core_area:.0f} um2, with {hold_area:.0f} um2 of hold buffers for {hold_pins} SRAM inputs")

    def hold_allowance(self):
        """Area of the hold buffers still to come on SRAM inputs that logic drives."""
        floorplan = self.settings["floorplan"]
        if "hold_buffers_per_pin" not in floorplan:
            return 0, 0.0
        tied = set()
        for net, connections in self.design["nets"].items():
            for owner, pin in connections:
                if owner != "PIN" and self.design["components"].get(owner, {}).get("master", "").startswith("TIE"):
                    tied.add(net)
        net_of = {(owner, pin): net for net, connections in self.design["nets"].items() for owner, pin in connections}
        pins = 0
        for name, component in self.design["components"].items():
            if not component["master"].startswith("fake"):
                continue
            for pin, info in self.macros[component["master"]]["pins"].items():
                net = net_of.get((name, pin))
                if info["direction"] == "INPUT" and not pin.lower().endswith("clk") and net and net not in tied:
                    pins += 1
        width, height = self.macros[floorplan["hold_buffer"]]["size"]
        return pins, pins * floorplan["hold_buffers_per_pin"] * width * height

    # PLACEMENT AND KEEP-OUTS
    def check_keepouts(self):
        problems = []
        halo = self.settings["macros"]["halo"]
        macro_boxes = {name: box for name, box in self.boxes.items() if self.is_macro(name)}
        for name, component in self.design["components"].items():
            if component["status"] == "UNPLACED":
                problems.append(f"{name} is not placed")
        for name, box in macro_boxes.items():
            if not inside(box, self.core):
                problems.append(f"macro {name} leaves the core")
            if self.design["components"][name]["status"] not in ("FIXED", "FIRM"):
                problems.append(f"macro {name} is not fixed")
        names = sorted(macro_boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                if overlaps(macro_boxes[first], macro_boxes[second]):
                    problems.append(f"macros {first} and {second} overlap")
        for name, box in self.boxes.items():
            if name in macro_boxes:
                continue
            if not inside(box, self.core):
                problems.append(f"cell {name} leaves the core")
            for macro, macro_box in macro_boxes.items():
                keepout = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
                if overlaps(box, keepout):
                    problems.append(f"cell {name} lies within {halo} um of {macro}")
                    break
        self.result("keep-outs", problems, f"{len(macro_boxes)} macros, {len(self.boxes) - len(macro_boxes)} cells clear of a {halo} um halo")

    # MACROS
    def pin_edge(self, name):
        component = self.design["components"][name]
        master = self.macros[component["master"]]
        points = []
        for pin in master["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for _, x1, y1, x2, y2 in pin["rects"]:
                points.append(transform(((x1 + x2) / 2, (y1 + y2) / 2), master["size"], component["orient"]))
        if not points:
            return None
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        width, height = oriented_size(master["size"], component["orient"])
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        return min(distances, key=distances.get)

    def check_macros(self):
        problems = []
        rules = self.settings["macros"]["rules"]
        clearance = self.settings["macros"]["min_pin_clearance"]
        taken = set()
        for rule in rules:
            matches = [name for name, component in sorted(self.design["components"].items())
                       if component["master"] == rule["master"] and name not in taken
                       and re.search(rule["path"], plain(name))]
            if not matches:
                problems.append(f"no {rule['master']} matches {rule['path']}")
                continue
            name = matches[0]
            taken.add(name)
            box = self.boxes[name]
            edge = rule["edge"]
            if edge == "west" and abs(box[0] - self.core[0]) > 0.5:
                problems.append(f"{name} is not on the west edge of the core")
            if edge == "east" and abs(box[2] - self.core[2]) > 0.5:
                problems.append(f"{name} is not on the east edge of the core")
            if edge == "north" and abs(box[3] - self.core[3]) > 0.5:
                problems.append(f"{name} is not on the north edge of the core")
            if edge == "row":
                if self.design["components"][name]["orient"] != "N":
                    problems.append(f"{name} is turned ({self.design['components'][name]['orient']})")
                continue
            facing = self.pin_edge(name)
            front = {
                "west": (self.core[0], box[1], box[0], box[3]),
                "east": (box[2], box[1], self.core[2], box[3]),
                "south": (box[0], self.core[1], box[2], box[1]),
                "north": (box[0], box[3], box[2], self.core[3]),
            }[facing]
            depth = front[2] - front[0] if facing in ("west", "east") else front[3] - front[1]
            if depth < clearance:
                problems.append(f"{name} faces its pins {facing} to {depth:.1f} um of core, under {clearance} um")
            for other, other_box in self.boxes.items():
                if other != name and self.is_macro(other) and overlaps(front, other_box) and depth < 2 * clearance:
                    problems.append(f"{name} faces its pins {facing} into {other}")
        for name in self.boxes:
            if self.is_macro(name) and name not in taken:
                problems.append(f"{name} has no placement rule")
        self.result("macro orientation", problems, f"{len(taken)} macros by rule, pins facing the logic")

    # REGIONS
    def check_regions(self):
        problems = []
        halo = self.settings["macros"]["halo"]
        counted = 0
        for rule in self.settings.get("regions", []):
            if "box" in rule:
                fx0, fy0, fx1, fy1 = rule["box"]
                width = self.core[2] - self.core[0]
                height = self.core[3] - self.core[1]
                region = (self.core[0] + fx0 * width - 0.01, self.core[1] + fy0 * height - 0.01,
                          self.core[0] + fx1 * width + 0.01, self.core[1] + fy1 * height + 0.01)
                members = [name for name in self.boxes if not self.is_macro(name) and re.search(rule["cells"], plain(name))]
                if not members:
                    problems.append(f"no cells match {rule['cells']}")
                for name in members:
                    if not inside(self.boxes[name], region):
                        problems.append(f"{name} lies outside its region {rule['box']}")
                counted += len(members)
                continue
            pattern = rule.get("over", rule.get("under"))
            anchors = [name for name in self.boxes if self.is_macro(name) and re.search(pattern, plain(name))]
            if len(anchors) != 1:
                problems.append(f"{len(anchors)} partitions match {pattern}")
                continue
            anchor = self.boxes[anchors[0]]
            band = self.settings.get("regions_band")
            if "over" in rule:
                bottom = anchor[3] + halo
                region = (anchor[0], bottom, anchor[2], bottom + band)
            elif rule.get("at_core_edge"):
                bottom = self.core[1]
                top = anchor[1] - halo if band is None else min(anchor[1] - halo, bottom + band)
                region = (anchor[0], bottom, anchor[2], top)
            else:
                top = anchor[1] - halo
                bottom = self.core[1] if band is None else max(self.core[1], top - band)
                region = (anchor[0], bottom, anchor[2], top)
            members = [name for name in self.boxes if not self.is_macro(name) and re.search(rule["cells"], plain(name))]
            if not members:
                problems.append(f"no cells match {rule['cells']}")
            for name in members:
                if not inside(self.boxes[name], region):
                    problems.append(f"{name} lies outside its band of the corridor {'over' if 'over' in rule else 'under'} {anchors[0]}")
            counted += len(members)
        self.result("regions", problems, f"{counted} cells in {len(self.settings.get('regions', []))} regions")

    # PINS
    def check_pins(self):
        problems = []
        die = self.design["die"]
        settings = self.settings["pins"]
        claimed = {}
        for side in settings["sides"]:
            for name in self.design["pins"]:
                if name not in claimed and any(plain(name) == pattern or fnmatch.fnmatchcase(plain(name), pattern) for pattern in side["ports"]):
                    claimed[name] = side
        checked = 0
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            side = claimed.get(name)
            if side is None:
                problems.append(f"{name} has no side")
                continue
            if pin["x"] is None or not pin["layers"]:
                problems.append(f"{name} is not placed")
                continue
            layer, x1, y1, x2, y2 = pin["layers"][0]
            x = pin["x"] + (x1 + x2) / 2
            y = pin["y"] + (y1 + y2) / 2
            edge = side["edge"]
            distance = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}[edge]
            if distance > 0.5:
                problems.append(f"{name} is {distance:.2f} um off the {edge} edge")
            if edge in ("left", "right"):
                along = (y - die[1]) / (die[3] - die[1])
                expected = side.get("layer", settings["hor_layer"])
            else:
                along = (x - die[0]) / (die[2] - die[0])
                expected = side.get("layer", settings["ver_layer"])
            if not side.get("from", 0.0) - 0.02 <= along <= side.get("to", 1.0) + 0.02:
                problems.append(f"{name} at {along:.2f} of the {edge} edge, outside {side.get('from', 0.0)} to {side.get('to', 1.0)}")
            if layer != expected:
                problems.append(f"{name} on {layer}, not {expected}")
            checked += 1
        self.result("pin sides", problems, f"{checked} signal pins on their edges")

    # SCAN
    def check_scan(self):
        problems = []
        components = self.design["components"]
        nets = self.design["nets"]
        net_of = {}
        loads = defaultdict(list)
        drivers = {}
        for net, connections in nets.items():
            for owner, pin in connections:
                net_of[(owner, pin)] = net
                if owner == "PIN":
                    direction = self.design["pins"].get(pin, {}).get("direction", "")
                    if direction == "INPUT":
                        drivers[net] = ("PIN", pin)
                    else:
                        loads[net].append(("PIN", pin))
                    continue
                master = self.macros.get(components.get(owner, {}).get("master", ""), {"pins": {}})
                direction = master["pins"].get(pin, {}).get("direction", "")
                if direction == "OUTPUT":
                    drivers[net] = (owner, pin)
                else:
                    loads[net].append((owner, pin))

        def master_of(owner):
            return components[owner]["master"]

        def root(owner, pin, through_gates):
            for _ in range(64):
                net = net_of.get((owner, pin))
                if net is None or net not in drivers:
                    return None
                owner, pin = drivers[net]
                if owner == "PIN":
                    return pin
                master = master_of(owner)
                if through_gates and CLOCK_GATE.match(master):
                    pin = "CLK"
                elif pin in PASS_THROUGH.values() and re.match(r"^(BUF|INV|HB)", master):
                    pin = "A"
                else:
                    return None
            return None

        def next_targets(net):
            found = []
            queue = [net]
            seen = set()
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for owner, pin in loads.get(current, []):
                    if owner == "PIN":
                        if pin in scan_outputs:
                            found.append(("PIN", pin))
                    elif pin == "SI" and SCAN_FLOP.match(master_of(owner)):
                        found.append((owner, pin))
                    elif pin == "A" and re.match(r"^(BUF|INV|HB)", master_of(owner)):
                        output = net_of.get((owner, "Y"))
                        if output:
                            queue.append(output)
            return found

        scan_outputs = {chain["out"] for chain in self.settings["scan"]["chains"]}
        plain_flops = [name for name, component in components.items() if FLOP.match(component["master"])]
        for name in plain_flops[:10]:
            problems.append(f"{name} ({components[name]['master']}) is not a scan flop")
        scan_flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}

        enable = self.settings["scan"]["enable"]
        for name in sorted(scan_flops):
            if root(name, "SE", False) != enable:
                problems.append(f"{name}/SE is not driven from {enable}")
                break

        stitched = set()
        lengths = defaultdict(list)
        for chain in self.settings["scan"]["chains"]:
            start = net_of.get(("PIN", chain["in"]))
            if start is None:
                problems.append(f"{chain['in']} drives nothing")
                continue
            net = start
            members = []
            while True:
                targets = next_targets(net)
                ports = [target for target in targets if target[0] == "PIN"]
                flops = [target for target in targets if target[0] != "PIN"]
                if len(flops) + len(ports) != 1:
                    problems.append(f"chain {chain['in']} forks or breaks after {len(members)} flops ({len(flops)} flops, {len(ports)} ports next)")
                    break
                if ports:
                    if ports[0][1] != chain["out"]:
                        problems.append(f"chain {chain['in']} ends at {ports[0][1]}, not {chain['out']}")
                    break
                owner = flops[0][0]
                if owner in stitched:
                    problems.append(f"chain {chain['in']} meets {owner} a second time")
                    break
                stitched.add(owner)
                members.append(owner)
                clock = root(owner, "CLK", True)
                if clock != chain["clock"]:
                    problems.append(f"{owner} in chain {chain['in']} is clocked by {clock}, not {chain['clock']}")
                net = net_of.get((owner, "QN"))
                if net is None:
                    problems.append(f"{owner}/QN is open")
                    break
            if members:
                for pattern in self.settings["scan"]["not_last"]:
                    if pattern in plain(members[-1]):
                        problems.append(f"chain {chain['in']} ends on {members[-1]}")
            lengths[chain["clock"]].append(len(members))

        for name in sorted(scan_flops - stitched)[:10]:
            problems.append(f"{name} is in no chain")
        for clock, counts in lengths.items():
            if counts and max(counts) - min(counts) > 0.01 * max(counts) + 2:
                problems.append(f"chains of {clock} are unbalanced: {counts}")
        summary = ", ".join(f"{clock} {counts}" for clock, counts in lengths.items())
        self.result("scan chains", problems, f"{len(stitched)} scan flops in chains ({summary})")

    # LAYERS
    def check_layers(self):
        problems = []
        top_signal = layer_index(self.settings["routing"]["max_layer"])
        top_supply = layer_index(self.settings["grid"]["top_layer"])
        supply_pin = self.settings["grid"]["pin_layer"]
        for name, pin in self.design["pins"].items():
            for layer, *_ in pin["layers"]:
                if pin["use"] in ("POWER", "GROUND"):
                    if layer != supply_pin:
                        problems.append(f"supply pin {name} on {layer}, not {supply_pin}")
                elif layer_index(layer) > top_signal:
                    problems.append(f"pin {name} on {layer}, above {self.settings['routing']['max_layer']}")
        supply_pins = [name for name, pin in self.design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
        if len(supply_pins) < 2:
            problems.append(f"supply pins {supply_pins}: VDD and VSS expected")
        for layer in self.design["wire_layers"]["SPECIALNETS"]:
            if layer_index(layer) > top_supply:
                problems.append(f"grid wire on {layer}, above {self.settings['grid']['top_layer']}")
        if not self.design["wire_layers"]["SPECIALNETS"]:
            problems.append("no grid wires")
        for layer in self.design["wire_layers"]["NETS"]:
            if layer_index(layer) > top_signal:
                problems.append(f"signal wire on {layer}, above {self.settings['routing']['max_layer']}")
        grid = sorted(self.design["wire_layers"]["SPECIALNETS"], key=layer_index)
        self.result("routing layers", problems, f"grid on {' '.join(grid)}, signals up to {self.settings['routing']['max_layer']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.settings) as handle:
        settings = json.load(handle)
    macros, _ = read_lefs(args.lef)
    design = read_def(args.def_file)
    checker = Checker(design, settings, macros)
    checks = [checker.check_utilization, checker.check_keepouts, checker.check_macros,
              checker.check_regions, checker.check_pins, checker.check_scan, checker.check_layers]
    for check in checks:
        try:
            check()
        except Exception as error:
            checker.result(check.__name__.replace("check_", ""), [f"could not run: {error!r}"], "")
    print(f"floorplan check: {len(checker.passes)} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
