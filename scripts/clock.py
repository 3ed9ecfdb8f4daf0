#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

REPORT = "flow/common/clock_report.tcl"
ROW = re.compile(r"^(registers|srams)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", re.M)


def main():
    parser = argparse.ArgumentParser(description="clock skew, insertion and slew of a database")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--spef", default="", help="extracted parasitics; {corner} stands for ss, tt or ff")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--slew-limit", type=float, default=60.0, help="register clock-pin slew at tt, ps")
    parser.add_argument("--macro-slew-limit", type=float, default=120.0, help="SRAM clock-pin slew at tt, ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    name = f"clock_{args.level}"

    def fail(message):
        print(f"CHECK {name} FAIL {message}")
        sys.exit(1)

    if shutil.which("openroad") is None:
        fail("no openroad on the path")
    for path in [args.db, args.settings, REPORT]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)

    # The report is written under the settings' build folder, so a copy of the
    # settings points that folder here, away from the flow's own reports.
    settings = os.path.join(args.work, f"{args.level}_settings.tcl")
    with open(settings, "w") as out:
        out.write(f"source {args.settings}\nset build_dir {os.path.abspath(args.work)}\n")

    # the flow's clock report, one corner per session
    rows = []
    logs = {}
    for corner in args.corners:
        environment = dict(os.environ, CLOCK_DB=args.db, CLOCK_CORNER=corner, FLOW_SETTINGS=settings)
        environment.pop("CLOCK_SPEF", None)
        if args.spef:
            spef = args.spef.format(corner=corner)
            if not os.path.isfile(spef):
                fail(f"{corner}: missing {spef}")
            environment["CLOCK_SPEF"] = spef
        log = os.path.join(args.work, f"{args.level}_{corner}.log")
        with open(log, "w") as out:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), REPORT],
                                    stdout=out, stderr=subprocess.STDOUT, env=environment)
        with open(log) as text:
            output = text.read()
        if result.returncode != 0:
            fail(f"{corner}: openroad exited with {result.returncode}, see {log}")
        found = ROW.findall(output)
        if not any(group == "registers" for group, *_ in found):
            fail(f"{corner}: no register row in {log}")
        rows += [(corner, *row) for row in found]
        logs[corner] = log

    print(f"{'corner':6} {'pins':9} {'count':>5} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8} {'slew ps':>8}")
    misses = []
    skews = {}
    slew_tt = 0.0
    for corner, group, count, low, mean, high, skew, slew in rows:
        kind = "register" if group == "registers" else "macro"
        print(f"{corner:6} {kind:9} {count:>5} {float(low):8.1f} {float(mean):8.1f} {float(high):8.1f} "
              f"{float(skew):8.1f} {float(slew):8.1f}")
        if kind == "register":
            skews[corner] = float(skew)
        if corner == "tt":
            limit = args.slew_limit if kind == "register" else args.macro_slew_limit
            if kind == "register":
                slew_tt = max(slew_tt, float(slew))
            if float(slew) > limit:
                misses.append(f"{kind} clock-pin slew {float(slew):.1f} ps at tt over {limit:.0f} ps, see {logs[corner]}")
    if "tt" not in args.corners:
        misses.append("no typical corner for the slew limit")

    parasitics = "extracted" if args.spef else "estimated"
    figure = "register skew " + " ".join(f"{corner} {skews[corner]:.1f}" for corner in args.corners if corner in skews)
    figure += f" ps, register slew tt {slew_tt:.1f} ps (limit {args.slew_limit:.0f}), {parasitics}"
    if misses:
        for miss in misses:
            print(f"FAIL: {miss}")
        fail(figure)
    print(f"CHECK {name} PASS {figure}")


if __name__ == "__main__":
    main()
