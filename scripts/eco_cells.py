#!/usr/bin/env python3
"""Cell increase of a revised gate netlist over its base."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count_cells(path, top):
    counts = {}
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            match = INSTANCE.match(line)
            if in_top and match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        sys.exit(f"eco_cells: no cells found in module {top} of {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("budget", type=int)
    parser.add_argument("--top", default="odc")
    args = parser.parse_args()

    # Count both netlists
    base = count_cells(args.base, args.top)
    revised = count_cells(args.revised, args.top)
    base_total = sum(base.values())
    revised_total = sum(revised.values())
    print(f"eco_cells: {args.base}: {base_total} cells")
    print(f"eco_cells: {args.revised}: {revised_total} cells")

    # List the cell types whose count changed
    for name in sorted(set(base) | set(revised)):
        change = revised.get(name, 0) - base.get(name, 0)
        if change:
            print(f"eco_cells:   {name:32s} {change:+d}")
    base_flops = sum(count for name, count in base.items() if name.startswith(("DFF", "SDF")))
    revised_flops = sum(count for name, count in revised.items() if name.startswith(("DFF", "SDF")))
    print(f"eco_cells: flops {base_flops} -> {revised_flops} ({revised_flops - base_flops:+d})")

    # Judge the increase against the budget
    increase = revised_total - base_total
    print(f"eco_cells: increase {increase:+d} cells, budget {args.budget}")
    if increase > args.budget:
        sys.exit(f"eco_cells: the increase of {increase} cells is over the budget of {args.budget}")


if __name__ == "__main__":
    main()
