#!/usr/bin/env python3
"""Fail on negative slack in a level's final layout report unless signoff/pending lists it."""
import argparse
import re
import sys


def read_slacks(report_path):
    slacks = {}
    with open(report_path) as handle:
        for line in handle:
            match = re.match(r"worst slack (max|min) (-?[0-9.]+)$", line.strip())
            if match:
                slacks.setdefault(match.group(1), float(match.group(2)))
    for kind in ("max", "min"):
        if kind not in slacks:
            raise SystemExit(f"slack check: no 'worst slack {kind}' line in {report_path}")
    return slacks


def pending_rows(pending_path):
    rows = []
    with open(pending_path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                rows.append(line.split()[0])
    return rows


def listed(rows, level):
    for key in rows:
        name, _, check = key.partition(":")
        if name in (level, "*") and (check == "slack" or check.startswith("slack:")):
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    slacks = read_slacks(args.report)
    key = listed(pending_rows(args.pending), args.level)
    failed = False
    for kind, name in (("max", "setup"), ("min", "hold")):
        value = slacks[kind]
        if value >= 0:
            print(f"pass {args.level} {name}: worst slack {value:+.2f} ps")
        elif key:
            print(f"open {args.level} {name}: worst slack {value:+.2f} ps, listed as {key}")
        else:
            print(f"FAIL {args.level} {name}: worst slack {value:+.2f} ps, not listed in {args.pending}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
