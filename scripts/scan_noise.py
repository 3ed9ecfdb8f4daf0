#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
from scan_shift import CELL_NAME, ICG_MODEL, cell_models, netlist_from_database  # noqa: E402

BENCH = ["tb/fidx_tb_pkg.sv", "tb/fidx_tb.sv"]
SRAM_MODELS = ["tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeram_256x64.sv"]
PERIOD_NS = 0.8333
SETTINGS = ["random", "zero"]


def fail(name, message):
    print(f"CHECK {name} FAIL {message}")
    sys.exit(1)


def run(command, log, name, timeout=None):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(name, f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(name, f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")


def rtl_sources(name, replace):
    with open(os.path.join(ROOT, "design.json")) as text:
        design = json.load(text)
    replacements = {}
    for entry in replace:
        original, copy = entry.split("=", 1)
        replacements[os.path.normpath(original)] = os.path.abspath(copy)
    sources = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matched:
            fail(name, f"design.json names {pattern}, which matches nothing")
        for path in matched:
            sources.append(replacements.pop(os.path.relpath(path, ROOT), path))
    if replacements:
        fail(name, f"no RTL file {', '.join(replacements)} to replace")
    return sources


# one run of the bench; returns its outcome and the output record
def judge(log, setting):
    with open(log) as text:
        output = text.read()
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    result = {"pass": verdicts == ["BENCH PASS"], "verdict": verdicts[-1] if verdicts else "no BENCH line"}
    errors = [line for line in lines if " ERROR " in line]
    result["error"] = errors[0].strip() if errors else ""
    noise = re.search(rf"^scan_in {setting}: (\d+) bit changes in (\d+) cycles", output, re.M)
    result["changes"] = int(noise.group(1)) if noise else None
    result["trace"] = [line for line in lines if line.startswith("TRACE ")]
    return result


def compare(random_trace, zero_trace):
    differ = [index for index, (a, b) in enumerate(zip(random_trace, zero_trace)) if a != b]
    if len(random_trace) != len(zero_trace):
        differ.append(min(len(random_trace), len(zero_trace)))
    return differ


def main():
    parser = argparse.ArgumentParser(description="bench runs with scan_in random and at zero, compared cycle by cycle")
    parser.add_argument("--level", choices=["rtl", "gates"], required=True)
    parser.add_argument("--netlist", help="the top's final netlist (.v) or database (.odb), for gates")
    parser.add_argument("--slice-netlist", help="the slice's final netlist (.v) or database (.odb), for gates")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--test", action="append", metavar="TEST=SEED",
                        help="bench test and seed, repeated; default workload=1")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    args = parser.parse_args()
    name = f"scan_noise_{args.level}"
    tests = []
    for entry in args.test or ["workload=1"]:
        test, _, seed = entry.partition("=")
        if not seed.isdigit():
            fail(name, f"--test {entry} is not TEST=SEED")
        tests.append((test, int(seed)))

    for tool in ["verilator"] + (["yosys", "openroad"] if args.level == "gates" else []):
        if shutil.which(tool) is None:
            fail(name, f"no {tool} on the path")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # design: the RTL, or the top's netlist over the slice's with cell models
    if args.level == "rtl":
        icg = os.path.join(work, "ICGx1_ASAP7_75t_R.v")
        with open(icg, "w") as out:
            out.write(ICG_MODEL.format(name="ICGx1_ASAP7_75t_R"))
        design = [icg] + rtl_sources(name, args.replace)
    else:
        if not args.netlist or not args.slice_netlist:
            fail(name, "gates needs --netlist and --slice-netlist")
        netlists = []
        for level, path in [("slice", args.slice_netlist), ("top", args.netlist)]:
            if not os.path.isfile(path):
                fail(name, f"missing {path}")
            netlists.append(netlist_from_database(os.path.abspath(path), work, name, level)
                            if path.endswith(".odb") else os.path.abspath(path))
        masters = set()
        for path in netlists:
            with open(path) as text:
                masters |= set(CELL_NAME.findall(text.read()))
        if not any(master.startswith("SDF") for master in masters):
            fail(name, "the netlists hold no scan flop")
        design = cell_models(work, masters, name) + netlists
    sources = design + [os.path.join(ROOT, path) for path in SRAM_MODELS + BENCH]
    for path in sources:
        if not os.path.isfile(path):
            fail(name, f"missing {path}")

    # build
    started = time.time()
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-O1",
               "--top-module", "fidx_tb", "--timescale", "1ns/1ps", "--Mdir", build, "-o", "bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "-DSCAN_NOISE_COUNT"]
    if args.level == "rtl":
        command += [f"-I{ROOT}/rtl", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0"]
    command += sources
    run(command, os.path.join(work, "build.log"), name)
    built = time.time()

    # Both runs of a test share the seed and the random start of every
    # register, so only the scan_in setting differs between them.
    jobs = []
    for test, seed in tests:
        for setting in SETTINGS:
            log = os.path.join(work, f"{test}_{seed}_{setting}.log")
            jobs.append((log, [os.path.join(build, "bench"), f"+test={test}", f"+seed={seed}",
                               f"+scan_in={setting}", "+trace", f"+period_ns={PERIOD_NS}",
                               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]))
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        list(pool.map(lambda job: run(job[1], job[0], name, args.timeout), jobs))

    # judge
    problems = []
    cycles = 0
    for test, seed in tests:
        runs = {setting: judge(os.path.join(work, f"{test}_{seed}_{setting}.log"), setting)
                for setting in SETTINGS}
        random_run, zero_run = runs["random"], runs["zero"]
        label = f"{test} seed {seed}"
        for setting, result in runs.items():
            if not result["pass"]:
                problems.append(f"{label} scan_in {setting}: {result['verdict']}"
                                + (f", {result['error']}" if result["error"] else ""))
            if not result["trace"]:
                problems.append(f"{label} scan_in {setting}: no output record")
        if random_run["changes"] is None or zero_run["changes"] is None:
            problems.append(f"{label}: a run does not report its scan_in changes")
        elif random_run["changes"] == 0 or zero_run["changes"] != 0:
            problems.append(f"{label}: scan_in changed {random_run['changes']} times at random "
                            f"and {zero_run['changes']} at zero")
        differ = compare(random_run["trace"], zero_run["trace"])
        core = sum(1 for line in zero_run["trace"] if line.startswith("TRACE core"))
        storage = len(zero_run["trace"]) - core
        if differ:
            first = differ[0]
            shown = [trace[first] if first < len(trace) else "end of record"
                     for trace in (random_run["trace"], zero_run["trace"])]
            print(f"{label}: first difference, random '{shown[0]}', zero '{shown[1]}'")
            problems.append(f"{label}: outputs differ in {len(differ)} of {len(zero_run['trace'])} samples")
        else:
            cycles += core
        print(f"{label}: random {random_run['verdict']}, zero {zero_run['verdict']}, "
              f"{random_run['changes']} scan_in bit changes, {core} core and {storage} storage cycles, "
              f"{len(differ)} differ")
    print(f"build {built - started:.0f} s, runs {time.time() - built:.0f} s")
    if problems:
        fail(name, "; ".join(problems))
    plural = "s" if len(tests) > 1 else ""
    print(f"CHECK {name} PASS {len(tests)} test{plural}, both settings BENCH PASS, outputs identical "
          f"in {cycles} core cycles")


if __name__ == "__main__":
    main()
