#!/usr/bin/env python3
"""Reset arrival skew on the read side of the clock-crossing index FIFO.

Builds the RTL top with the SRAM models and tb/fidx_reset_skew_tb.sv under
Verilator and runs it once. The bench falls core_rst_n alone at several
offsets before a stg_clk edge and at several points of the drain, and in each
case but the first lets one read-side flop that acts on the FIFO reset (held or
read_held, read_ptr, read_gray, u_egress.cut_pending) take it one storage edge
after the others. The idx_ stream is checked against the words that the FIFO
wrote, by the interface chapter's rules for a core reset alone.
"""
import argparse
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

NAME = "reset_skew"
BENCH = "tb/fidx_reset_skew_tb.sv"
FIFO = "rtl/top/fidx_index_fifo.sv"


def fail(message):
    print(f"CHECK {NAME} FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="reset arrival skew on the index FIFO's read side")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2, help="build jobs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the run")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("no verilator on the path")
    if not os.path.isfile(args.design):
        fail(f"missing {args.design}")
    with open(args.design) as text:
        design = json.load(text)

    # sources in the order of design.json, with copies swapped in
    replacements = {}
    for entry in args.replace:
        original, copy = entry.split("=", 1)
        replacements[os.path.normpath(original)] = os.path.abspath(copy)
    sources = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matched:
            fail(f"design.json names {pattern}, which matches nothing")
        for path in matched:
            sources.append(replacements.pop(os.path.relpath(path, ROOT), path))
    if replacements:
        fail(f"no RTL file {', '.join(replacements)} to replace")
    models = sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.sv")))
    if not models:
        fail("no SRAM models in tb/macros")
    for path in sources + [os.path.join(ROOT, BENCH)]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # which read-side flop holds the reader: held before the mend, read_held
    # after it (held is then an output port); and how the write side clears
    fifo = next((path for path in sources if os.path.basename(path) == os.path.basename(FIFO)), None)
    if fifo is None:
        fail(f"no {FIFO} among the sources")
    with open(fifo) as text:
        code = re.sub(r"//.*", "", text.read())
    defines = []
    if re.search(r"\blogic\s+read_held\b", code):
        defines.append("-DFIFO_READ_HELD")
        held = "read_held"
    elif re.search(r"\boutput\s+logic\s+held\b", code):
        held = "held"
    else:
        fail(f"{fifo} has neither a read_held flop nor a held output")
    if re.search(r"\bwrite_held\b", code):
        defines.append("-DFIFO_WRITE_HELD")
    elif not re.search(r"\bwrite_rst_n\b", code):
        fail(f"{fifo} has neither write_held nor write_rst_n")

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    icg = os.path.join(work, "ICGx1_ASAP7_75t_R.v")
    with open(icg, "w") as out:
        out.write(ICG_MODEL.format(name="ICGx1_ASAP7_75t_R"))

    # build
    started = time.time()
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "fidx_reset_skew_tb",
               "--timescale", "1ns/1ps", "--Mdir", build, "-o", "reset_skew", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-LATCH", "-Wno-MULTIDRIVEN", f"-I{ROOT}/rtl"] + defines
    command += [icg] + sources + models + [os.path.join(ROOT, BENCH)]
    log = os.path.join(work, "build.log")
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"verilator exited with {result.returncode}, see {log}")
    built = time.time()

    # run
    log = os.path.join(work, "run.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run([os.path.join(build, "reset_skew"), f"+seed={args.seed}"], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the run timed out after {args.timeout} s, see {log}")
    with open(log) as text:
        output = text.read()
    if result.returncode != 0:
        fail(f"the run exited with {result.returncode}, see {log}")
    print(f"read-side hold flop: u_index_fifo.{held}; build {built - started:.0f} s, run {time.time() - built:.0f} s")

    for line in output.splitlines():
        if line.startswith(("VIOLATION", "SETUP", "SKEW")):
            print(line)
    total = re.search(r"^SKEW resets (\d+) open (\d+) words (\d+) cuts (\d+) max_further (\d+) allowed (\d+) "
                      r"violations (\d+)$", output, re.M)
    if not total:
        fail(f"no result line in {log}")
    resets, opened, words, cuts, further, allowed, violations = (int(value) for value in total.groups())
    cases = re.findall(r"^SKEW case (\S+) resets (\d+) forced (\d+) failed (\d+) further \d+$", output, re.M)
    setup = re.findall(r"^SETUP (.*)$", output, re.M)
    if setup:
        fail(f"set-up: {'; '.join(setup)}")
    if not cases or resets == 0:
        fail(f"no core reset swept, see {log}")
    failed = [(name, int(count), int(bad)) for name, count, _, bad in cases if int(bad)]
    offsets = re.search(r"^SKEW offsets (.*)$", output, re.M)
    offsets = "/".join(offsets.group(1).split()) if offsets else "?"
    figure = (f"{resets} core resets falling {offsets} ps before a stg_clk edge, {', '.join(name for name, *_ in cases)} "
              f"skewed in turn by one storage edge; {words} index words in order, {opened} resets with a block open, "
              f"{cuts} cut beats, at most {further} further words after the presented beat ({allowed} allowed)")
    if violations or failed:
        first = re.search(r"^VIOLATION (.*)$", output, re.M)
        detail = ", ".join(f"{name} skewed: {bad} of {count} resets" for name, count, bad in failed)
        fail(f"{violations} violations ({detail}); first: {first.group(1) if first else 'see ' + log}")
    print(f"CHECK {NAME} PASS {figure}")


if __name__ == "__main__":
    main()
