#!/usr/bin/env python3
"""Spare kinds as a synthesis dont-use list"""

import argparse
import gzip
import re
import sys


def read_kinds(path):
    kinds = set()
    with open(path) as plan:
        for line in plan:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"spare_dont_use: a plan line has {len(fields)} fields, not 5: {line.strip()}")
            for item in fields[4].split():
                match = re.fullmatch(r"([A-Za-z0-9]+):([0-9]+)", item)
                if not match:
                    sys.exit(f"spare_dont_use: cannot read {item}")
                kinds.add(match.group(1))
    return kinds


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", library.read(), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--suffix", default="_ASAP7_75t_L")
    parser.add_argument("--keep", action="append", default=[], help="a further kind that synthesis may use")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    # Every cell but the spare kinds of one threshold voltage
    allowed = {kind + arguments.suffix for kind in read_kinds(arguments.plan) | set(arguments.keep)}
    cells = set()
    for path in arguments.libraries:
        found = read_cells(path)
        if not found:
            sys.exit(f"spare_dont_use: no cell in {path}")
        cells.update(found)
    missing = allowed - cells
    if missing:
        sys.exit(f"spare_dont_use: the libraries lack {' '.join(sorted(missing))}")
    print(" ".join(sorted(cells - allowed)))
    print(f"spare_dont_use: {len(allowed)} kinds allowed, {len(cells - allowed)} cells barred", file=sys.stderr)


if __name__ == "__main__":
    main()
