#!/usr/bin/env python3
"""Four-state power-up of a level in Icarus: no control output may be unknown once reset has acted."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from netlist import fail  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
BENCHES = {"sch_slice": "reset_x_slice_tb", "lucuma_sch": "reset_x_top_tb"}


def pessimistic_flops(path):
    """A flop model takes an unknown value on a clock edge that comes from or goes to X."""
    with open(path) as f:
        text = f.read()
    text, count = re.subn(r"always @\(posedge CLK\)\n(\s+)(\w+) <= (\w+);",
                          r"always @(posedge CLK)\n\1\2 <= CLK === 1'b1 ? \3 : 1'bx;", text)
    if count == 0:
        fail("no flop models found in %s" % path)
    with open(path, "w") as f:
        f.write(text)


def flop_behind(module, library, target):
    """Instance name of a flop, given by name or by the output port that it drives."""
    if target in module.instances:
        return target
    matches = [name for name in module.instances if name.startswith(target + "$")]
    if len(matches) == 1:
        return matches[0]
    connections = netlist.Connectivity(module, library)
    bit = target
    for _ in range(20):
        while bit in connections.alias:
            bit = connections.alias[bit]
        if bit not in connections.driver:
            break
        name, cell, pin, index = connections.driver[bit]
        if pin == "QN":
            return name
        if not (connections.BUFFER.match(cell) or connections.INVERTER.match(cell)):
            break
        bit = module.instances[name][1]["A"][0]
    fail("no flop found for %s" % target)


def rewire_to_own_output(path, instance):
    """The flop's D takes its own QN, so it toggles from whatever it holds and no reset reaches it."""
    with open(path) as f:
        text = f.read()
    found = re.search(r"\s" + re.escape(netlist.escape(instance).rstrip()) + r"\s+\(", text)
    if not found:
        fail("instance %s not found in %s" % (instance, path))
    start = found.start()
    end = text.index(");", start)
    statement = text[start:end]
    output = re.search(r"\.QN\(([^()]*)\)", statement)
    data = re.search(r"\.D\(([^()]*)\)", statement)
    if not output or not data:
        fail("%s has no D and QN pins" % instance)
    statement = statement[:data.start()] + ".D(" + output.group(1) + ")" + statement[data.end():]
    with open(path, "w") as f:
        f.write(text[:start] + statement + text[end:])


def remove_reset(path, register):
    """The register's assignment under its reset becomes an empty statement."""
    with open(path) as f:
        text = f.read()
    assignment = re.compile(r"\b%s\s*<=[^;]*;" % re.escape(register))
    for branch in re.finditer(r"if \(!rst_n\)\s*(begin\b.*?\bend\b|[^;]*;)", text, flags=re.S):
        found = assignment.search(text, branch.start(1), branch.end(1))
        if found:
            with open(path, "w") as f:
                f.write(text[:found.start()] + ";" + text[found.end():])
            return
    fail("%s has no reset of %s" % (path, register))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    parser.add_argument("--source", default="netlist", choices=["netlist", "rtl"])
    parser.add_argument("--netlist", help="final netlist (.v) or database (.odb) of the level")
    parser.add_argument("--slice-netlist", help="the slice's final netlist or database, at the top")
    parser.add_argument("--rtl", help="RTL folder, for --source rtl")
    parser.add_argument("--liberty", help="folder of the kit's Liberty files")
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--include", required=True, help="folder of sch_config.vh")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", help="resets to take off on purpose")
    args = parser.parse_args()
    started = time.time()

    os.makedirs(args.work, exist_ok=True)
    for tool in ("iverilog", "vvp") + (("yosys",) if args.source == "netlist" else ()):
        if shutil.which(tool) is None:
            fail("%s not found" % tool)
    for path in args.sram_models + [os.path.join(args.include, "sch_config.vh")]:
        if not os.path.exists(path):
            fail("no file %s" % path)

    # Design files, copied so that a case can edit them
    bench = os.path.join(HERE, BENCHES[args.level] + ".v")
    design = []
    if args.source == "netlist":
        if not args.netlist or not args.liberty:
            fail("a netlist run needs --netlist and --liberty")
        sources = [netlist.level_netlist(args.netlist, args.work, args.level)]
        if args.level == "lucuma_sch":
            if not args.slice_netlist:
                fail("the top needs the slice's netlist")
            sources.append(netlist.level_netlist(args.slice_netlist, args.work, "sch_slice"))
        for index, source in enumerate(sources):
            copy = os.path.join(args.work, "design_%d.v" % index)
            if os.path.abspath(source) != os.path.abspath(copy):
                shutil.copyfile(source, copy)
            design.append(copy)
        cells = os.path.join(args.work, "cells.v")
        library = netlist.cell_models(design, args.liberty, cells, os.path.join(args.work, "cells.log"))
        pessimistic_flops(cells)
        design += [cells, os.path.join(HERE, "icg_models.v")]
    else:
        if not args.rtl:
            fail("an RTL run needs --rtl")
        rtl = os.path.join(args.work, "rtl")
        shutil.rmtree(rtl, ignore_errors=True)
        shutil.copytree(args.rtl, rtl)
        design = sorted(glob.glob(os.path.join(rtl, "*.v")))
        if not design:
            fail("no RTL in %s" % args.rtl)
        design.append(os.path.join(HERE, "icg_models.v"))

    if args.case:
        with open(args.case) as f:
            for line in f:
                fields = line.split("#", 1)[0].split(None, 2)
                if len(fields) < 3 or fields[1] != args.level or fields[0] != args.source:
                    continue
                if args.source == "netlist":
                    module = netlist.parse_verilog(design[0], {args.level})[args.level]
                    flop = flop_behind(module, library, fields[2].strip())
                    rewire_to_own_output(design[0], flop)
                    print("case: %s no longer takes its reset; it toggles on its own output" % flop)
                else:
                    file_name, register = fields[2].split()
                    remove_reset(os.path.join(rtl, file_name), register)
                    print("case: %s in %s no longer takes its reset" % (register, file_name))

    # Icarus
    files = [bench] + design + args.sram_models
    vvp = os.path.join(args.work, "reset_x.vvp")
    used = [args.netlist] + ([args.slice_netlist] if args.level == "lucuma_sch" else [])
    print("four-state power-up of %s in Icarus, from %s" % (
        args.level, " and ".join(used) if args.source == "netlist" else "the RTL in " + args.rtl), flush=True)
    built = time.time()
    with open(os.path.join(args.work, "build.log"), "w") as log:
        result = subprocess.run(["iverilog", "-g2005", "-s", BENCHES[args.level], "-I", args.include,
                                 "-o", vvp] + files, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(os.path.join(args.work, "build.log")) as f:
            print("".join(f.readlines()[:6]), end="")
        fail("iverilog could not build the bench (see %s)" % os.path.join(args.work, "build.log"))
    ran = time.time()
    log_path = os.path.join(args.work, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["vvp", "-n", vvp], stdout=log, stderr=subprocess.STDOUT, cwd=args.work)
    with open(log_path) as f:
        text = f.read()
    if result.returncode != 0 or "DONE" not in text:
        fail("the simulation did not finish (see %s)" % log_path)
    print("build %.0f s, run %.0f s" % (ran - built, time.time() - ran))

    # Verdicts
    failed = 0
    first = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] == "XOUT":
            first.setdefault(fields[1], "unknown at edge %s" % fields[2])
    print("%-5s %-18s %-9s %-16s %s" % ("", "output", "clock", "known from edge", "required from edge"))
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] != "LAST":
            continue
        name, clock, last, required = fields[1], fields[2], int(fields[3]), int(fields[4])
        bad = name in first
        failed += bad
        print("%-5s %-18s %-9s %-16d %s" % ("FAIL" if bad else "PASS", name, clock, max(last + 1, 1),
                                           "%d%s" % (required, (", " + first[name]) if bad else "")))
    for line in text.splitlines():
        if line.startswith("VALID "):
            print("data checked: %s" % line[6:])
    summary = re.search(r"DONE (\d+) (\d+)", text)
    print("%s clk edges, %s ring_clk edges, %.0f s" % (summary.group(1), summary.group(2), time.time() - started))
    if failed:
        print("RESET X FAIL: %s, %d outputs unknown after reset" % (args.level, failed))
        sys.exit(1)
    print("RESET X PASS: %s" % args.level)


if __name__ == "__main__":
    main()
