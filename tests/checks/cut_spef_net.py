#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a SPEF with one loaded net left out")
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=1000, help="which loaded net, counted from the first")
    parser.add_argument("--load", action="store_true",
                        help="leave out one load of a net with two or more, and the wires to it, not the net")
    args = parser.parse_args()

    with open(args.spef) as text:
        spef = text.read()

    # name map, for the message
    names = {}
    header = spef.find("*NAME_MAP")
    nets_start = spef.find("*D_NET")
    if nets_start < 0:
        sys.exit(f"no *D_NET in {args.spef}")
    if 0 <= header < nets_start:
        for line in spef[header:nets_start].splitlines()[1:]:
            words = line.split(None, 1)
            if len(words) == 2:
                names[words[0]] = words[1].strip()

    # a net with an instance input among its connections
    seen = 0
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", spef[nets_start:], re.M | re.S):
        connections = match.group(0).split("*CAP")[0]
        loads = re.findall(r"^\*I (\S+) I\b", connections, re.M)
        if len(loads) < (2 if args.load else 1):
            continue
        seen += 1
        if seen < args.index:
            continue
        start = nets_start + match.start()
        end = nets_start + match.end()
        name = match.group(1)
        if args.load:
            # every line that names the load goes, so its node is never made
            load = loads[-1]
            kept = [line for line in match.group(0).splitlines(keepends=True)
                    if load not in line.split()]
            text = "".join(kept)
            message = f"cut: load {load} of net {names.get(name, name)} ({name}) left out of {args.output}"
        else:
            text = ""
            message = f"cut: net {names.get(name, name)} ({name}) left out of {args.output}"
        with open(args.output, "w") as out:
            out.write(spef[:start] + text + spef[end:])
        print(message)
        return
    sys.exit(f"{args.spef} has only {seen} loaded nets")


if __name__ == "__main__":
    main()
