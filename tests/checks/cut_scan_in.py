#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one flop's scan input tied low")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=1)
    args = parser.parse_args()

    # middle flop of the chain, as the slice's chain file lists it
    flops = []
    current = None
    with open(args.chains) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
            elif current == args.chain and words[0] not in ("slice", "lockup"):
                flops.append(words[-1] if words[0] == "flop" else words[0])
    if not flops:
        sys.exit(f"chain {args.chain} not found in {args.chains}")
    flop = flops[len(flops) // 2].replace("\\", "")

    with open(args.netlist) as text:
        netlist = text.read()
    start = re.search(r"\s\\?" + re.escape(flop) + r"\s*\(", netlist)
    if not start:
        sys.exit(f"flop {flop} not found in {args.netlist}")
    end = netlist.index(");", start.end())
    instance = netlist[start.start():end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance, count=1)
    if count != 1:
        sys.exit(f"flop {flop} has no SI connection")
    with open(args.output, "w") as out:
        out.write(netlist[:start.start()] + cut + netlist[end:])
    print(f"cut: {flop} SI tied low in chain {args.chain}, position {len(flops) // 2} of {len(flops)}")


if __name__ == "__main__":
    main()
