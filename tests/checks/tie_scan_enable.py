#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one flop's scan enable tied high")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()

    # first flop of the chain, whose SI comes from the chain's scan_in port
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
    flop = flops[0].replace("\\", "")

    with open(args.netlist) as text:
        netlist = text.read()
    start = re.search(r"\s\\?" + re.escape(flop) + r"\s*\(", netlist)
    if not start:
        sys.exit(f"flop {flop} not found in {args.netlist}")
    end = netlist.index(");", start.end())
    instance = netlist[start.start():end]
    tied, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b1)", instance, count=1)
    if count != 1:
        sys.exit(f"flop {flop} has no SE connection")
    with open(args.output, "w") as out:
        out.write(netlist[:start.start()] + tied + netlist[end:])
    print(f"tie: {flop} SE tied high, first flop of chain {args.chain}")


if __name__ == "__main__":
    main()
