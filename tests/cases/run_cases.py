#!/usr/bin/env python3
import argparse
import filecmp
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECKER = os.path.join(HERE, "..", "..", "scripts", "check_floorplan.py")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.cases, "expected.json")) as handle:
        expected = json.load(handle)
    passed = 0
    failed = 0
    for name, check in expected.items():
        def_file = os.path.join(args.cases, f"{name}.def")
        kept = os.path.join(HERE, f"{name}.def")
        if not os.path.exists(kept) or not filecmp.cmp(def_file, kept, shallow=False):
            print(f"FAIL {name}: tests/cases/{name}.def differs from its generator's output")
            failed += 1
            continue
        result = subprocess.run(
            [sys.executable, CHECKER, "--def", def_file, "--settings", os.path.join(args.cases, "settings.json"),
             "--lef", *args.lef],
            capture_output=True, text=True)
        failures = [line.split(":")[0][5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        if check is None:
            good = result.returncode == 0 and not failures
        else:
            good = result.returncode == 1 and failures == [check]
        if good:
            print(f"pass {name}: {'accepted' if check is None else 'rejected by ' + check}")
            passed += 1
        else:
            print(f"FAIL {name}: exit {result.returncode}, failed checks {failures}, expected {check or 'none'}")
            print(result.stdout + result.stderr)
            failed += 1
    print(f"check cases: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
