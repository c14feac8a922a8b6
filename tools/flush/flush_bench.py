#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.dont_write_bytecode = True
from verilog_netlist import driver_map, pin_net, read_directions, read_netlist


def fail(message):
    print(f"flush: {message}", file=sys.stderr)
    sys.exit(1)


# SCAN REPORT
def read_scan_report(path):
    chains = []
    for line in open(path):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+flops\s*", line)
        if not match:
            fail(f"{path}: line not understood: {line.rstrip()}")
        chains.append({"in": match[1], "out": match[2], "clock": match[3], "length": int(match[4])})
    if not chains:
        fail(f"{path}: no chain listed")
    return chains


# CHAIN TRACE
def trace_back(drivers, out_port, in_ports, scan_prefix, blocks):
    """Follows a scan output back to an input port through scan flops, buffers,
    inverters and the chains of partitions."""
    trace = {"stages": [], "block_stages": 0, "blocks": [], "inversions": 0, "start": None, "problem": None}
    net = out_port
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in in_ports:
            trace["start"] = net
            return trace
        driver = drivers.get(net)
        if driver is None:
            trace["problem"] = f"net {net} has no driver"
            return trace
        if driver[0] == "assign":
            net = driver[1]
            continue
        inst, pin = driver
        master = inst["master"]
        if master.startswith(scan_prefix) and pin == "QN":
            trace["stages"].append(inst["name"])
            trace["inversions"] += 1
            net = pin_net(inst, "SI")
        elif re.match(r"(BUF|HB)", master) and pin == "Y":
            net = pin_net(inst, "A")
        elif master.startswith("INV") and pin == "Y":
            trace["inversions"] += 1
            net = pin_net(inst, "A")
        elif master in blocks and pin in blocks[master]:
            chain = blocks[master][pin]
            trace["block_stages"] += chain["length"]
            trace["inversions"] += chain["inverting"]
            trace["blocks"].append(f"{inst['name']}:{chain['out']}")
            net = pin_net(inst, chain["in"])
        else:
            trace["problem"] = f"{inst['name']} ({master}/{pin}) is on the scan path"
            return trace
        if net is None:
            trace["problem"] = f"{inst['name']} has an open scan input"
            return trace
    trace["problem"] = f"the path loops at {net}"
    return trace


def trace_chains(module, chains, directions, scan_prefix, blocks, scan_ports):
    drivers = driver_map(module, directions)
    in_port, out_port = scan_ports
    problems = []

    # Scan outputs that the report does not list must lead through a partition.
    listed_outs = {chain["out"] for chain in chains}
    direction, width, msb, lsb = module["ports"].get(out_port, (None, 0, None, None))
    for bit in range(width):
        name = f"{out_port}[{bit}]" if msb is not None else out_port
        if name not in listed_outs:
            chains.append({"in": f"{in_port}[{bit}]" if msb is not None else in_port,
                           "out": name, "clock": None, "length": None})

    in_ports = set()
    for name, (direction, width, msb, lsb) in module["ports"].items():
        if direction == "input":
            in_ports.add(name)
            if msb is not None:
                in_ports.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))

    for chain in chains:
        trace = trace_back(drivers, chain["out"], in_ports, scan_prefix, blocks)
        chain["stages"] = trace["stages"]
        chain["blocks"] = trace["blocks"]
        chain["traced"] = len(trace["stages"]) + trace["block_stages"]
        if chain["length"] is None:
            if not trace["blocks"]:
                problems.append(f"{chain['out']}: not listed and no partition chain found ({trace['problem'] or 'no stages'})")
                chain["length"] = 0
                continue
            chain["length"] = trace["block_stages"] + len(trace["stages"])
        if trace["problem"]:
            problems.append(f"{chain['out']}: {trace['problem']}, {chain['traced']} stages traced")
        elif trace["start"] != chain["in"]:
            problems.append(f"{chain['out']}: the path starts at {trace['start']}, not at {chain['in']}")
        elif chain["traced"] != chain["length"]:
            problems.append(f"{chain['out']}: {chain['traced']} stages traced from {chain['in']}, the report lists {chain['length']}")
        if trace["problem"] is None and trace["start"] == chain["in"]:
            chain["inverting"] = trace["inversions"] % 2
        else:
            # Each scan flop inverts from SI to QN, so an untraced chain is expected to
            # invert once per listed stage; the simulation then shows the break.
            chain["inverting"] = chain["length"] % 2

    scan_flops = sum(1 for inst in module["instances"] if inst["master"].startswith(scan_prefix))
    own = sum(len(chain["stages"]) for chain in chains)
    if scan_flops != own:
        problems.append(f"{scan_flops} scan flops in {module['name']}, {own} of them on its chains")
    chains[:] = [chain for chain in chains if chain["length"] > 0]
    return problems


# TESTBENCH
def bit_range(name, ports):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match and match[1] in ports:
        return match[1], int(match[2])
    return name, None


def write_bench(module, chains, path, bench_top, clocks, high):
    ports = module["ports"]
    for clock in clocks:
        if ports.get(clock, ("",))[0] != "input":
            fail(f"clock {clock} is no input of {module['name']}")

    lines = []
    lines.append("`timescale 1ns/1ps")
    lines.append(f"module {bench_top};")
    lines.append("")
    lines.append("  localparam int CHAINS = %d;" % len(chains))
    lines.append("  localparam int LONGEST = %d;" % max(chain["length"] for chain in chains))
    lines.append("")
    lines.append("  logic shift_clk = 1'b0;")
    lines.append("  always #1 shift_clk = ~shift_clk;")
    lines.append("")

    # DUT PORTS
    connections = []
    for name, (direction, width, msb, lsb) in ports.items():
        if direction == "input":
            lines.append(f"  logic [{width - 1}:0] in_{name};")
        else:
            lines.append(f"  wire [{width - 1}:0] out_{name};")
        connections.append(f"    .{name} ({'in_' if direction == 'input' else 'out_'}{name})")
    lines.append("")
    lines.append(f"  {module['name']} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    lines.append("  // FIXED INPUTS")
    lines.append("  initial begin")
    for name, (direction, width, msb, lsb) in ports.items():
        if direction != "input" or name in clocks:
            continue
        value = "'1" if name in high else "'0"
        lines.append(f"    in_{name} = {value};")
    lines.append("  end")
    for clock in clocks:
        lines.append(f"  assign in_{clock} = shift_clk;")
    lines.append("")

    lines.append("  // CHAINS")
    lines.append("  int length [CHAINS];")
    lines.append("  bit inverting [CHAINS];")
    lines.append("  string label [CHAINS];")
    lines.append("  initial begin")
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    inverting[{index}] = 1'b{chain['inverting']};")
        lines.append(f"    label[{index}] = \"{chain['in']} -> {chain['out']}\";")
    lines.append("  end")
    lines.append("")

    scan_in = []
    scan_out = []
    for chain in chains:
        for key, store in (("in", scan_in), ("out", scan_out)):
            base, bit = bit_range(chain[key], ports)
            direction, width, msb, lsb = ports.get(base, (None, 0, None, None))
            expected = "input" if key == "in" else "output"
            if direction != expected:
                fail(f"{chain[key]} is no {expected} of {module['name']}")
            prefix = "in_" if key == "in" else "out_"
            offset = 0 if bit is None else bit - min(msb, lsb)
            store.append(f"{prefix}{base}[{offset}]")

    lines.append("  // The pattern 0011 repeated fills each chain, its complement pushes it out.")
    lines.append("  function automatic bit pattern(int chain, int position);")
    lines.append("    bit value = position[1];")
    lines.append("    return (position < length[chain] + 4) ? value : !value;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic logic observed(int chain);")
    lines.append("    case (chain)")
    for index, net in enumerate(scan_out):
        lines.append(f"      {index}: return {net};")
    lines.append("      default: return 1'bx;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  task automatic drive(int position);")
    for index, net in enumerate(scan_in):
        lines.append(f"    {net} = pattern({index}, position);")
    lines.append("  endtask")
    lines.append("")

    lines.append("  // SHIFT AND COMPARE")
    lines.append("  int errors [CHAINS];")
    lines.append("  int checked [CHAINS];")
    lines.append("  initial begin")
    lines.append("    int edges;")
    lines.append("    int failed;")
    lines.append("    edges = 3 * LONGEST + 8;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      errors[chain] = 0;")
    lines.append("      checked[chain] = 0;")
    lines.append("    end")
    lines.append("    drive(0);")
    lines.append("    for (int edge_count = 0; edge_count < edges; edge_count++) begin")
    lines.append("      @(posedge shift_clk);")
    lines.append("      @(negedge shift_clk);")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        int position;")
    lines.append("        logic expected;")
    lines.append("        position = edge_count - length[chain] + 1;")
    lines.append("        if (position < 0 || position >= 2 * length[chain] + 8) begin")
    lines.append("          // Before the first bit arrives the last flop still holds its unknown start.")
    lines.append("          if (position == -1 && !$isunknown(observed(chain))) begin")
    lines.append("            errors[chain]++;")
    lines.append("            $display(\"flush: %s: known value %b one edge before the chain length\", label[chain], observed(chain));")
    lines.append("          end")
    lines.append("          continue;")
    lines.append("        end")
    lines.append("        expected = pattern(chain, position) ^ inverting[chain];")
    lines.append("        checked[chain]++;")
    lines.append("        if (observed(chain) !== expected) begin")
    lines.append("          errors[chain]++;")
    lines.append("          if (errors[chain] <= 5)")
    lines.append("            $display(\"flush: %s: bit %0d came out as %b after edge %0d, expected %b\",")
    lines.append("                     label[chain], position, observed(chain), edge_count + 1, expected);")
    lines.append("        end")
    lines.append("      end")
    lines.append("      drive(edge_count + 1);")
    lines.append("    end")
    lines.append("")
    lines.append("    failed = 0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      $display(\"flush: %s: %0d stages, %s, %0d bits checked, %0d wrong\", label[chain], length[chain],")
    lines.append("               inverting[chain] ? \"inverting\" : \"not inverting\", checked[chain], errors[chain]);")
    lines.append("      if (errors[chain] != 0 || checked[chain] != 2 * length[chain] + 8)")
    lines.append("        failed++;")
    lines.append("    end")
    lines.append("    if (failed != 0)")
    lines.append("      $error(\"flush: %0d of %0d chains failed\", failed, CHAINS);")
    lines.append("    else")
    lines.append("      $display(\"flush: all %0d chains passed\", CHAINS);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# CELL MODELS
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)


def write_cell_models(sources, instances, base_flavor, path):
    flavors = set()
    for inst in instances:
        match = re.search(r"_ASAP7_75t_(\w+)$", inst["master"])
        if match:
            flavors.add(match[1])

    primitives = {}
    modules = {}
    for source in sources:
        text = open(source).read()
        for match in BLOCK.finditer(text):
            if match[1] == "primitive":
                primitives.setdefault(match[2], match[0])
            else:
                modules[match[2]] = match[0]

    # Flop outputs get 10 ps, so that the delta steps of a clock tree cannot race the
    # data in a simulation that is otherwise free of delays.
    for name, body in modules.items():
        if re.match(r"(SDF|DFF)", name):
            body, count = re.subn(r"\bbuf\s*\((QN?),", r"buf #(0.01) (\1,", body)
            if count != 1:
                fail(f"the output of {name} was not found in its model")
            modules[name] = body

    copies = {}
    for flavor in sorted(flavors):
        for name, body in modules.items():
            copy = name.replace(f"_ASAP7_75t_{base_flavor}", f"_ASAP7_75t_{flavor}")
            copies[copy] = body.replace(f"_ASAP7_75t_{base_flavor}", f"_ASAP7_75t_{flavor}")

    # Tap and filler cells have no model and no pins: an empty module stands in.
    with_pins = {inst["master"] for inst in instances if inst["pins"]}
    empty = {inst["master"] for inst in instances} - with_pins - set(copies)

    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for body in copies.values():
            out.write(body + "\n\n")
        for name in sorted(empty):
            out.write(f"module {name};\nendmodule\n\n")


# BROKEN CHAIN
def cut_scan_input(netlist, name, path):
    """Writes a copy of the netlist in which the scan input of one flop is left open."""
    text = open(netlist).read()
    start = re.search(re.escape("\\" + name + " ") + r"\s*\(|\b" + re.escape(name) + r"\s*\(", text)
    if start is None:
        fail(f"instance {name} not found in {netlist}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    opened = re.sub(r"\.SI\s*\((?:[^()]|\([^()]*\))*\)", ".SI()", statement, count=1)
    if opened == statement:
        fail(f"{name} has no scan input to cut")
    with open(path, "w") as out:
        out.write(text[:start.start()] + opened + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "REPORT"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--model-flavor", default="R")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--high", nargs="*", default=["scan_en", "test_mode"])
    parser.add_argument("--scan-ports", nargs=2, default=["scan_in", "scan_out"])
    parser.add_argument("--scan-cell", default="SDFH")
    parser.add_argument("--cut-chain", type=int)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench-top", default="flush_tb")
    args = parser.parse_args()

    # The bench runs on its own copies, so that a layout written meanwhile cannot mix in.
    os.makedirs(args.work, exist_ok=True)
    directions = read_directions(args.lef)
    problems = []
    instances = []
    blocks = {}
    netlists = []
    for name, source, report in args.block:
        copy = os.path.join(args.work, f"{name}.v")
        shutil.copyfile(source, copy)
        netlists.append(copy)
        block = next((module for module in read_netlist(copy) if module["name"] == name), None)
        if block is None:
            fail(f"{source}: module {name} not found")
        block_chains = read_scan_report(report)
        for problem in trace_chains(block, block_chains, directions, args.scan_cell, {}, args.scan_ports):
            problems.append(f"{name}: {problem}")
        blocks[name] = {chain["out"]: chain for chain in block_chains}
        instances += block["instances"]

    netlist = os.path.join(args.work, "netlist.v")
    shutil.copyfile(args.netlist, netlist)
    netlists.append(netlist)

    def read_top():
        top = next((module for module in read_netlist(netlist) if module["name"] == args.top), None)
        if top is None:
            fail(f"{args.netlist}: module {args.top} not found")
        chains = read_scan_report(args.scan_report)
        return top, chains, trace_chains(top, chains, directions, args.scan_cell, blocks, args.scan_ports)

    top, chains, top_problems = read_top()
    if args.cut_chain is not None:
        if top_problems or problems or args.cut_chain >= len(chains) or not chains[args.cut_chain]["stages"]:
            fail("the chain to cut does not trace cleanly")
        stages = chains[args.cut_chain]["stages"]
        victim = stages[len(stages) // 2]
        cut_scan_input(netlist, victim, netlist)
        print(f"flush: scan input of {victim} left open")
        top, chains, top_problems = read_top()
    problems += top_problems
    instances += top["instances"]

    for chain in chains:
        through = f" through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
        print(f"flush: {chain['in']} -> {chain['out']}{through}: {chain['length']} listed, "
              f"{chain['traced']} traced, {'inverting' if chain['inverting'] else 'not inverting'}")
    for problem in problems:
        print(f"flush: netlist: {problem}")
    if not chains:
        fail("no chain to shift")

    write_cell_models(args.cell_models, instances, args.model_flavor, os.path.join(args.work, "cells.v"))
    bench = os.path.join(args.work, f"{args.bench_top}.sv")
    write_bench(top, chains, bench, args.bench_top, args.clocks, args.high)
    with open(os.path.join(args.work, "files.f"), "w") as files:
        for path in [bench, os.path.join(args.work, "cells.v")] + args.macro_models + netlists:
            files.write(os.path.abspath(path) + "\n")

    # Trace problems still leave a bench behind, so that the simulation can show them too.
    sys.exit(3 if problems else 0)


if __name__ == "__main__":
    main()
