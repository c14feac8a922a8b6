#!/usr/bin/env python3
"""Port slacks of the base (330 ps budgets) against the FEC revision (405 ps), by port group.

Reads the per-port tables of scripts/port_timing.tcl: the base's and the revision's at the
slow corner (setup) and at the fast corner (hold), and prints the worst setup slack at SS and
the worst hold slack at FF of each group, with the port that sets it. A missing file, a group
in one table only or an unreadable line fails.
"""
import argparse
import csv
import re
import sys


def worst_by_group(path, column):
    groups = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"no ports in {path}")
    for row in rows:
        if row.get(column) is None:
            raise SystemExit(f"{path}: no column {column}")
        if row[column] == "-":
            continue
        group = re.sub(r"\[.*", "", row["port"])
        value = float(row[column])
        if group not in groups or value < groups[group][0]:
            groups[group] = (value, row["port"])
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for name in ("base-slow", "base-fast", "revision-slow", "revision-fast"):
        parser.add_argument("--" + name, required=True)
    args = parser.parse_args()
    tables = {
        ("setup", "base"): worst_by_group(args.base_slow, "setup_ps"),
        ("setup", "revision"): worst_by_group(args.revision_slow, "setup_ps"),
        ("hold", "base"): worst_by_group(args.base_fast, "hold_ps"),
        ("hold", "revision"): worst_by_group(args.revision_fast, "hold_ps"),
    }
    groups = sorted(set().union(*(set(table) for table in tables.values())))
    failed = False
    print("worst port slack by group (ps): setup at SS, hold at FF; base at 330 ps budgets, FEC revision at 405 ps")
    print(f"{'group':14} {'setup base':>11} {'setup FEC':>10} {'change':>8}   {'hold base':>10} {'hold FEC':>9} {'change':>8}")
    for group in groups:
        cells = []
        for check in ("setup", "hold"):
            values = [tables[(check, side)].get(group) for side in ("base", "revision")]
            if None in values:
                print(f"{group}: no {check} figure in the {'base' if values[0] is None else 'revision'}")
                failed = True
                values = [value or (float("nan"), "-") for value in values]
            cells.append((values[0][0], values[1][0], values[1][0] - values[0][0]))
        (sb, sr, sd), (hb, hr, hd) = cells
        print(f"{group:14} {sb:11.2f} {sr:10.2f} {sd:+8.2f}   {hb:10.2f} {hr:9.2f} {hd:+8.2f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
