#!/usr/bin/env python3
"""The slice alone at its ports, at each accepted QUEUE_DEPTH.

Builds tb/fidx_slice_tb.sv with the slice's RTL (the files that
designs/fidx_slice.json names), the SRAM models and a clock-gate model under
Verilator, once for each depth (6, the default; 8, the plan; 16, the largest
accepted), and runs each build once with its own seed and slice_id. The
bench checks the reset values of the outputs, the clear's timing, every drain
word against its model and the drain handshake; see the bench's header.

The check fails when a build or a run fails or times out, when a run ends
without SLICE PASS, prints an error or a failed assertion, or when a bank
queue of a run never held QUEUE_DEPTH valid entries (the fill that the
traffic is meant to reach).
"""
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
from scan_shift import ICG_MODEL  # noqa: E402

NAME = "slice_ports"
BENCH = "tb/fidx_slice_tb.sv"
PACKAGE = "tb/fidx_tb_pkg.sv"
# depth, seed, slice_id
RUNS = [(6, 1, 0), (8, 2, 3), (16, 3, 5)]


def fail(message):
    print(f"CHECK {NAME} FAIL {message}")
    sys.exit(1)


def build_and_run(depth, seed, slice_id, sources, work, threads, timeout):
    """Returns (depth, error or None, figures)."""
    folder = os.path.join(work, f"depth{depth}")
    os.makedirs(folder, exist_ok=True)
    build = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "--top-module", "fidx_slice_tb",
               f"-GQUEUE_DEPTH={depth}", "--timescale", "1ns/1ps", "--Mdir", build, "-o", "slice_ports",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-MULTIDRIVEN", f"-I{ROOT}/rtl"] + sources
    log = os.path.join(folder, "build.log")
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return depth, f"depth {depth}: verilator exited with {result.returncode}, see {log}", None
    log = os.path.join(folder, "run.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run([os.path.join(build, "slice_ports"), f"+seed={seed}", f"+slice={slice_id}"],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return depth, f"depth {depth}: the run timed out after {timeout} s, see {log}", None
    with open(log) as text:
        output = text.read()
    errors = [line for line in output.splitlines()
              if re.search(r"ERROR|%Error|Assertion failed|failed assertion", line)]
    summary = re.search(r"^SLICE depth (\d+) slice (\d+) seed (\d+) cycles (\d+) records (\d+) markers (\d+) "
                        r"resets (\d+) words (\d+) held (\d+)$", output, re.M)
    full = re.search(r"^SLICE full (\d+) (\d+) (\d+) (\d+)$", output, re.M)
    verdict = re.findall(r"^SLICE (PASS|FAIL.*)$", output, re.M)
    if errors:
        return depth, f"depth {depth}: {len(errors)} errors, first: {errors[0].strip()}", None
    if result.returncode != 0:
        return depth, f"depth {depth}: the run exited with {result.returncode}, see {log}", None
    if not summary or not full or not verdict:
        return depth, f"depth {depth}: no summary lines in {log}", None
    if verdict[-1] != "PASS":
        return depth, f"depth {depth}: {verdict[-1]}, see {log}", None
    if int(summary.group(1)) != depth:
        return depth, f"depth {depth}: the bench ran at QUEUE_DEPTH {summary.group(1)}", None
    fills = [int(value) for value in full.groups()]
    if min(fills) == 0:
        empty = ", ".join(str(bank) for bank, value in enumerate(fills) if value == 0)
        return depth, f"depth {depth}: bank queues {empty} never held {depth} entries, see {log}", None
    figures = (f"depth {depth} slice {slice_id}: {summary.group(5)} records, {summary.group(6)} markers, "
               f"{summary.group(7)} resets, {summary.group(8)} words, {summary.group(4)} cycles, "
               f"queues full for {'/'.join(str(value) for value in fills)} cycles")
    return depth, None, figures


def main():
    parser = argparse.ArgumentParser(description="the slice alone at its ports, at each accepted QUEUE_DEPTH")
    parser.add_argument("--design", default=os.path.join(ROOT, "designs/fidx_slice.json"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--depth", type=int, action="append", default=[],
                        help="run only this QUEUE_DEPTH (6, 8 or 16); repeatable")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2, help="build jobs of each depth")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("no verilator on the path")
    if not os.path.isfile(args.design):
        fail(f"missing {args.design}")
    with open(args.design) as text:
        design = json.load(text)
    unknown = sorted(set(args.depth) - {run[0] for run in RUNS})
    if unknown:
        fail(f"depths {unknown} are not among {[run[0] for run in RUNS]}")
    runs = [run for run in RUNS if not args.depth or run[0] in args.depth]

    # the slice's sources in the order of its design.json, with copies swapped in
    replacements = {}
    for entry in args.replace:
        original, copy = entry.split("=", 1)
        if not os.path.isfile(copy):
            fail(f"missing {copy}")
        replacements[os.path.normpath(original)] = os.path.abspath(copy)
    sources = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matched:
            fail(f"{args.design} names {pattern}, which matches nothing")
        for path in matched:
            sources.append(replacements.pop(os.path.relpath(path, ROOT), path))
    if replacements:
        fail(f"no RTL file {', '.join(replacements)} to replace")
    models = sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.sv")))
    if not models:
        fail("no SRAM models in tb/macros")
    for path in sources + [os.path.join(ROOT, PACKAGE), os.path.join(ROOT, BENCH)]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    icg = os.path.join(work, "ICGx1_ASAP7_75t_R.v")
    with open(icg, "w") as out:
        out.write(ICG_MODEL.format(name="ICGx1_ASAP7_75t_R"))
    files = [icg] + sources + models + [os.path.join(ROOT, PACKAGE), os.path.join(ROOT, BENCH)]

    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
        results = list(pool.map(lambda run: build_and_run(*run, files, work, args.threads, args.timeout), runs))
    for depth, error, figures in results:
        print(f"depth {depth}: {error or figures}")
    failed = [error for _, error, _ in results if error]
    if failed:
        fail("; ".join(failed))
    print(f"CHECK {NAME} PASS {'; '.join(figures for _, _, figures in results)} "
          f"({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
