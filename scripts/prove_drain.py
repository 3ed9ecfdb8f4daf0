#!/usr/bin/env python3
"""Proof by k-induction (SymbiYosys, yices) that the drain's clearing implies
active after a reset, which makes mutant 90 of the slice's control draw
equivalent. Prints one CHECK line; anything but a finished proof fails."""
import argparse
import os
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
NAME = "drain_proof"
RTL = ["rtl/fidx_pkg.sv", "rtl/slice/fidx_slice_drain.sv", "rtl/lib/fidx_clock_gate.sv"]
PROPS = "tests/formal/fidx_slice_drain_props.sv"


def fail(message):
    print(f"CHECK {NAME} FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds rtl/ (a mutated copy for a demonstration)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--depth", type=int, default=8)
    args = parser.parse_args()

    for tool in ("sby", "yosys", "yosys-smtbmc", "yices-smt2"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    sources = [os.path.abspath(os.path.join(args.rtl_root, path)) for path in RTL]
    sources.append(os.path.join(ROOT, PROPS))
    for source in sources:
        if not os.path.isfile(source):
            fail(f"missing {source}")

    os.makedirs(args.work, exist_ok=True)
    job = os.path.join(args.work, "drain.sby")
    with open(job, "w") as stream:
        stream.write("\n".join([
            "[options]",
            "mode prove",
            "multiclock on",
            f"depth {args.depth}",
            "",
            "[engines]",
            "smtbmc yices",
            "",
            "[script]",
            "read_slang " + " ".join(sources) + " --top fidx_slice_drain",
            "prep -top fidx_slice_drain",
            "",
        ]))
    try:
        result = subprocess.run(["sby", "-f", "drain.sby"], cwd=args.work, capture_output=True,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("sby timed out after 600 s")
    print(result.stdout)
    print(result.stderr, file=sys.stderr)
    lines = result.stdout.splitlines()
    done = [line for line in lines if "DONE (" in line]
    if not done:
        fail("sby printed no DONE line")
    asserts = os.path.join(args.work, "drain", "model", "design.log")
    count = 0
    if os.path.isfile(asserts):
        with open(asserts) as stream:
            text = stream.read()
        count = text.count("$assert") + text.count("$check")
    if count == 0:
        fail("no assertion reached the model")
    if result.returncode != 0 or "DONE (PASS" not in done[-1]:
        fail(f"proof not finished: {done[-1].split('] ')[-1]}")
    if not any("successful proof by k-induction" in line for line in lines):
        fail("no k-induction result")
    print(f"CHECK {NAME} PASS clearing implies active and idle equals !active after reset, "
          f"by k-induction at depth {args.depth}")


if __name__ == "__main__":
    main()
