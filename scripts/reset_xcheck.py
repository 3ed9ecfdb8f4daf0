#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
from scan_shift import ICG_MODEL  # noqa: E402

NAME = "reset_xcheck"


def fail(message):
    print(f"CHECK {NAME} FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL top")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"no {tool} on the path")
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
            relative = os.path.relpath(path, ROOT)
            sources.append(replacements.pop(relative, path))
    if replacements:
        fail(f"no RTL file {', '.join(replacements)} to replace")
    models = sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.sv")))
    if not models:
        fail("no SRAM models in tb/macros")
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    icg = os.path.join(work, "ICGx1_ASAP7_75t_R.v")
    with open(icg, "w") as out:
        out.write(ICG_MODEL.format(name="ICGx1_ASAP7_75t_R"))

    # build and run
    image = os.path.join(work, "reset_xcheck.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "reset_xcheck_tb", "-o", image]
    command += sources + models + [icg, os.path.join(SCRIPTS, "reset_xcheck_tb.sv")]
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"iverilog exited with {result.returncode}, see {work}/build.log")
    log = os.path.join(work, "run.log")
    with open(log, "w") as out:
        result = subprocess.run(["vvp", "-n", image, f"+seed={args.seed}"], stdout=out, stderr=subprocess.STDOUT)
    with open(log) as text:
        output = text.read()
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {log}")

    for line in output.splitlines():
        if line.startswith(("X at", "rec_tready raised", "records accepted", "FAIL")):
            print(line)
    failure = re.search(r"^FAIL (.*)$", output, re.M)
    if failure:
        fail(failure.group(1))
    counts = re.search(r"^XCHECK samples (\d+) unknown (\d+)", output, re.M)
    if not counts:
        fail(f"no result line in {log}")
    samples, unknown = int(counts.group(1)), int(counts.group(2))
    figure = f"{unknown} unknown of {samples} control samples"
    if unknown or samples == 0:
        fail(figure)
    print(f"CHECK {NAME} PASS {figure}")


if __name__ == "__main__":
    main()
