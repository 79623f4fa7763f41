#!/usr/bin/env python3
"""Compare the clock figures and the static drop of a layout with spare cells against the same
layout built without them from the same clock tree database."""

import argparse
import json
import re
import sys

# largest cost that the spare groups may have, in ps of clock figures and in points of drop
CLOCK_PS = 3.0
DROP_POINTS = 0.05
CLOCKS = ("clk_root", "clk_half", "clk_qtr")
CROSSINGS = (("clk_root", "clk_half"), ("clk_root", "clk_qtr"), ("clk_half", "clk_qtr"))


def clock_figures(path):
    """Insertion, skew and cross-ratio skew in ps from the log of the clock check's timing session."""
    with open(path) as handle:
        text = handle.read()
    if "\ndone\n" not in text:
        raise ValueError(f"{path} is not a finished clock session")
    figures = {}
    for clock in CLOCKS:
        match = re.search(rf"^domain {clock} sinks (\d+) insertion (\S+) earliest (\S+)$", text, re.M)
        if not match:
            raise ValueError(f"{path} has no figures for {clock}")
        figures[f"{clock} insertion"] = float(match.group(2))
        figures[f"{clock} skew"] = float(match.group(2)) - float(match.group(3))
    for first, second in CROSSINGS:
        worst = None
        for launch, capture in ((first, second), (second, first)):
            match = re.search(rf"^cross {launch} {capture} endpoints \d+ pairs (\d+) .* worst (\S+) from", text, re.M)
            if not match:
                raise ValueError(f"{path} has no crossing from {launch} to {capture}")
            if int(match.group(1)):
                worst = max(worst or 0.0, float(match.group(2)))
        if worst is not None:
            figures[f"{first}<->{second} skew"] = worst
    return figures


def drop_figures(path):
    """Static drop of each rail in percent of the supply, from a sign-off report of the drop group."""
    with open(path) as handle:
        report = json.load(handle)
    figures = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([\d.]+) %", item.get("text", ""))
        if match and value:
            figures[f"{match.group(1)} drop"] = float(value.group(1))
    if not figures:
        raise ValueError(f"{path} has no drop figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", nargs=2, required=True, metavar=("WITH", "WITHOUT"),
                        help="logs of the clock check on the layout with spares and on the one without")
    parser.add_argument("--drop", nargs=2, required=True, metavar=("WITH", "WITHOUT"),
                        help="sign-off reports of the drop group on the two layouts")
    args = parser.parse_args()

    try:
        clocks = [clock_figures(path) for path in args.clocks]
        drops = [drop_figures(path) for path in args.drop]
    except (OSError, ValueError) as error:
        print(f"spare cost: not measured: {error} FAIL")
        return 1

    failed = 0
    rows = [(name, unit, limit, figures) for figures, unit, limit in ((clocks, "ps", CLOCK_PS), (drops, "%", DROP_POINTS))
            for name in figures[1]]
    for name, unit, limit, (spared, bare) in rows:
        if name not in spared:
            print(f"spare cost: {name} measured without spares only FAIL")
            failed += 1
            continue
        cost = spared[name] - bare[name]
        passed = cost <= limit
        failed += 0 if passed else 1
        print(f"spare cost: {name:24} {spared[name]:8.2f} {unit} with spares, {bare[name]:8.2f} {unit} without, "
              f"{cost:+.2f} (at most +{limit}) {'PASS' if passed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
