#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = [
    ("macros", re.compile(r"^(fakeram|fakeregfile|feeder|engine)")),
    ("scan flops", re.compile(r"^SDF")),
    ("flops", re.compile(r"^(DFF|DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("ties", re.compile(r"^TIE")),
    ("buffers and inverters", re.compile(r"^(BUF|INV|HB)")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--max-slvt", type=float, default=100.0, help="largest SLVT share of instances, in percent")
    args = parser.parse_args()
    path = args.report

    rows = []
    with open(path) as report:
        for line in report:
            match = re.match(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if match and match.group(3) != "cells":
                rows.append((int(match.group(1)), float(match.group(2)), match.group(3)))
    if not rows:
        sys.exit(f"{path}: no cell rows")

    kinds = {name: [0, 0.0] for name, _ in KINDS}
    kinds["logic"] = [0, 0.0]
    flavors = {"L": 0, "R": 0, "SL": 0}
    for count, area, cell in rows:
        kind = next((name for name, pattern in KINDS if pattern.match(cell)), "logic")
        kinds[kind][0] += count
        kinds[kind][1] += area
        flavor = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if flavor:
            flavors[flavor.group(1)] += count

    total = sum(count for count, _, _ in rows)
    area = sum(area for _, area, _ in rows)
    standard = sum(flavors.values())
    print(f"{'kind':24} {'cells':>8} {'area um2':>10}")
    for name, (count, kind_area) in kinds.items():
        print(f"{name:24} {count:8d} {kind_area:10.1f}")
    print(f"{'total':24} {total:8d} {area:10.1f}")
    for flavor, count in flavors.items():
        share = 100.0 * count / standard if standard else 0.0
        print(f"{flavor + 'VT':24} {count:8d} {share:9.1f}%")
    slvt = 100.0 * flavors["SL"] / standard if standard else 0.0
    if slvt > args.max_slvt:
        print(f"SLVT share {slvt:.1f}% is over {args.max_slvt:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
