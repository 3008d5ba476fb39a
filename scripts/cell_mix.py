#!/usr/bin/env python3
"""Cell count and threshold mix of a gate netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DRIVE_ONLY = re.compile(r"^(BUF|HB\d|TIEHI|TIELO)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="odc")
    parser.add_argument("--max-slvt-percent", type=float, default=25.0)
    args = parser.parse_args()

    print(f"cell_mix: reading {args.netlist}")
    counts = {}
    in_top = False
    with open(args.netlist) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == args.top
                continue
            match = INSTANCE.match(line)
            if in_top and match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        sys.exit(f"cell_mix: no cells found in module {args.top} of {args.netlist}")
    unknown = sorted(name for name in counts if not name.endswith(("_L", "_SL", "_R")) and not name.startswith("fakeram"))
    if unknown:
        sys.exit(f"cell_mix: cells of no known kit library: {', '.join(unknown)}")

    standard = {name: count for name, count in counts.items() if not name.startswith("fakeram") and not PHYSICAL.match(name)}
    cells = sum(standard.values())
    logic = sum(count for name, count in standard.items() if not DRIVE_ONLY.match(name))
    slvt = sum(count for name, count in standard.items() if name.endswith("_SL"))
    macros = sum(count for name, count in counts.items() if name.startswith("fakeram"))
    share = 100.0 * slvt / cells
    print(f"cell_mix: {cells} standard cells, {logic} logic cells (buffers and ties aside), {macros} macros")
    print(f"cell_mix: {slvt} SLVT cells, {share:.1f}% of the standard cells (at most {args.max_slvt_percent:g}%)")
    if share > args.max_slvt_percent:
        sys.exit("cell_mix: FAIL, too many SLVT cells")
    print("cell_mix: PASS")


if __name__ == "__main__":
    main()
