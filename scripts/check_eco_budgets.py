#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def ports_of(netlist, top):
    """Port names, bit by bit, with their directions, from the netlist's module header."""
    ports = {}
    inside = False
    with open(netlist) as text:
        for line in text:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", line)
            if match:
                direction, _, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|assign|[\w$]+\s+[\w\\$]+\s*\()", line):
                break
    if not ports:
        sys.exit(f"check_eco_budgets: no ports of {top} in {netlist}")
    return ports


def pattern_matches(pattern, name):
    # SDC patterns take * and ? only; brackets stand for themselves.
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def delays(sdc, ports):
    """{(port, kind, max|min): value} as the SDC leaves them, later lines replacing earlier ones."""
    found = {}
    variables = {}
    for raw in open(sdc):
        line = raw.split("#", 1)[0].strip()
        match = re.match(r"set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]$", line)
        if match:
            variables[match.group(1)] = match.group(2).strip("{}").split()
            continue
        match = re.match(r"set_(input|output)_delay\s+(.*)$", line)
        if not match:
            continue
        kind, rest = match.groups()
        side = re.search(r"-(max|min)\s+([-0-9.]+)", rest)
        target = re.search(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]\s*$", rest)
        variable = re.search(r"\$(\w+)\s*$", rest)
        if side is None or (target is None and variable is None):
            sys.exit(f"check_eco_budgets: cannot read: {raw.strip()}")
        if target is not None:
            patterns = target.group(1).strip("{}").split()
        elif variable.group(1) in variables:
            patterns = variables[variable.group(1)]
        else:
            sys.exit(f"check_eco_budgets: ${variable.group(1)} is not a port list: {raw.strip()}")
        sides = ("max", "min") if "-max" not in rest and "-min" not in rest else (side.group(1),)
        for pattern in patterns:
            hits = [name for name in ports if pattern_matches(pattern, name)]
            if not hits:
                sys.exit(f"check_eco_budgets: {pattern} matches no port: {raw.strip()}")
            for name in hits:
                for which in sides:
                    found[(name, kind, which)] = float(side.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the revision's SDC")
    parser.add_argument("--base", required=True, help="the base's SDC")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="detector")
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--max", type=float, required=True)
    parser.add_argument("--min", type=float, required=True)
    args = parser.parse_args()

    ports = ports_of(args.netlist, args.top)
    revised = delays(args.sdc, ports)
    base = delays(args.base, ports)
    # The locked port entries ask only for a maximum of at least 330 ps, so they would pass an
    # SDC that was never patched. Every named port must have exactly the revision's delays, and
    # every other port the base's.
    named = {name for name in ports if any(pattern_matches(pattern, name) for pattern in args.ports)}
    problems = []
    for name in sorted(named):
        kind = "input" if ports[name] == "input" else "output"
        for which, wanted in (("max", args.max), ("min", args.min)):
            value = revised.get((name, kind, which))
            if value != wanted:
                problems.append(f"{name}: {kind} delay -{which} {value}, not {wanted:g}")
    for key in sorted(set(revised) | set(base)):
        if key[0] not in named and revised.get(key) != base.get(key):
            problems.append(f"{key[0]}: {key[1]} delay -{key[2]} {revised.get(key)}, base {base.get(key)}")

    print(f"check_eco_budgets: {len(named)} ports at -max {args.max:g} -min {args.min:g} wanted, "
          f"{len(ports) - len(named)} others as in the base")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"check_eco_budgets: FAIL, {len(problems)} delays wrong")
        return 1
    print("check_eco_budgets: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
