#!/usr/bin/env python3
"""Fail on negative slack in a level's final layout report unless signoff/pending lists it."""
import argparse
import hashlib
import os
import re
import sys


def read_slacks(report_path):
    """Worst setup and hold slack of each session: {label: {"max": ps, "min": ps}}.

    The final layout report holds one session; the timing stage's report holds one block
    for each mode and corner, each headed 'mode MODE corner CORNER'.
    """
    sessions = {}
    label = "final"
    with open(report_path) as handle:
        for line in handle:
            line = line.strip()
            header = re.match(r"mode (\S+) corner (\S+)$", line)
            if header:
                label = f"{header.group(1)}/{header.group(2)}"
                if label in sessions:
                    raise SystemExit(f"slack check: {label} appears twice in {report_path}")
                sessions[label] = {}
                continue
            match = re.match(r"worst slack (max|min) (-?[0-9.]+)$", line)
            if match:
                sessions.setdefault(label, {}).setdefault(match.group(1), float(match.group(2)))
    if not sessions:
        raise SystemExit(f"slack check: no 'worst slack' line in {report_path}")
    for label, slacks in sessions.items():
        for kind in ("max", "min"):
            if kind not in slacks:
                raise SystemExit(f"slack check: no 'worst slack {kind}' line for {label} in {report_path}")
    return sessions


def timing_report(report_path):
    """The timing stage's report beside a final layout report (build/LEVEL/timing/timing.rpt)."""
    folder, name = os.path.split(os.path.abspath(report_path))
    if name != "final.rpt" or os.path.basename(folder) != "route":
        return None
    return os.path.join(os.path.dirname(folder), "timing", "timing.rpt")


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


def stale_timing(timing_path, report_path):
    """Why the timing report is not of the layout beside the final report, or None.

    The timing stage's content stamp (inputs.sum beside its report) lists the final DEF that
    it timed with its SHA-256; that must be the DEF in the folder of the final report. A
    layout that was written again with the same content keeps its timing.
    """
    stamp = os.path.join(os.path.dirname(timing_path), "inputs.sum")
    layout = os.path.join(os.path.dirname(os.path.abspath(report_path)), "final.def")
    if not os.path.exists(stamp):
        return f"no content stamp {stamp} beside {timing_path}"
    if not os.path.exists(layout):
        return f"no layout {layout} beside {report_path}"
    recorded = None
    with open(stamp) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and os.path.basename(fields[1]) == "final.def":
                recorded = fields[0]
    if recorded is None:
        return f"{stamp} lists no final.def"
    digest = hashlib.sha256()
    with open(layout, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        return f"{timing_path} timed another layout than {layout} (stamp {recorded[:12]}, layout {digest.hexdigest()[:12]})"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--timing", help="timing stage report, read in place of --report where it exists "
                        "(default: timing/timing.rpt beside the route folder of a final.rpt)")
    args = parser.parse_args()

    # Sign-off timing, where the stage has run, stands in for the layout's own report.
    report = args.report
    timing = args.timing or timing_report(args.report)
    if timing and os.path.exists(timing):
        stale = stale_timing(timing, args.report)
        if stale:
            print(f"FAIL {args.level}: {stale}")
            return 1
        report = timing
    print(f"slack of {args.level} from {report}")

    sessions = read_slacks(report)
    key = listed(pending_rows(args.pending), args.level)
    failed = False
    for label, slacks in sessions.items():
        where = "" if label == "final" else f" {label}"
        for kind, name in (("max", "setup"), ("min", "hold")):
            value = slacks[kind]
            if value >= 0:
                print(f"pass {args.level} {name}{where}: worst slack {value:+.2f} ps")
            elif key:
                print(f"open {args.level} {name}{where}: worst slack {value:+.2f} ps, listed as {key}")
            else:
                print(f"FAIL {args.level} {name}{where}: worst slack {value:+.2f} ps, not listed in {args.pending}")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
