#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
SRAM_MODELS = ["tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeram_256x64.sv"]
SCAN_PORTS = {"slice": 4, "top": 8}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CELL_NAME = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(?:L|R|SL))\s+\\?\S+\s*\(", re.M)

# the ICG's statetable is not read by yosys: a latch open while CLK is low
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(name, message):
    print(f"CHECK {name} FAIL {message}")
    sys.exit(1)


def run(command, log, name):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(name, f"{command[0]} exited with {result.returncode}, see {log}")


def read_chains(path, slice_lengths=None):
    # the slice's file lists flop names under "chain N COUNT", the top's file
    # lists "flop", "slice" and "lockup" lines under "chain N flops F ..."
    lengths = {}
    listed = {}
    chain = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chain = int(words[1])
                lengths[chain] = int(words[2]) if len(words) == 3 else 0
                listed[chain] = 0
            elif chain is None:
                raise ValueError(f"no chain header before {line.strip()}")
            elif words[0] == "slice":
                if slice_lengths is None:
                    raise ValueError("slice chains are named but no slice chain file was given")
                lengths[chain] += slice_lengths[int(words[2])]
            elif words[0] == "flop":
                lengths[chain] += 1
            elif words[0] != "lockup":
                listed[chain] += 1
    for chain, count in listed.items():
        if count and count != lengths[chain]:
            raise ValueError(f"chain {chain} lists {count} flops under a count of {lengths[chain]}")
    return [lengths[chain] for chain in sorted(lengths)]


def netlist_from_database(database, work, name, level):
    netlist = os.path.join(work, f"{level}_netlist.v")
    script = os.path.join(work, f"write_{level}_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", script], os.path.join(work, f"write_{level}_netlist.log"), name)
    return netlist


def cell_models(work, masters, name):
    models = os.path.join(work, "asap7_cells.v")
    liberty = sorted(glob.glob(f"{LIBERTY_DIR}/asap7sc7p5t_*_[LRS]*VT_TT_nldm_*.lib*"))
    liberty = [path for path in liberty if "FAKE" not in path]
    if not liberty:
        fail(name, f"no Liberty files in {LIBERTY_DIR}")
    if not os.path.exists(models):
        reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty)
        run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"],
            os.path.join(work, "cells.log"), name)
    with open(models) as text:
        known = set(re.findall(r"^module (\w+)", text.read(), re.M))
    extra = os.path.join(work, "extra_cells.v")
    missing = []
    with open(extra, "w") as out:
        for master in sorted(masters - known):
            if master.startswith("ICG"):
                out.write(ICG_MODEL.format(name=master))
            elif PHYSICAL_ONLY.match(master):
                out.write(f"module {master};\nendmodule\n")
            else:
                missing.append(master)
    if missing:
        fail(name, f"no model for {', '.join(missing)}")
    return [models, extra]


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--netlist", required=True, help="final netlist (.v) or database (.odb)")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-netlist", help="the slice's netlist or database, for the top")
    parser.add_argument("--slice-chains", help="the slice's chain file, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--pattern-bits", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    name = f"scan_shift_{args.level}"

    inputs = [args.netlist, args.chains]
    if args.level == "top":
        if not args.slice_netlist or not args.slice_chains:
            fail(name, "the top needs --slice-netlist and --slice-chains")
        inputs += [args.slice_netlist, args.slice_chains]
    inputs += [os.path.join(ROOT, path) for path in SRAM_MODELS]
    for path in inputs:
        if not os.path.isfile(path):
            fail(name, f"missing {path}")
    for tool in ["verilator", "yosys", "openroad"]:
        if shutil.which(tool) is None:
            fail(name, f"no {tool} on the path")

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # chain lengths
    try:
        slice_lengths = None
        if args.level == "top":
            slice_lengths = read_chains(args.slice_chains)
        lengths = read_chains(args.chains, slice_lengths)
    except (ValueError, KeyError, IndexError) as error:
        fail(name, f"chain file unreadable: {error}")
    if len(lengths) != SCAN_PORTS[args.level] or min(lengths) == 0:
        fail(name, f"chain file {args.chains} lists {len(lengths)} chains of {SCAN_PORTS[args.level]}, "
                   f"or an empty one")

    # netlists and models
    netlists = []
    levels = [("slice", args.slice_netlist), ("top", args.netlist)] if args.level == "top" else [("slice", args.netlist)]
    for level, path in levels:
        netlists.append(netlist_from_database(os.path.abspath(path), work, name, level)
                        if path.endswith(".odb") else os.path.abspath(path))
    masters = set()
    for path in netlists:
        with open(path) as text:
            masters |= set(CELL_NAME.findall(text.read()))
    models = cell_models(work, masters, name)

    with open(os.path.join(work, "scan_lengths.svh"), "w") as out:
        out.write(f"localparam int CHAINS = {len(lengths)};\n")
        out.write(f"localparam int SCAN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
        out.write(f"localparam int PATTERN_BITS = {args.pattern_bits};\n")
        out.write(f"localparam int SEED = {args.seed};\n")

    # build and run
    started = time.time()
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-O1",
               "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps", "--Mdir", build, "-o", "scan_shift",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", f"-I{work}"]
    if args.level == "top":
        command.append("-DSCAN_TOP")
    command += models + [os.path.join(ROOT, path) for path in SRAM_MODELS] + netlists
    command.append(os.path.join(SCRIPTS, "scan_shift_tb.sv"))
    run(command, os.path.join(work, "build.log"), name)
    built = time.time()

    log = os.path.join(work, "run.log")
    run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        log, name)
    with open(log) as text:
        output = text.read()
    if "SCAN DONE" not in output:
        fail(name, f"simulation did not finish, see {log}")

    broken = []
    compared = 0
    for chain, length, count, mismatches, first in re.findall(
            r"^chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first_mismatch_cycle (-?\d+)", output, re.M):
        print(f"chain {chain}: {length} flops, {count} bits compared, {mismatches} wrong"
              + (f" from cycle {first}" if int(mismatches) else ""))
        compared += int(count)
        if int(mismatches) or int(count) < args.pattern_bits:
            broken.append(chain)
    found = len(re.findall(r"^chain \d+ length", output, re.M))
    if found != len(lengths):
        fail(name, f"{found} chains reported of {len(lengths)}")
    print(f"build {built - started:.0f} s, run {time.time() - built:.0f} s")
    summary = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {compared} bits"
    if broken:
        fail(name, f"{summary}, chains {' '.join(broken)} broken")
    print(f"CHECK {name} PASS {summary}")


if __name__ == "__main__":
    main()
