#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

SESSION = "scripts/revb_exposure.tcl"
LEVELS = {"slice": "fidx_slice", "top": "fidx"}
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
LINE = re.compile(r"^EXPOSURE (\S+)(?: (.*))?$")


def fail(message):
    print(f"EXPOSURE FAIL {message}")
    sys.exit(1)


def run_session(args, level, corner, mode):
    environment = dict(os.environ, EXPOSURE_LEVEL=level, EXPOSURE_CORNER=corner, EXPOSURE_MODE=mode,
                       EXPOSURE_DB=getattr(args, f"{level}_db"), EXPOSURE_SPEF=getattr(args, f"{level}_spef"),
                       EXPOSURE_VIEWS=args.slice_views, EXPOSURE_HOLD_PS=str(args.hold_ps),
                       EXPOSURE_SLEW_PS=str(args.slew_ps))
    log = os.path.join(args.work, f"{level}_{corner}_{mode}.log")
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", SESSION],
                                stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    return log, result.returncode


def parse(log, returncode):
    """Every EXPOSURE line of a session, checked against the counts it gives."""
    with open(log) as text:
        lines = [match.groups() for match in map(LINE.match, text.read().splitlines()) if match]
    failed = [rest for key, rest in lines if key == "FAIL"]
    if failed:
        return None, failed[0]
    if returncode != 0:
        return None, f"exit {returncode}"
    keys = [key for key, _ in lines]
    for key in ["instances", "hold_count", "slew_count", "end"]:
        if keys.count(key) != 1:
            return None, f"section {key} found {keys.count(key)} times"
    result = {"hold": {}, "slew": {}}
    for key, rest in lines:
        words = (rest or "").split()
        try:
            if key == "instances":
                result["instances"] = int(words[0])
            elif key in ("hold_count", "slew_count"):
                result[key] = int(words[0])
            elif key == "hold":
                result["hold"][words[0]] = float(words[1])
            elif key == "slew":
                if words[2] not in ("data", "clock") or len(words) != 4:
                    raise ValueError(rest)
                result["slew"][words[0]] = (float(words[1]), words[2], words[3])
            elif key != "end":
                raise ValueError(key)
        except (IndexError, ValueError):
            return None, f"unparsed line: EXPOSURE {key} {rest}"
    if len(result["hold"]) != result["hold_count"] or len(result["slew"]) != result["slew_count"]:
        return None, "the listed endpoints or pins do not match their counts"
    return result, None


def main():
    parser = argparse.ArgumentParser(description="Rev B exposure: hold endpoints under 5 ps, pins over 90 ps")
    parser.add_argument("--slice-db", default="build/slice/6_final.odb")
    parser.add_argument("--slice-spef", default="build/slice/6_final.spef")
    parser.add_argument("--top-db", default="build/top/6_final.odb")
    parser.add_argument("--top-spef", default="build/top/6_final.spef")
    parser.add_argument("--slice-views", default="build/slice/views")
    parser.add_argument("--levels", nargs="+", choices=list(LEVELS), default=list(LEVELS))
    parser.add_argument("--hold-ps", type=float, default=5.0)
    parser.add_argument("--slew-ps", type=float, default=90.0)
    parser.add_argument("--allowance", type=float, default=3.0, help="percent of the level's instances")
    parser.add_argument("--work", default="build/checks/revb_exposure")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if shutil.which("openroad") is None:
        fail("no openroad on the path")
    for level in args.levels:
        for path in [getattr(args, f"{level}_db"), getattr(args, f"{level}_spef")]:
            if not os.path.isfile(path):
                fail(f"{level}: missing {path}")
    os.makedirs(args.work, exist_ok=True)

    # one corner and mode a session
    sessions = [(level, corner, mode) for level in args.levels for corner in CORNERS for mode in MODES]
    # the first failure stops the sessions not yet started
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(run_session, args, *session): session for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            if future.cancelled():
                continue
            session = futures[future]
            log = os.path.join(args.work, "_".join(session) + ".log")
            try:
                _, returncode = future.result()
                result, error = parse(log, returncode)
            except subprocess.TimeoutExpired:
                result, error = None, f"timed out after {args.timeout} s"
            if error:
                errors.append(f"{' '.join(session)}: {error}, see {log}")
                for other in futures:
                    other.cancel()
            else:
                results[session] = result
    if errors:
        fail(errors[0])

    # endpoints and pins over all corners and modes, each at its worst
    report_path = os.path.join(args.work, "exposure.rpt")
    summary = []
    with open(report_path, "w") as report:
        for level in args.levels:
            counts = {results[(level, corner, mode)]["instances"] for corner in CORNERS for mode in MODES}
            if len(counts) != 1:
                fail(f"{level}: instance counts differ between sessions: {sorted(counts)}")
            instances = counts.pop()
            allowance = int(instances * args.allowance / 100)
            hold = {}
            slew = {}
            for corner in CORNERS:
                for mode in MODES:
                    result = results[(level, corner, mode)]
                    for name, slack in result["hold"].items():
                        if name not in hold or slack < hold[name][0]:
                            hold[name] = (slack, f"{corner} {mode}")
                    for name, (value, kind, net) in result["slew"].items():
                        if name not in slew or value > slew[name][0]:
                            slew[name] = (value, kind, f"{corner} {mode}", net)
            data = {name: entry for name, entry in slew.items() if entry[1] == "data"}
            clock = {name: entry for name, entry in slew.items() if entry[1] == "clock"}
            nets = {entry[3] for entry in data.values()}

            report.write(f"{LEVELS[level]}: {instances} instances without fill and taps, "
                         f"{args.allowance:g}% is {allowance}\n")
            report.write("sessions, hold endpoints under {:g} ps and data pins over {:g} ps:\n".format(
                args.hold_ps, args.slew_ps))
            for corner in CORNERS:
                for mode in MODES:
                    result = results[(level, corner, mode)]
                    pins = sum(1 for value, kind, net in result["slew"].values() if kind == "data")
                    report.write(f"  {corner} {mode:5s} {result['hold_count']:6d} {pins:6d}\n")
            report.write(f"hold endpoints under {args.hold_ps:g} ps at any corner and mode: {len(hold)}\n")
            for name, (slack, where) in sorted(hold.items(), key=lambda item: item[1][0]):
                report.write(f"  {slack:8.2f} {where:9s} {name}\n")
            report.write(f"data pins over {args.slew_ps:g} ps at any corner and mode: {len(data)}, "
                         f"on {len(nets)} nets\n")
            for name, (value, kind, where, net) in sorted(data.items(), key=lambda item: -item[1][0]):
                report.write(f"  {value:8.2f} {where:9s} {name} on {net}\n")
            report.write(f"clock network pins over {args.slew_ps:g} ps: {len(clock)}\n")
            for name, (value, kind, where, net) in sorted(clock.items(), key=lambda item: -item[1][0]):
                report.write(f"  {value:8.2f} {where:9s} {name} on {net}\n")
            report.write("\n")

            worst_hold = min((slack for slack, _ in hold.values()), default=None)
            worst_slew = max((value for value, _, _, _ in data.values()), default=None)
            line = (f"{LEVELS[level]}: {len(hold)} hold endpoints under {args.hold_ps:g} ps"
                    + (f" (worst {worst_hold:.1f} ps)" if worst_hold is not None else "")
                    + f", {len(data)} data pins over {args.slew_ps:g} ps"
                    + (f" (worst {worst_slew:.1f} ps)" if worst_slew is not None else "")
                    + f" on {len(nets)} nets, {len(clock)} clock pins over {args.slew_ps:g} ps;"
                    + f" {len(hold) + len(data)} endpoints and pins, {len(hold) + len(nets)} endpoints and nets,"
                    + f" against {allowance} ({args.allowance:g}% of {instances} instances)")
            summary.append(line)
            print(f"EXPOSURE {line}")
    print(f"EXPOSURE report in {report_path}")


if __name__ == "__main__":
    main()
