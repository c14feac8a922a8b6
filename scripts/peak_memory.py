"""Runs a command and writes its wall time and the peak memory of its whole process tree.

Every few seconds the resident memory of the command and all of its descendants is summed
from /proc; the largest sum seen is the peak. The machine's own peak (total less available)
is written beside it, since other work may share the machine. The exit code is the
command's. Usage:

    peak_memory.py --out FILE [--every SECONDS] -- COMMAND ...
"""
import argparse
import os
import subprocess
import sys
import time


def children_map():
    """Maps each process id to its children's ids, from /proc."""
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    return children


def tree_rss_kb(root):
    """Sums VmRSS over a process and all of its descendants."""
    children = children_map()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        stack.extend(children.get(pid, []))
        try:
            with open(f"/proc/{pid}/status") as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
                        break
        except OSError:
            continue
    return total


def machine_used_kb():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0])
    return values["MemTotal"] - values["MemAvailable"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--every", type=float, default=5.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("peak_memory.py: no command given")
    start = time.time()
    process = subprocess.Popen(command)
    peak_tree = peak_machine = 0
    while process.poll() is None:
        peak_tree = max(peak_tree, tree_rss_kb(process.pid))
        peak_machine = max(peak_machine, machine_used_kb())
        time.sleep(args.every)
    wall = time.time() - start
    with open(args.out, "w") as handle:
        handle.write(f"command: {' '.join(command)}\n")
        handle.write(f"exit: {process.returncode}\n")
        handle.write(f"wall: {wall:.0f} s ({wall / 3600:.2f} h)\n")
        handle.write(f"peak_tree_rss: {peak_tree / 1048576:.1f} GiB\n")
        handle.write(f"peak_machine_used: {peak_machine / 1048576:.1f} GiB\n")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
