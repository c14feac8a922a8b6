#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILLER = re.compile(r"^(FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class Failure(Exception):
    pass


# INPUTS
def pairs(values, what):
    found = {}
    for value in values or []:
        if "=" not in value:
            raise Failure(f"--{what} takes LEVEL=PATH, not {value}")
        level, path = value.split("=", 1)
        found[level] = Path(path)
    return found


def need(path):
    if not path.is_file():
        raise Failure(f"missing input {path}")
    return path


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in need(Path(path)).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins


def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return None
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = need(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = def_section(text, "COMPONENTS")
    if not units or not die or components is None:
        raise Failure(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    placed = []
    for item in components:
        words = item.split()
        where = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        placed.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "x": int(where.group(1)) / scale if where else None,
            "y": int(where.group(2)) / scale if where else None,
            "orient": where.group(3) if where else None,
        })
    nets = {}
    for item in def_section(text, "NETS") or []:
        head = item.split(" + ")[0]
        words = head.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
    return {"die": tuple(int(value) / scale for value in die.groups()), "components": placed, "nets": nets}


def oriented(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


# UTILIZATION
def hold_allowance(design, pins, floorplan, sizes):
    """Hold buffers still to come on SRAM inputs that logic drives, as the floorplan counts them."""
    masters = {component["name"]: component["master"] for component in design["components"]}
    tied = {net for net, ends in design["nets"].items()
            if any(owner != "PIN" and masters.get(owner.replace("\\", ""), "").startswith("TIE") for owner, _ in ends)}
    driven = set()
    for net, ends in design["nets"].items():
        if net in tied:
            continue
        for owner, pin in ends:
            master = masters.get(owner.replace("\\", ""), "")
            if master.startswith("fake") and pins.get(master, {}).get(pin) == "INPUT" and not pin.lower().endswith("clk"):
                driven.add((owner, pin))
    width, height = sizes[floorplan["hold_buffer"]]
    return len(driven), len(driven) * floorplan["hold_buffers_per_pin"] * width * height


def check_utilization(level, design, settings, sizes, pins, placed):
    floorplan = settings["floorplan"]
    target = floorplan.get("utilization")
    if target is None:
        return None
    used = 0.0
    for component in design["components"]:
        if FILLER.match(component["master"]):
            continue
        if component["master"] not in sizes:
            raise Failure(f"{level}: no LEF size for {component['master']}")
        if component["x"] is None:
            raise Failure(f"{level}: {component['name']} is not placed")
        width, height = sizes[component["master"]]
        used += width * height
    note = "final layout"
    if placed:
        count, area = hold_allowance(design, pins, floorplan, sizes)
        used += area
        note = f"placement, with {area:.0f} um2 of hold buffers to come on {count} SRAM inputs"
    space = floorplan["core_space"]
    x0, y0, x1, y1 = design["die"]
    core = (x1 - x0 - 2 * space) * (y1 - y0 - 2 * space)
    share = used / core
    tolerance = floorplan["utilization_tolerance"]
    ok = abs(share - target) <= tolerance + 1e-9
    return ok, f"utilization {level}: {100 * share:.1f}% against {100 * target:.0f}% +/- {100 * tolerance:.0f} ({note})"


# CHANNELS
def check_channels(design, settings, sizes, limit, grid):
    partitions = {rule["master"] for rule in settings["macros"]["rules"]}
    expected = len(settings["macros"]["rules"])
    boxes = []
    for component in design["components"]:
        if component["master"] not in partitions:
            continue
        if component["x"] is None:
            raise Failure(f"partition {component['name']} is not placed")
        width, height = oriented(sizes[component["master"]], component["orient"])
        boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height, component["name"]))
    if len(boxes) != expected:
        raise Failure(f"{len(boxes)} partition instances in the top's layout, {expected} expected")
    boxes.sort()
    lines = []
    ok = True
    for west, east in zip(boxes, boxes[1:]):
        gap = east[0] - west[2]
        beside = min(west[3], east[3]) - max(west[1], east[1]) > 0
        good = beside and 0 < gap <= limit + 1e-9
        ok &= good
        side = "" if beside else ", not side by side"
        lines.append(f"  {west[4]} to {east[4]}: {gap:.3f} um{side}{'' if good else '  FAIL'}")
    return ok, [f"channels: {len(boxes) - 1} between {len(boxes)} partitions, at most {limit:g} um"] + lines


# THRESHOLD VOLTAGE
def check_slvt(level, netlist, limit):
    counts = {"L": 0, "R": 0, "SL": 0}
    for line in need(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        flavor = FLAVOR.search(cell)
        if flavor and not PHYSICAL_ONLY.match(cell):
            counts[flavor.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise Failure(f"{netlist}: no standard-cell instances found")
    share = 100.0 * counts["SL"] / total
    return share <= limit, f"SLVT {level}: {share:.1f}% of {total} cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}), at most {limit:g}%"


# CLOCKS ACROSS LEVELS
def check_clocks(reports, limit, placed):
    """Gives None in place of a verdict where placement data has no clock tree to measure."""
    lines = [f"clocks: each partition's mean insertion delay within {limit:g} ps of the top's, an engine's of its spine bank's"]
    ok = True
    measured = False
    for path in reports:
        if not path.is_file():
            raise Failure(f"missing clock report {path}")
        fields = dict(line.split(" ", 1) for line in path.read_text().splitlines() if " " in line and not line.startswith(("latency", "hop", "registers")))
        if fields.get("clocks") != "propagated":
            if placed:
                lines.append(f"{path.name}: ideal clocks (no tree yet), not measured")
                continue
            raise Failure(f"{path}: clocks are not propagated")
        latency = {}
        for line in path.read_text().splitlines():
            match = re.match(r"^latency (\S+) min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+)$", line)
            if match:
                latency[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
            elif line.startswith("latency "):
                raise Failure(f"{path}: no clock latency for {line.split()[1]}")
        if "top" not in latency or len(latency) < 2:
            raise Failure(f"{path}: no clock latency by level")
        measured = True
        lines.append(f"{path.name} ({fields.get('mode')}, {fields.get('corner')}): arrival at the registers, min/mean/max ps")
        for level, (low, mean, high) in latency.items():
            reference = "top"
            if f"bank:{level}" in latency:
                reference = f"bank:{level}"
            offset = mean - latency[reference][1]
            good = level in ("top", reference) or level.startswith("bank:") or abs(offset) <= limit
            ok &= good
            lines.append(f"  {level:30} {low:8.1f} {mean:8.1f} {high:8.1f}   {offset:+7.1f} from {reference}{'' if good else '  FAIL'}")
        spread = max(value[2] for value in latency.values()) - min(value[0] for value in latency.values())
        lines.append(f"  skew over all levels {spread:.1f} ps")
    if not measured:
        if not placed:
            raise Failure("no clock report to read")
        return None, lines
    return ok, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", help="LEVEL=DEF")
    parser.add_argument("--netlist", action="append", help="LEVEL=NETLIST")
    parser.add_argument("--settings", required=True, help="folder of the levels' flow settings")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel between partitions, um")
    parser.add_argument("--site", type=float, default=0.054, help="site width, um")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share of instances, percent")
    parser.add_argument("--clock-report", action="append", type=Path, default=[])
    parser.add_argument("--clock-offset", type=float, default=150.0, help="largest offset of a level's mean clock arrival from the top's, ps")
    parser.add_argument("--placed", action="store_true", help="the inputs are placed, not routed")
    args = parser.parse_args()

    failed = []
    unmeasured = []

    def judge(ok, lines):
        lines = [lines] if isinstance(lines, str) else lines
        if ok is None:
            unmeasured.append(lines[0].split(":")[0])
        print({True: "pass ", False: "FAIL ", None: "n/a  "}[ok] + lines[0])
        for line in lines[1:]:
            print("     " + line)
        if ok is False:
            failed.append(lines[0].split(":")[0])

    try:
        defs = pairs(args.defs, "def")
        netlists = pairs(args.netlist, "netlist")
        if not defs or set(defs) != set(netlists) or args.top not in defs:
            raise Failure("each level needs a DEF and a netlist, the top among them")
        sizes, pins = read_lef_sizes(args.lef)
        print(f"data: {'placement (hold buffers and clock tree still to come)' if args.placed else 'final layouts'}")
        for level in defs:
            print(f"     {level}: {defs[level]}, {netlists[level]}")
        for level in defs:
            settings = json.loads(need(Path(args.settings) / f"{level}.json").read_text())
            design = read_def(defs[level])
            result = check_utilization(level, design, settings, sizes, pins, args.placed)
            if result:
                judge(*result)
            if level == args.top:
                judge(*check_channels(design, settings, sizes, args.channel, args.site))
            judge(*check_slvt(level, netlists[level], args.max_slvt))
        judge(*check_clocks(args.clock_report, args.clock_offset, args.placed))
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    if failed:
        print(f"TARGETS FAIL: {', '.join(failed)}")
        return 1
    left = f", {', '.join(unmeasured)} not measured" if unmeasured else ""
    print("TARGETS PASS" + (" on placement data" if args.placed else "") + left)
    return 0


if __name__ == "__main__":
    sys.exit(main())
