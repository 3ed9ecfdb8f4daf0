#!/usr/bin/env python3
import argparse
import sys

from fidx_model import (C0, D_SHIFTS, POLY, SLICES, Record, flow_select, position,
                        single_poly_hash, C_SRC, slice_constant)

KEY_WIDTHS = {"ipv4": 32, "portproto": 40, "full": 128}


def rank(vectors):
    pivots = {}
    for vector in vectors:
        while vector:
            top = vector.bit_length() - 1
            if top not in pivots:
                pivots[top] = vector
                break
            vector ^= pivots[top]
    return len(pivots)


def map_columns(constant, width):
    return [position(1 << i, constant) for i in range(width)]


def pair_ranks(shifts, base=C0):
    constants = [slice_constant(s, shifts, base) for s in range(SLICES)]
    results = []
    for s in range(SLICES):
        for t in range(s + 1, SLICES):
            difference = constants[s] ^ constants[t]
            ranks = {name: rank(map_columns(difference, width)) for name, width in KEY_WIDTHS.items()}
            results.append((s, t, ranks))
    return results


def joint_ranks(shifts, base=C0):
    constants = [slice_constant(s, shifts, base) for s in range(SLICES)]
    ranks = {}
    for name in ("ipv4", "portproto"):
        columns = []
        for i in range(KEY_WIDTHS[name]):
            stacked = 0
            for constant in constants:
                stacked = (stacked << 15) | position(1 << i, constant)
            columns.append(stacked)
        ranks[name] = rank(columns)
    return ranks


def ipv4(text):
    value = 0
    for part in text.split("."):
        value = (value << 8) | int(part)
    return value


# Each pair differs by x^j * p in the 296-bit key, so a hash that reduced the
# whole key by p would give both flows one slice, index and tag.
def multiple_pairs():
    base = Record(src_addr=ipv4("10.0.0.1"), dst_addr=ipv4("10.0.1.2"),
                  src_port=1000, dst_port=80, protocol=6)
    across_src_dst = Record(src_addr=ipv4("10.0.0.134"), dst_addr=ipv4("10.0.1.3"),
                            src_port=1000, dst_port=80, protocol=6)
    across_dst_pp = Record(src_addr=ipv4("10.0.0.1"), dst_addr=ipv4("10.0.1.133"),
                           src_port=1001, dst_port=80, protocol=6)
    return [(0, base, across_src_dst), (128, base, across_dst_pp)]


def check_pair(shift, first, second, hash_select=flow_select):
    failures = []
    if first.key ^ second.key != POLY << shift:
        failures.append(f"pair x^{shift}*p: keys differ by {first.key ^ second.key:#x}")
    a = hash_select(first)
    b = hash_select(second)
    if a[1] == b[1]:
        failures.append(f"pair x^{shift}*p: same index {a[1]}")
    if a[2] == b[2]:
        failures.append(f"pair x^{shift}*p: same tag {a[2]:#x}")
    return failures, a, b


def single_poly_select(record):
    h = single_poly_hash(record.key, C_SRC)
    return (((h >> 28) & 0xFF) * 6) >> 8, h & 0xFF, (h >> 8) & 0xFFFFF


def run_checks(shifts=D_SHIFTS, base=C0, hash_select=flow_select, report=print):
    failures = []

    report("pair  ipv4 portproto full")
    for s, t, ranks in pair_ranks(shifts, base):
        report(f"{s}-{t}   {ranks['ipv4']:4} {ranks['portproto']:9} {ranks['full']:4}")
        for name, value in ranks.items():
            if value != 15:
                failures.append(f"slices {s} and {t}: rank {value} on {name} keys")

    joint = joint_ranks(shifts, base)
    report(f"all   {joint['ipv4']:4} {joint['portproto']:9}")
    for name in ("ipv4", "portproto"):
        if joint[name] != KEY_WIDTHS[name]:
            failures.append(f"six slices together: rank {joint[name]} on {name} keys")

    for shift, first, second in multiple_pairs():
        pair_failures, a, b = check_pair(shift, first, second, hash_select)
        report(f"x^{shift}*p pair: slice/index/tag {a[0]}/{a[1]}/{a[2]:05x} and {b[0]}/{b[1]}/{b[2]:05x}")
        failures.extend(pair_failures)

    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shifts", type=int, nargs=3, default=list(D_SHIFTS),
                        help="powers of x used for d0, d1 and d2")
    parser.add_argument("--single-poly", action="store_true",
                        help="hash the whole 5-tuple as one polynomial")
    args = parser.parse_args()

    hash_select = single_poly_select if args.single_poly else flow_select
    failures = run_checks(tuple(args.shifts), hash_select=hash_select)
    for failure in failures:
        print("FAIL", failure)
    print("constants", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
