#!/usr/bin/env python3
"""usage: synth_counts.py LABEL=synth_stat.txt ..."""
import re
import sys


def hierarchy_counts(path):
    tree = open(path).read().split("=== design hierarchy ===")[1]
    tree = tree.split("Area including submodules.")[1]
    counts = {}
    for line in tree.splitlines()[2:]:
        match = re.match(r"^\s+(\d+)\s+\S+( +)(\S+)$", line)
        if not match:
            break
        count, indent, name = int(match.group(1)), len(match.group(2)), match.group(3)
        if not counts:
            counts["total"] = count
        else:
            module, _, instance = name.partition("$")
            instance = instance.split(".", 1)[1] if instance else name
            counts[f"{module} ({instance})"] = counts.get(f"{module} ({instance})", 0) + count
    own = counts["total"] - sum(count for key, count in counts.items() if key != "total")
    counts["fidx_slice (own cells)"] = own
    macros = sum(count for key, count in counts.items() if key.startswith("fidx_ram_"))
    counts["total, macros aside"] = counts["total"] - macros
    return counts


def main():
    columns = [argument.split("=", 1) for argument in sys.argv[1:]]
    tables = [(label, hierarchy_counts(path)) for label, path in columns]
    rows = []
    for _, counts in tables:
        for key in counts:
            if key not in rows and not key.startswith(("fidx_ram_", "fidx_clock_gate")):
                rows.append(key)
    rows = [row for row in rows if not row.startswith("total")] + ["total", "total, macros aside"]
    width = max(len(row) for row in rows)
    print(f"{'module':<{width}}" + "".join(f"{label:>10}" for label, _ in tables))
    for row in rows:
        print(f"{row:<{width}}" + "".join(f"{counts.get(row, 0):>10}" for _, counts in tables))


if __name__ == "__main__":
    main()
