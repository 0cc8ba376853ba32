#!/usr/bin/env python3
"""Scan flush of every chain of a level's stitched netlist, with cells modelled from Liberty."""

import argparse
import os
import random
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from netlist import fail  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SHIFT_NS = 10
WINDOW = 32
CLOCKS = ("clk", "ring_clk")


def break_chains(chains, case):
    """Apply the edits of a broken-input case: 'swap N P Q' or 'drop N', N counting chains in order."""
    names = sorted(chains, key=lambda chain: (len(chain), chain))
    broken = dict(chains)
    with open(case) as f:
        for line in f:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            chain = names[int(fields[1])]
            entries = list(broken[chain])
            if fields[0] == "swap":
                first, second = int(fields[2]), int(fields[3])
                entries[first], entries[second] = entries[second], entries[first]
            elif fields[0] == "drop":
                entries = entries[:-1]
            else:
                fail("%s: unknown edit %r" % (case, fields[0]))
            broken[chain] = entries
            print("case: chain %s: %s" % (chain, " ".join([fields[0]] + fields[2:])))
    return broken


def map_chains(chains, stated, module, library, label):
    """Scan port bit of each chain, found from the first flop's SI through buffers."""
    connections = netlist.Connectivity(module, library)
    mapped = {}
    for chain, instances in chains.items():
        first = instances[0]
        if first not in module.instances:
            fail("%s chain %s: first instance %s is not in the netlist" % (label, chain, first))
        cell, pins = module.instances[first]
        if "SI" not in pins or not pins["SI"]:
            fail("%s chain %s: %s (%s) has no SI" % (label, chain, first, cell))
        port, inversions = connections.source(pins["SI"][0])
        if port is None or netlist.port_index(port)[0] != "scan_in":
            fail("%s chain %s: SI of %s does not come from a scan_in pin" % (label, chain, first))
        bit = netlist.port_index(port)[1]
        if bit in mapped.values():
            fail("%s: two chains start at scan_in[%d]" % (label, bit))
        if chain in stated and stated[chain] != bit:
            fail("%s chain %s: the file gives scan_in[%d], the netlist scan_in[%d]" % (
                label, chain, stated[chain], bit))
        if inversions % 2:
            print("note: %s chain %s enters through %d inverters" % (label, chain, inversions))
        mapped[chain] = bit
    return mapped


def scan_flops(module):
    return {name for name, (cell, pins) in module.instances.items() if cell.startswith("SDF")}


def unchained(chains, module, label):
    """Scan flops of the netlist that no chain lists; a listed instance must exist."""
    listed = [instance for instances in chains.values() for instance in instances]
    if len(listed) != len(set(listed)):
        fail("%s: an instance is listed twice in the chain file" % label)
    unknown = [instance for instance in listed if instance not in module.instances]
    if unknown:
        fail("%s: %d listed instances are not in the netlist, %s first" % (label, len(unknown), unknown[0]))
    missing = sorted(scan_flops(module) - set(listed))
    if missing:
        return ["%s: %d scan flops are on no chain (%s)" % (label, len(missing), missing[0])]
    return []


def stimulus(bit, longest):
    """Random bits that fill the longest chain, then 0011 repeated, then a walking one."""
    generator = random.Random(1000 + bit)
    pattern = [generator.getrandbits(1) for _ in range(longest + WINDOW + 8)]
    pattern += [(t % 4) // 2 for t in range(16)]
    pattern += [0] * 8 + [1] + [0] * (longest + 8)
    return pattern


def bench(path, top, module, width, checks, cycles, window_start):
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    lines += ["  localparam integer WIDTH = %d;" % width, "  localparam integer CYCLES = %d;" % cycles, ""]
    lines += ["  reg clk = 1'b0;", "  reg [WIDTH-1:0] scan_in = {WIDTH{1'b0}};", "  wire [WIDTH-1:0] scan_out;",
              "  reg [WIDTH-1:0] stimulus [0:CYCLES-1];", "  reg [WIDTH-1:0] expected [0:CYCLES-1];",
              "  reg [WIDTH-1:0] care [0:CYCLES-1];", "  reg [WIDTH-1:0] output_reported = {WIDTH{1'b0}};",
              "  reg [WIDTH-1:0] flop_reported = {WIDTH{1'b0}};", "  integer cycle;", "  integer bit_index;",
              "  integer mismatches = 0;", ""]
    lines.append("  %s dut (" % top)
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        high, low = module.widths.get(port, (0, 0))
        size = abs(high - low) + 1
        if port in CLOCKS:
            connections.append("    .%s(clk)" % port)
        elif port == "scan_en":
            connections.append("    .scan_en(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append("    .%s(%s)" % (port, port))
        elif direction == "input":
            connections.append("    .%s(%d'd0)" % (port, size))
        else:
            connections.append("    .%s()" % port)
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    lines += ["  task flop(input integer chain, input integer position, input value);",
              "    reg want;",
              "    begin",
              "      want = stimulus[cycle - position][chain] ^ position[0];",
              "      if (value !== want && !flop_reported[chain]) begin",
              "        flop_reported[chain] = 1'b1;",
              "        mismatches = mismatches + 1;",
              "        $display(\"FLOP %0d %0d %0d %b %b\", chain, position, cycle, value, want);",
              "      end",
              "    end",
              "  endtask", ""]
    task_names = []
    for index in range(0, len(checks), 2000):
        name = "flops_%d" % (index // 2000)
        task_names.append(name)
        lines += ["  task %s;" % name, "    begin"]
        lines += ["      flop(%d, %d, dut.%s.QN);" % check for check in checks[index:index + 2000]]
        lines += ["    end", "  endtask", ""]

    lines += ["  initial begin",
              "    $readmemb(\"stimulus.mem\", stimulus);",
              "    $readmemb(\"expected.mem\", expected);",
              "    $readmemb(\"care.mem\", care);",
              "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
              "      scan_in = stimulus[cycle];",
              "      #%d;" % (SHIFT_NS // 2 - 1),
              "      if (((scan_out ^ expected[cycle]) & care[cycle]) !== {WIDTH{1'b0}}) begin",
              "        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin",
              "          if (care[cycle][bit_index] && scan_out[bit_index] !== expected[cycle][bit_index]",
              "              && !output_reported[bit_index]) begin",
              "            output_reported[bit_index] = 1'b1;",
              "            mismatches = mismatches + 1;",
              "            $display(\"OUT %0d %0d %b %b\", bit_index, cycle, scan_out[bit_index],",
              "                     expected[cycle][bit_index]);",
              "          end",
              "        end",
              "      end",
              "      if (cycle >= %d && cycle < %d) begin" % (window_start, window_start + WINDOW)]
    lines += ["        %s;" % name for name in task_names]
    lines += ["      end",
              "      #1 clk = 1'b1;",
              "      #%d clk = 1'b0;" % (SHIFT_NS // 2),
              "    end",
              "    $display(\"DONE %0d %0d\", CYCLES, mismatches);",
              "    $finish;",
              "  end", "", "endmodule"]
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def write_memory(path, rows):
    with open(path, "w") as f:
        for row in rows:
            f.write("".join("1" if bit else "0" for bit in reversed(row)) + "\n")


def simulate(simulator, work, files, threads):
    log_path = os.path.join(work, "sim.log")
    with open(os.path.join(work, "build.log"), "w") as log:
        if simulator == "verilator":
            command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "-Wno-MULTIDRIVEN", "--top-module", "scan_flush_tb", "-j", str(threads),
                       "--x-assign", "fast", "--x-initial", "fast", "--output-split", "20000",
                       "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                       "--Mdir", os.path.join(work, "obj"), "-o", "scan_flush"] + files
            run = [os.path.join(work, "obj", "scan_flush")]
        else:
            command = ["iverilog", "-g2005", "-s", "scan_flush_tb", "-o", os.path.join(work, "scan_flush.vvp")] + files
            run = ["vvp", "-n", os.path.join(work, "scan_flush.vvp")]
        for tool in ("verilator",) if simulator == "verilator" else ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                fail("%s not found" % tool)
        built = time.time()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
        print("%s build %.0f s" % (simulator, time.time() - built), flush=True)
    if result.returncode != 0:
        with open(os.path.join(work, "build.log")) as f:
            print("".join(f.readlines()[:6]), end="")
        fail("%s could not build the flush bench (see %s)" % (simulator, os.path.join(work, "build.log")))
    with open(log_path, "w") as log:
        ran = time.time()
        result = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, cwd=work)
        print("%s run %.0f s" % (simulator, time.time() - ran), flush=True)
    with open(log_path) as f:
        text = f.read()
    if result.returncode != 0 or "DONE" not in text:
        fail("the flush simulation did not finish (see %s)" % log_path)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["sch_slice", "lucuma_sch"])
    parser.add_argument("--netlist", required=True, help="stitched netlist (.v) or database (.odb)")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-netlist", help="the slice's netlist or database, at the top")
    parser.add_argument("--slice-chains", help="the slice's chain order file, at the top")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default="icarus", choices=["icarus", "verilator"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--case", help="edits that break the level's chain file on purpose")
    parser.add_argument("--all-cells", action="store_true", help="simulate the combinational cells as well")
    args = parser.parse_args()
    started = time.time()

    os.makedirs(args.work, exist_ok=True)
    for path in [args.chains] + args.sram_models + ([args.slice_chains] if args.slice_chains else []):
        if not os.path.exists(path):
            fail("no file %s" % path)
    if shutil.which("yosys") is None:
        fail("yosys not found")

    # Netlists and chains
    netlists = [netlist.level_netlist(args.netlist, args.work, args.level)]
    chains, stated = netlist.read_chains(args.chains)
    if args.case:
        chains = break_chains(chains, args.case)
    top = args.level
    if top == "lucuma_sch":
        if not (args.slice_netlist and args.slice_chains):
            fail("the top needs the slice's netlist and chain file")
        netlists.append(netlist.level_netlist(args.slice_netlist, args.work, "sch_slice"))
        slice_chains, slice_stated = netlist.read_chains(args.slice_chains)

    models_path = os.path.join(args.work, "cells.v")
    library = netlist.cell_models(netlists, args.liberty, models_path, os.path.join(args.work, "cells.log"),
                                  shift_only=not args.all_cells)
    modules = netlist.parse_verilog(netlists[0], {top})
    if top not in modules:
        fail("no module %s in %s" % (top, netlists[0]))
    module = modules[top]
    if "scan_in" not in module.widths:
        fail("%s has no scan_in bus" % top)
    high, low = module.widths["scan_in"]
    width = high - low + 1

    # Chain of every scan port bit, with its flops as hierarchical paths
    ports = {}
    problems = []
    mapped = map_chains(chains, stated, module, library, top)
    for chain, bit in mapped.items():
        ports[bit] = (top + ":" + chain, [netlist.escape(instance) for instance in chains[chain]], chains[chain])
    problems += unchained(chains, module, top)
    if top == "lucuma_sch":
        slice_module = netlist.parse_verilog(netlists[1], {"sch_slice"}).get("sch_slice")
        if slice_module is None:
            fail("no module sch_slice in %s" % netlists[1])
        library["sch_slice"] = slice_module
        slice_mapped = map_chains(slice_chains, slice_stated, slice_module, library, "sch_slice")
        problems += unchained(slice_chains, slice_module, "sch_slice")
        connections = netlist.Connectivity(module, library)
        slices = sorted(name for name, (cell, pins) in module.instances.items() if cell == "sch_slice")
        for instance in slices:
            pins = module.instances[instance][1]
            for chain, slice_bit in slice_mapped.items():
                port, inversions = connections.source(netlist.pin_bit(pins, "scan_in", slice_bit))
                if inversions % 2:
                    print("note: %s scan_in[%d] enters through %d inverters" % (instance, slice_bit, inversions))
                if port is None or netlist.port_index(port)[0] != "scan_in":
                    fail("%s scan_in[%d] does not come from a scan_in pin" % (instance, slice_bit))
                bit = netlist.port_index(port)[1]
                if bit in ports:
                    fail("two chains start at scan_in[%d]" % bit)
                paths = ["%s.%s" % (netlist.escape(instance), netlist.escape(name)) for name in slice_chains[chain]]
                ports[bit] = ("%s:%s" % (instance, chain), paths, slice_chains[chain])
    for bit in range(width):
        if bit not in ports:
            problems.append("scan_in[%d] carries no chain" % bit)

    # Stimulus, expected outputs and the bench
    longest = max(len(entry[1]) for entry in ports.values())
    patterns = {}
    for bit in range(width):
        patterns[bit] = stimulus(bit, longest)
    cycles = len(patterns[0])
    window_start = longest + 1
    rows_in, rows_out, rows_care = [], [], []
    for cycle in range(cycles):
        rows_in.append([patterns[bit][cycle] for bit in range(width)])
        out, care = [], []
        for bit in range(width):
            length = len(ports[bit][1]) if bit in ports else 0
            known = bit in ports and cycle >= length
            out.append(patterns[bit][cycle - length] ^ (length & 1) if known else 0)
            care.append(1 if known else 0)
        rows_out.append(out)
        rows_care.append(care)
    write_memory(os.path.join(args.work, "stimulus.mem"), rows_in)
    write_memory(os.path.join(args.work, "expected.mem"), rows_out)
    write_memory(os.path.join(args.work, "care.mem"), rows_care)
    checks = [(bit, position + 1, path) for bit in sorted(ports) for position, path in enumerate(ports[bit][1])]
    bench_path = os.path.join(args.work, "scan_flush_tb.v")
    bench(bench_path, top, module, width, checks, cycles, window_start)

    files = [bench_path, models_path, os.path.join(HERE, "icg_models.v")] + args.sram_models + netlists
    print("scan flush of %s from %s" % (top, " and ".join(
        [args.netlist, args.chains] + ([args.slice_netlist, args.slice_chains] if top == "lucuma_sch" else []))))
    print("%d chains, %d flops, %d shift cycles, %s, %s" % (
        len(ports), len(checks), cycles, args.simulator,
        "every cell" if args.all_cells else "combinational cells empty"), flush=True)
    text = simulate(args.simulator, args.work, [os.path.abspath(path) for path in files], args.threads)

    # Per-chain verdicts
    first = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] == "OUT":
            bit, cycle, got, want = int(fields[1]), int(fields[2]), fields[3], fields[4]
            first.setdefault(bit, "scan_out[%d] read %s at shift cycle %d, expected %s" % (bit, got, cycle, want))
        elif fields and fields[0] == "FLOP":
            bit, position, cycle, got, want = int(fields[1]), int(fields[2]), int(fields[3]), fields[4], fields[5]
            name = ports[bit][2][position - 1]
            first.setdefault(bit, "position %d (%s) read QN %s at shift cycle %d, expected %s" % (
                position - 1, name, got, cycle, want))
    print("%-5s %-14s %-28s %6s  %s" % ("", "port", "chain", "length", "first mismatch"))
    failed = 0
    for bit in sorted(ports):
        name, paths, instances = ports[bit]
        verdict = "FAIL" if bit in first else "PASS"
        failed += bit in first
        print("%-5s %-14s %-28s %6d  %s" % (verdict, "scan_in[%d]" % bit, name, len(paths), first.get(bit, "-")))
    for problem in problems:
        print("FAIL  " + problem)
    lengths = [len(entry[1]) for entry in ports.values()]
    print("chains %d, lengths %d to %d, %d flops, %.0f s" % (
        len(ports), min(lengths), max(lengths), sum(lengths), time.time() - started))
    if failed or problems:
        print("SCAN FLUSH FAIL: %s, %d of %d chains failed%s" % (
            top, failed, len(ports), ", %d other problems" % len(problems) if problems else ""))
        sys.exit(1)
    print("SCAN FLUSH PASS: %s, %d chains" % (top, len(ports)))


if __name__ == "__main__":
    main()
