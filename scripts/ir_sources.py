#!/usr/bin/env python3

import argparse
import difflib
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_DEF = "build/detector/route/final.def"
STRAP_LAYER = "M7"
PIN_LAYER = "M6"
STRAP_VIA = "via6_7"  # prefix of the grid's M6-M7 vias
SUPPLY_USES = ("POWER", "GROUND")


class DefError(Exception):
    pass


def project_path(path):
    full = os.path.abspath(path)
    relative = os.path.relpath(full, ROOT)
    return full if relative.startswith("..") else relative


def statements(lines):
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise DefError("section ends inside a statement")


def wire_rectangle(start, end, width):
    # Special wires end flush with their points, so only the side faces grow by half the width.
    half = width // 2
    if start[0] == end[0]:
        return (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    if start[1] == end[1]:
        return (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    raise DefError(f"diagonal special wire from {start} to {end}")


def read_point(tokens, index, previous):
    if tokens[index] != "(":
        raise DefError(f"expected '(' at '{' '.join(tokens[index:index + 6])}'")
    close = tokens.index(")", index)
    fields = tokens[index + 1:close]
    if len(fields) not in (2, 3):
        raise DefError(f"bad point '{' '.join(tokens[index:close + 1])}'")
    point = []
    for axis, field in enumerate(fields[:2]):
        if field == "*":
            if previous is None:
                raise DefError("'*' in the first point of a wire")
            point.append(previous[axis])
        else:
            point.append(int(field))
    return tuple(point), close + 1


def special_net(tokens, layers):
    name = tokens[1]
    use = None
    shapes = {layer: [] for layer in layers}
    vias = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1

    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            raise DefError(f"net {name}: unexpected '{token}'")
        keyword = tokens[index + 1]
        index += 2

        if keyword == "USE":
            use = tokens[index]
            index += 1
        elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            if keyword == "SHIELD":
                index += 1
            index = routed_wires(tokens, index, name, layers, shapes, vias)
        elif keyword == "RECT":
            layer = tokens[index]
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            low, index = read_point(tokens, index, None)
            high, index = read_point(tokens, index, low)
            if layer in shapes:
                shapes[layer].append((min(low[0], high[0]), min(low[1], high[1]),
                                      max(low[0], high[0]), max(low[1], high[1])))
        elif keyword == "POLYGON":
            if tokens[index] in shapes:
                raise DefError(f"net {name}: polygon on {tokens[index]} is not handled")
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return name, use, shapes, vias


def routed_wires(tokens, index, name, layers, shapes, vias):
    while True:
        layer = tokens[index]
        width = int(tokens[index + 1])
        index += 2
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3

        previous = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                point, index = read_point(tokens, index, previous)
                if previous is not None and layer in shapes and width > 0:
                    shapes[layer].append(wire_rectangle(previous, point, width))
                previous = point
            elif token == "MASK":
                index += 2
            elif token == "DO":
                raise DefError(f"net {name}: via arrays are not handled")
            else:
                if previous is None:
                    raise DefError(f"net {name}: via '{token}' without a point")
                vias.append((token, previous[0], previous[1]))
                index += 1

        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def read_def(path, layers, model=None):
    design = {"path": path, "units": None, "die": None, "name": None,
              "instances": [], "nets": {}}
    section = None
    pending = None
    special_lines = []

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]

            # header
            if section is None:
                if head == "DESIGN":
                    design["name"] = words[1]
                elif head == "UNITS":
                    design["units"] = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise DefError(f"{path}: only a rectangular die is handled")
                    design["die"] = tuple(numbers)
                elif head in ("COMPONENTS", "SPECIALNETS"):
                    section = head
                continue

            if head == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    break
                section = None
                continue

            # supply wiring, and the placements of the partition
            if section == "SPECIALNETS":
                special_lines.append(line)
            elif model is not None:
                if head == "-":
                    pending = [] if len(words) > 2 and words[2] == model else None
                if pending is not None:
                    pending.extend(words)
                    if pending[-1] == ";":
                        design["instances"].append(placement(path, pending))
                        pending = None

    if design["units"] is None or design["die"] is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    for tokens in statements(special_lines):
        name, use, shapes, vias = special_net(tokens, layers)
        design["nets"][name] = {"use": use, "shapes": shapes, "vias": vias}
    if not design["nets"]:
        raise DefError(f"{path}: no special nets")
    return design


def placement(path, tokens):
    name = tokens[1].replace("\\", "")
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            orientation = tokens[index + 5]
            if orientation != "N":
                raise DefError(f"{path}: {name} is placed {orientation}; only N (R0) is handled")
            return name, x, y
    raise DefError(f"{path}: {name} is not placed")


def overlap(first, second):
    low_x = max(first[0], second[0])
    low_y = max(first[1], second[1])
    high_x = min(first[2], second[2])
    high_y = min(first[3], second[3])
    if low_x >= high_x or low_y >= high_y:
        return None
    return (low_x, low_y, high_x, high_y)


def crossings(top, partition, offset):
    # Points are kept doubled, so that the centre of an overlap stays an integer.
    die = partition["die"]
    found = {}
    for net_name, net in sorted(partition["nets"].items()):
        if net["use"] not in SUPPLY_USES:
            continue
        if net_name not in top["nets"]:
            raise DefError(f"{top['path']} has no special net {net_name}")
        # top straps over the outline
        straps = []
        for rectangle in top["nets"][net_name]["shapes"][STRAP_LAYER]:
            moved = (rectangle[0] - offset[0], rectangle[1] - offset[1],
                     rectangle[2] - offset[0], rectangle[3] - offset[1])
            inside = overlap(moved, die)
            if inside is not None:
                straps.append(inside)

        # strap crossings
        points = set()
        for strap in straps:
            for pin in net["shapes"][PIN_LAYER]:
                shared = overlap(strap, pin)
                if shared is not None:
                    points.add((shared[0] + shared[2], shared[1] + shared[3]))
        found[net_name] = sorted(points, key=lambda point: (point[1], point[0]))
    return found


def via_count(top, net_name, offset, points):
    spots = {(x + 2 * offset[0], y + 2 * offset[1]) for x, y in points}
    hits = 0
    for name, x, y in top["nets"][net_name]["vias"]:
        if name.startswith(STRAP_VIA) and (2 * x, 2 * y) in spots:
            hits += 1
    return hits


def microns(doubled, units):
    text = f"{doubled / (2 * units):.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def fragment(top_path, partition_path, partition, chosen, count, found):
    units = partition["units"]
    if count > 1:
        which = f"for {chosen}, the sparsest feed of the {count} instances"
    else:
        which = f"for {chosen}"
    lines = [f"# Generated by scripts/ir_sources.py from {top_path} and {partition_path}, {which}.",
             f"# {STRAP_LAYER} straps of the top crossing the {PIN_LAYER} supply straps, "
             f"in {partition['name']} coordinates (um).",
             "[power]"]
    for net_name, points in found.items():
        lines.append(f"sources.{net_name} = [")
        for x, y in points:
            lines.append(f'  ["{PIN_LAYER}", {microns(x, units)}, {microns(y, units)}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Feed points of a partition's IR run at the top's M7 crossings, as a TOML fragment.")
    parser.add_argument("partition", metavar="PARTITION_DEF", help="routed partition DEF (build/engine/route/final.def)")
    parser.add_argument("--top", default=TOP_DEF, metavar="DEF", help=f"routed top DEF (default {TOP_DEF})")
    target = parser.add_mutually_exclusive_group()
    target.add_argument("-o", "--output", metavar="FILE", help="write the fragment here instead of standard output")
    target.add_argument("--check", metavar="FILE", help="regenerate and exit 1 if FILE differs")
    arguments = parser.parse_args()

    layers = (STRAP_LAYER, PIN_LAYER)
    try:
        partition = read_def(arguments.partition, layers)
        top = read_def(arguments.top, layers, model=partition["name"])
        if top["units"] != partition["units"]:
            raise DefError("the top and the partition use different DEF units")
        if partition["die"][:2] != (0, 0):
            raise DefError(f"{arguments.partition}: the die does not start at the origin")
        if not top["instances"]:
            raise DefError(f"{arguments.top} places no instance of {partition['name']}")

        # crossings per instance
        per_instance = []
        for name, x, y in sorted(top["instances"]):
            found = crossings(top, partition, (x, y))
            vias = {net: via_count(top, net, (x, y), points) for net, points in found.items()}
            per_instance.append((name, found, vias))
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"ir_sources: {error}", file=sys.stderr)
        return 2

    for name, found, vias in per_instance:
        counts = ", ".join(f"{net} {len(points)} ({vias[net]} with a via)"
                           for net, points in found.items())
        print(f"{name}: {counts}", file=sys.stderr)
        for net, points in found.items():
            if vias[net] != len(points):
                print(f"ir_sources: warning: {name} {net} has {len(points) - vias[net]} "
                      f"crossings without a top {PIN_LAYER}-{STRAP_LAYER} via", file=sys.stderr)

    # sparsest instance
    def sparseness(entry):
        counts = [len(points) for points in entry[1].values()]
        return (min(counts), sum(counts), entry[0])

    chosen, found, _ = min(per_instance, key=sparseness)
    empty = [net for net, points in found.items() if not points]
    if empty:
        print(f"ir_sources: {chosen} has no crossing on {', '.join(empty)}", file=sys.stderr)
        return 2
    print(f"sparsest: {chosen}", file=sys.stderr)

    text = fragment(project_path(arguments.top), project_path(arguments.partition),
                    partition, chosen, len(per_instance), found)

    # write or compare
    if arguments.check:
        try:
            with open(arguments.check) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"ir_sources: {error}", file=sys.stderr)
            return 2
        if committed != text:
            diff = difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                        arguments.check, "regenerated", n=1)
            sys.stdout.writelines(list(diff)[:40])
            print(f"ir_sources: {arguments.check} is stale", file=sys.stderr)
            return 1
        print(f"ir_sources: {arguments.check} is up to date", file=sys.stderr)
    elif arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
