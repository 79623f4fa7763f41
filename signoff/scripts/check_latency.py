#!/usr/bin/env python3
"""Latency and throughput figures from the testbench logs."""

import argparse
import os
import sys

# figure, run, bound, upper or lower bound
FIGURES = [
    ("write_latency_cycles", "latency+read_pair", 14, "max", "cycles"),
    ("read_latency_cycles", "latency+read_pair", 12, "max", "cycles"),
    ("write_gbps", "workload", 28.8, "min", "GB/s"),
    ("write_xoff_cycles", "workload", 0, "max", "cycles"),
    ("read_gbps", "workload", 28.8, "min", "GB/s"),
    ("read_pair_gbps", "latency+read_pair", 28.8, "min", "GB/s"),
]


def read_run(path, sources):
    """The figures of one run, or the reason it can't be used."""
    if not os.path.isfile(path):
        return None, f"no log {path}"
    with open(path) as handle:
        lines = handle.read().splitlines()
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        return None, f"{path} has no passing run"
    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            fields = line.split()
            try:
                figures[fields[1]] = float(fields[2])
            except (IndexError, ValueError):
                return None, f"unparsed line in {path}: {line}"
    newer = [source for source in sources if os.path.getmtime(source) > os.path.getmtime(path)]
    if newer:
        return figures, f"{path} is older than {newer[0]}"
    return figures, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of the run logs")
    parser.add_argument("--sources", nargs="*", default=[], help="bench and RTL files the logs must be newer than")
    args = parser.parse_args()

    runs = {}
    for run in sorted({figure[1] for figure in FIGURES}):
        runs[run] = read_run(os.path.join(args.logs, f"test_{run}.log"), args.sources)
    failed = 0
    for name, run, bound, kind, unit in FIGURES:
        figures, problem = runs[run]
        if figures is not None and name not in figures:
            problem = f"no FIGURE {name} in the {run} run"
        if problem:
            stale = f" ({figures[name]:g} in that log)" if figures and name in figures else ""
            print(f"check-latency: {name} not measured: {problem}{stale} FAIL")
            failed += 1
            continue
        value = figures[name]
        passed = value <= bound if kind == "max" else value >= bound
        failed += 0 if passed else 1
        text = f"{value:g}" if unit == "cycles" else f"{value:.2f}"
        print(f"check-latency: {name} {text} {unit} ({kind} {bound:g}) {'PASS' if passed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
