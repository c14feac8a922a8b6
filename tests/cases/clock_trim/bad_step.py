"""Writes a bad input for the post-route clock trim's own check (flow/clock_trim.tcl).

The copy of a level's settings that this prints assumes 1 ps of delay for each delay
cell, against some 22 ps that a BUFx2 gives at SS. The trim then sizes its edits by
that step, puts in more cells than the hops after and before each group can give up,
and must fail when it measures the groups again after routing. The file is generated
on each run and not kept.
"""
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bad_step.py SETTINGS.json")
    with open(sys.argv[1]) as handle:
        settings = json.load(handle)
    settings["clock_trim"]["delay_step"] = 1.0
    json.dump(settings, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
