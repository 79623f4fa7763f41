#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="percent")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"check-slvt: not measured: {error} FAIL")
        return 1
    counts = {"R": 0, "L": 0, "SL": 0}
    for master, threshold in CELL.findall(text):
        if not PHYSICAL.match(master):
            counts[threshold] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"check-slvt: no standard cells in {args.netlist} FAIL")
        return 1

    # taps and fill have no threshold choice, so they are left out of the count
    share = 100.0 * counts["SL"] / total
    passed = share <= args.limit
    print(f"check-slvt: SLVT {share:.1f}% of {total} cells (RVT {counts['R']}, LVT {counts['L']}, "
          f"SLVT {counts['SL']}; limit {args.limit:.0f}%) {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
