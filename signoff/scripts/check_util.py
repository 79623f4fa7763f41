#!/usr/bin/env python3
"""Utilization of the floorplan and the placed design against the starting utilization."""

import argparse
import glob
import gzip
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_lefs(patterns):
    sizes = {}
    sites = {}
    paths = [path for pattern in patterns for path in sorted(glob.glob(pattern))]
    if not paths:
        raise ValueError(f"no LEF in {' '.join(patterns)}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^(MACRO|SITE) (\S+)(.*?)^END \2", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                target = sizes if kind == "MACRO" else sites
                target[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def read_area(text, path, sizes):
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise ValueError(f"{path}: no components")
    masters = re.findall(r"^\s*- (\S+) (\S+)", components.group(2), re.M)
    if len(masters) != int(components.group(1)):
        raise ValueError(f"{path}: {len(masters)} of {components.group(1)} components read")
    area = 0.0
    unknown = set()
    for _, master in masters:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    if unknown:
        raise ValueError(f"{path}: no LEF size for {', '.join(sorted(unknown)[:5])}")
    return area


def utilization(path, sizes, sites, cells=None):
    """Cell and macro area over the core, the box of the rows."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
    if not (units and rows):
        raise ValueError(f"{path}: no units or rows")
    scale = float(units.group(1))
    site = rows[0][0]
    if site not in sites:
        raise ValueError(f"{path}: no LEF size for site {site}")
    left = min(int(row[1]) for row in rows) / scale
    bottom = min(int(row[2]) for row in rows) / scale
    right = max(int(row[1]) + int(row[3]) * int(row[4]) for row in rows) / scale
    top = max(int(row[2]) for row in rows) / scale + sites[site][1]
    core_area = (right - left) * (top - bottom)

    if cells:
        with open(cells) as handle:
            area = read_area(handle.read(), cells, sizes)
    else:
        area = read_area(text, path, sizes)
    return 100.0 * area / core_area, right - left, top - bottom


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--netlist", help="DEF of the netlist that the floorplan was sized from")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, wildcards allowed")
    parser.add_argument("--start", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    args = parser.parse_args()

    try:
        sizes, sites = read_lefs(args.lef)
        start, width, height = utilization(args.floorplan, sizes, sites)
        placed, _, _ = utilization(args.placed, sizes, sites)
        sized = utilization(args.floorplan, sizes, sites, args.netlist)[0] if args.netlist else None
    except (OSError, ValueError) as error:
        print(f"check-util: not measured: {error} FAIL")
        return 1

    # placed figure for the record; taps and fill are not counted
    print(f"check-util: placed utilization {placed:.1f}% of the {width:.1f} x {height:.1f} um core "
          f"(start {args.start:.0f}%, report only)")
    if sized is not None:
        print(f"check-util: netlist that sized the floorplan {sized:.1f}% of the same core (report only)")
    passed = abs(start - args.start) <= args.tolerance
    print(f"check-util: floorplan utilization {start:.1f}% (limit {args.start:.0f} +- {args.tolerance:.0f}) "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
