#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flush"))
from verilog_netlist import driver_map, pin_net, read_directions, read_netlist

NAMING_FINDINGS = {"wire", "memory", "module", "file", "box"}
GATE_SWAPS = {"XOR2": "XNOR2", "XNOR2": "XOR2", "AND2": "OR2", "OR2": "AND2"}


def fail(message):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(5)


# REFERENCE
def write_reference(args, folder):
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(folder, "in", "ref.v"),
               "--findings", os.path.join(folder, "findings.txt")]
    for lib in args.lib:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.scan_outputs:
        command += ["--remove-port", port]
    command += args.rtl
    with open(os.path.join(folder, "ref.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"the reference could not be written (exit {status}), see {folder}/ref.log")

    expected = {f"warning the output {port} is left out" for port in args.scan_outputs}
    for line in open(os.path.join(folder, "findings.txt")):
        line = line.strip()
        if not line or line.split()[0] in NAMING_FINDINGS or line in expected:
            continue
        print(f"equiv: reference finding: {line}")
        if line.split()[0] == "stop":
            fail("the reference was refused")


# NETLIST COPY
def strip_netlist(args, source, target):
    """Takes the scan outputs off the netlist, and the cells without pins (taps, fill)."""
    text = open(source).read()
    for port in args.scan_outputs:
        name = re.escape(port)
        text, declared = re.subn(r"^\s*output\s+(\[\d+:\d+\]\s*)?" + name + r"\s*;\s*\n", "", text, flags=re.M)
        if declared != 1:
            fail(f"output {port} is declared {declared} times in {source}")
        text = re.sub(r"^\s*assign\s+" + name + r"(\s*\[\d+\])?\s*=[^;]*;\s*\n", "", text, flags=re.M)
        text = re.sub(r"\(\s*" + name + r"(\s*\[\d+\])?\s*\)", "()", text)
        header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
        if header is None:
            fail(f"module {args.top} not found in {source}")
        ports = [item.strip() for item in header.group(1).split(",")]
        kept = [item for item in ports if item != port]
        if len(kept) != len(ports) - 1:
            fail(f"{port} is not in the port list of {args.top}")
        text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
        if re.search(r"(?<![\w\\.])" + name + r"\b", text):
            fail(f"{port} is still used in the netlist copy")
    text, dropped = re.subn(r"^\s*[\w$]+\s+\\?\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)
    print(f"equiv: {dropped} cells without pins left out of the netlist copy")
    with open(target, "w") as out:
        out.write(text)


def mutate_netlist(path, top, lefs):
    """Swaps the function of the gate nearest to an output or a macro input, so that
    the difference shows within a few cycles."""
    classes = {}
    directions = read_directions(lefs, classes)
    module = next((module for module in read_netlist(path) if module["name"] == top), None)
    if module is None:
        fail(f"module {top} not found in {path}")
    drivers = driver_map(module, directions)

    queue = []
    for name, (direction, width, msb, lsb) in module["ports"].items():
        if direction == "output":
            queue += [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
    for inst in module["instances"]:
        if classes.get(inst["master"]) == "BLOCK":
            for pin, net in sorted(inst["pins"].items()):
                for bit in net if isinstance(net, list) else [net]:
                    if bit is not None:
                        queue.append(bit)

    seen = set(queue)
    victim = None
    while queue and victim is None:
        net = queue.pop(0)
        driver = drivers.get(net)
        if driver is None:
            continue
        if driver[0] == "assign":
            inputs = [driver[1]]
        else:
            inst, pin = driver
            cell = directions.get(inst["master"], {})
            if classes.get(inst["master"]) == "BLOCK":
                continue
            if "CLK" in cell:
                # A flop is crossed at its data input only, as scan is held off.
                if "D" in cell:
                    queue.append(pin_net(inst, "D"))
                continue
            family = re.match(r"([A-Z]+\d*)(x\w+_ASAP7_75t_\w+)$", inst["master"])
            if family and family[1] in GATE_SWAPS and GATE_SWAPS[family[1]] + family[2] in directions:
                victim = (inst, GATE_SWAPS[family[1]] + family[2])
                break
            inputs = [pin_net(inst, name) for name, direction in cell.items() if direction == "INPUT"]
        for bit in inputs:
            if isinstance(bit, str) and bit not in seen:
                seen.add(bit)
                queue.append(bit)
    if victim is None:
        fail("no gate to change for the self-test")

    inst, master = victim
    text = open(path).read()
    name = re.escape(inst["name"])
    pattern = r"^(\s*)" + re.escape(inst["master"]) + r"(\s+\\?" + name + r"\s*\()"
    text, count = re.subn(pattern, r"\g<1>" + master + r"\g<2>", text, count=1, flags=re.M)
    if count != 1:
        fail(f"instance {inst['name']} not found in {path}")
    with open(path, "w") as out:
        out.write(text)
    print(f"equiv: self-test: {inst['name']} changed from {inst['master']} to {master}")


# JOB
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args, folder, hints):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "no_guess: true",
        f"clock: {quoted(args.clock)}",
    ]
    if args.hold:
        lines.append("constants: {" + ", ".join(args.hold).replace("=", ": ") + "}")
    # With several clocks the checker needs its guard against pulses and crossings
    # off, so glitches and crossings are left to timing and sign-off there.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if hints:
        lines.append("hints: ['in/stages']")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--scan-outputs", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()

    for path in [args.netlist] + args.rtl + args.lib:
        if not os.path.isfile(path):
            fail(f"missing input: {path}")

    # The checker refuses paths through symbolic links and inputs in its own
    # folder, so it runs in the resolved folder with its inputs in in/.
    folder = os.path.realpath(args.work)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    os.makedirs(os.path.join(folder, "out"))

    write_reference(args, folder)
    strip_netlist(args, args.netlist, os.path.join(folder, "in", "net.v"))
    if args.self_test:
        mutate_netlist(os.path.join(folder, "in", "net.v"), args.top, args.lef)
    # The synthesis stages guide a proof, but slowed the search for a difference
    # more than twofold, so the self-test goes without them.
    hints = bool(args.stages and os.path.isdir(args.stages)) and not args.self_test
    if hints:
        shutil.copytree(args.stages, os.path.join(folder, "in", "stages"))
    elif not args.self_test:
        print("equiv: no synthesis stages to guide the search")
    write_job(args, folder, hints)

    # PROOF
    start = time.time()
    with open(os.path.join(folder, "eqcheck.out"), "w") as log:
        try:
            status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=folder,
                                     stdout=log, stderr=subprocess.STDOUT, timeout=args.wall + 600)
        except subprocess.TimeoutExpired:
            print(f"equiv: {args.top}: no answer after {args.wall + 600} s", file=sys.stderr)
            sys.exit(2)
    elapsed = time.time() - start
    verdict = "no report"
    claim = ""
    report_path = os.path.join(folder, "out", "report.json")
    if os.path.exists(report_path):
        report = json.load(open(report_path))
        verdict = report.get("verdict", "no verdict")
        claim = report.get("claim") or report.get("why", "")
        if report.get("exit_code") != status:
            verdict += f" (the report says exit {report.get('exit_code')})"
    print(f"equiv: {args.top}: exit {status}, {verdict}, {elapsed:.0f} s")
    if claim:
        print(f"equiv: {claim}")
    if status not in (0, 1):
        for line in open(os.path.join(folder, "eqcheck.out")).read().splitlines()[-5:]:
            print(f"equiv: {line}")

    if args.self_test:
        if status == 1 and verdict.replace("-", " ") == "NOT EQUIVALENT":
            print("equiv: self-test: the changed gate was found, as expected")
            sys.exit(0)
        print("equiv: self-test: the changed gate was not reported as a difference", file=sys.stderr)
        sys.exit(1)
    if status == 0 and verdict == "EQUIVALENT":
        sys.exit(0)
    sys.exit(status if status != 0 else 1)


if __name__ == "__main__":
    main()
