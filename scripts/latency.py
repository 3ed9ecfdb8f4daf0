#!/usr/bin/env python3
import argparse
import json
import sys

NAME = "latency"


def fail(message):
    print(f"CHECK {NAME} FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="uncontended latency from the testbench's figure")
    parser.add_argument("--report", default="build/signoff/fidx/report.json")
    parser.add_argument("--max-cycles", type=float, default=9)
    args = parser.parse_args()

    try:
        with open(args.report) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")

    # the figure is only as good as the run that printed it
    bench = report.get("checks", {}).get("bench", {})
    if bench.get("status") != "pass":
        fail(f"the bench check in {args.report} is {bench.get('status', 'not run')}")
    figures = report.get("figures", {})
    name = "bench_max_latency_cycles" if "bench_max_latency_cycles" in figures else "bench_latency_cycles"
    if name not in figures:
        fail(f"no bench_latency_cycles in {args.report}")
    cycles = float(figures[name])
    figure = f"{cycles:g} cycles (at most {args.max_cycles:g}, {name})"
    if cycles > args.max_cycles:
        fail(figure)
    print(f"CHECK {NAME} PASS {figure}")


if __name__ == "__main__":
    main()
