#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys

TOOL_TIMEOUT_S = 600
PROBE_PERIOD = 10000  # library time units (ps)
PROBE_TRANSITION = 20
PROBE_LOAD = 5

PROBE_VERILOG = """module handoff_probe (clock, data_in, data_out);
  input clock;
  input data_in;
  output data_out;
  {cell} block (.{clock}(clock), .{input}(data_in), .{output}(data_out));
endmodule
"""

PROBE_TCL = """read_liberty {{{lib}}}
read_verilog {{{verilog}}}
link_design handoff_probe
create_clock -name probe_clock -period {period} [get_ports clock]
set_input_transition {transition} [all_inputs]
set_load {load} [all_outputs]
puts "probe clock_to_output"
report_edges -from [get_pins block/{clock}] -to [get_pins block/{output}]
puts "probe input_checks"
report_edges -from [get_pins block/{clock}] -to [get_pins block/{input}]
puts "probe end"
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# MANIFEST
def check_manifest(path, required, faults):
    folder = os.path.dirname(os.path.abspath(path))
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"^([0-9a-f]{64})  (.+)$", line)
            if not match:
                faults.append(f"manifest line {number} is not 'SHA-256  file': {line}")
                continue
            listed[os.path.realpath(os.path.join(folder, match.group(2)))] = (match.group(1), match.group(2))
    for full, (expected, name) in sorted(listed.items()):
        if not os.path.isfile(full):
            faults.append(f"manifest names a missing file: {name}")
        elif sha256(full) != expected:
            faults.append(f"manifest sum differs for {name}")
    for name in required:
        if os.path.realpath(name) not in listed:
            faults.append(f"manifest does not list {name}")
    return len(listed)


# PINS
def lef_pins(path, cell):
    pins = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", cell]:
                inside = True
            elif inside and words[:2] == ["END", cell]:
                return pins
            elif inside and len(words) >= 2 and words[0] == "PIN":
                pins.append(words[1])
    raise SystemExit(f"hand-off check: no MACRO {cell} in {path}")


def def_pins(path):
    pins = []
    declared = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if declared is None:
                if len(words) >= 2 and words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                return declared, pins
            if len(words) >= 2 and words[0] == "-":
                pins.append(words[1])
    raise SystemExit(f"hand-off check: no complete PINS section in {path}")


def check_pins(lef_path, def_path, cell, faults):
    in_lef = lef_pins(lef_path, cell)
    declared, in_def = def_pins(def_path)
    if declared != len(in_def):
        faults.append(f"DEF declares {declared} pins and lists {len(in_def)}")
    if len(in_lef) != len(set(in_lef)):
        faults.append("LEF repeats a pin")
    missing = sorted(set(in_def) - set(in_lef))
    extra = sorted(set(in_lef) - set(in_def))
    if missing:
        faults.append(f"{len(missing)} DEF pins missing from the LEF, first {', '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} LEF pins not in the DEF, first {', '.join(extra[:5])}")
    return in_lef, in_def


# TIMING VIEWS
def library_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                return match.group(1)
    return None


def minimum_period(path, clock):
    pin = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(clock) + r'"?\s*\)')
    inside = False
    period_check = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = bool(pin.match(line))
                continue
            if re.match(r"^\s*(pin|bus)\s*\(", line):
                return None
            if "minimum_period" in line:
                period_check = True
            match = re.search(r'values\s*\(\s*"(-?[0-9.]+)"\s*\)', line)
            if period_check and match:
                return float(match.group(1))
    return None


def parse_edges(text):
    sections = {}
    section = None
    role = None
    for line in text.splitlines():
        if line.startswith("probe "):
            section = line.split()[1]
            sections.setdefault(section, {})
            continue
        if section is None:
            continue
        header = re.match(r"^\S+ -> \S+ (.+)$", line)
        if header:
            role = header.group(1).strip()
            continue
        value = re.match(r"^\s+[\^v] -> [\^v] (-?[0-9.]+):(-?[0-9.]+)\s*$", line)
        if value and role:
            sections[section].setdefault(role, []).extend(float(number) for number in value.groups())
    return sections


def read_back(tool, lib, cell, probe, work, corner, faults):
    clock, output, data_input = probe
    verilog = os.path.join(work, "probe.v")
    with open(verilog, "w") as handle:
        handle.write(PROBE_VERILOG.format(cell=cell, clock=clock, input=data_input, output=output))
    script = os.path.join(work, f"probe_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(PROBE_TCL.format(lib=os.path.abspath(lib), verilog=os.path.abspath(verilog), period=PROBE_PERIOD,
                                      transition=PROBE_TRANSITION, load=PROBE_LOAD,
                                      clock=clock, input=data_input, output=output))
    log = os.path.join(work, f"probe_{corner}.log")
    try:
        result = subprocess.run(tool + [script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TOOL_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        faults.append(f"{corner}: reading {lib} back failed: {error}")
        return None
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", result.stdout, re.M) or "probe end" not in result.stdout:
        faults.append(f"{corner}: the layout tool did not read {lib} and time the probe (exit {result.returncode}, {log})")
        return None
    sections = parse_edges(result.stdout)
    clock_to_output = [value for role, values in sections.get("clock_to_output", {}).items()
                       if "clk to q" in role.lower() for value in values]
    setup = sections.get("input_checks", {}).get("setup", [])
    if not clock_to_output:
        faults.append(f"{corner}: no clock-to-output arc {clock} -> {output} in {lib}")
    if not setup:
        faults.append(f"{corner}: no setup arc {clock} -> {data_input} in {lib}")
    if not clock_to_output or not setup:
        return None
    period = minimum_period(lib, clock)
    if period is None:
        faults.append(f"{corner}: no minimum period on {clock} in {lib}")
        return None
    return {"clock_to_output": max(clock_to_output), "setup": max(setup), "period": period}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--probe", nargs=3, required=True, metavar=("CLOCK", "OUTPUT", "INPUT"))
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pnr", required=True, help="layout tool command that runs a Tcl script and exits")
    args = parser.parse_args()

    libs = dict(entry.split("=", 1) for entry in args.lib)
    if not {"slow", "fast"} <= set(libs) <= {"slow", "typical", "fast"}:
        raise SystemExit("hand-off check: --lib takes slow, fast and optionally typical")
    os.makedirs(args.work, exist_ok=True)
    faults = []

    print(f"hand-off check of {args.cell}")
    count = check_manifest(args.manifest, [args.lef] + list(libs.values()), faults)
    print(f"manifest: {count} files")

    in_lef, in_def = check_pins(args.lef, args.def_path, args.cell, faults)
    print(f"pins: {len(in_lef)} in the LEF, {len(in_def)} in the DEF")
    for name in args.probe:
        if name not in in_lef:
            faults.append(f"probe pin {name} is not a pin of the LEF")

    clock, output, data_input = args.probe
    print(f"\n{'corner':8} {'library':18} {clock + ' -> ' + output + ' (ps)':>24} {'setup ' + data_input + ' (ps)':>22}"
          f" {'period ' + clock + ' (ps)':>18}")
    arcs = {}
    tool = shlex.split(args.pnr)
    for corner, lib in libs.items():
        name = library_name(lib)
        if name != f"{args.cell}_{corner}":
            faults.append(f"{corner}: {lib} holds library {name}, not {args.cell}_{corner}")
        arcs[corner] = read_back(tool, lib, args.cell, args.probe, args.work, corner, faults)
        if arcs[corner]:
            print(f"{corner:8} {str(name):18} {arcs[corner]['clock_to_output']:24.2f} {arcs[corner]['setup']:22.2f}"
                  f" {arcs[corner]['period']:18.2f}")
    print(f"(arcs read back by the layout tool, late values at an input transition of {PROBE_TRANSITION} ps and "
          f"a load of {PROBE_LOAD} fF; minimum period from the Liberty text)")

    # Clock-to-output and the minimum period must fall from slow to fast, typical between
    # them. With several corners in one session the fast view kept the slow minimum period.
    # Setup is counted from the clock pin, so the inner clock latency, which shrinks too,
    # comes off it and it need not fall.
    order = [corner for corner in ("slow", "typical", "fast") if corner in arcs]
    if all(arcs[corner] for corner in order):
        for key, label in (("clock_to_output", f"{clock} -> {output}"), ("period", f"minimum period of {clock}")):
            values = [arcs[corner][key] for corner in order]
            if not all(earlier > later for earlier, later in zip(values, values[1:])):
                faults.append(f"{label} does not fall from {' to '.join(order)}: "
                              + ", ".join(f"{value:.2f}" for value in values))

    if faults:
        print()
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"hand-off check of {args.cell}: {len(faults)} faults")
        sys.exit(1)
    print(f"hand-off check of {args.cell}: pass")


if __name__ == "__main__":
    main()
