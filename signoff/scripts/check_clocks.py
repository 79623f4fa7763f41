#!/usr/bin/env python3
"""Insertion delay, skew in each domain and skew across ratios, from check_clocks.tcl."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
INSERTION_PS = {"clk_root": 350.0, "clk_half": 420.0, "clk_qtr": 420.0}
SKEW_PS = 80.0
TREE_LEAF_SINKS = 200
CROSSINGS = [("clk_root", "clk_half"), ("clk_root", "clk_qtr"), ("clk_half", "clk_qtr")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="slow corner Liberty, macros included")
    parser.add_argument("--rc-tcl", required=True)
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    inputs = [args.layout, args.sdc, args.rc_tcl, args.rcx_rules, *args.lef, *args.lib] + ([args.spef] if args.spef else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"check-clocks: not measured: no {missing[0]} FAIL")
        return 1
    env = dict(os.environ, CHECK_DEF=args.layout, CHECK_SDC=args.sdc, CHECK_LEFS=" ".join(args.lef),
               CHECK_LIBS=" ".join(args.lib), CHECK_RC_TCL=args.rc_tcl, CHECK_RCX_RULES=args.rcx_rules,
               CHECK_SPEF=args.spef, OMP_NUM_THREADS="1")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "check_clocks.tcl")]
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    try:
        with open(args.log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"check-clocks: timing session timed out after {args.timeout} s, see {args.log} FAIL")
        return 1
    with open(args.log) as log:
        text = log.read()
    if status != 0 or "\ndone\n" not in text or re.search(r"^\[ERROR|^Error", text, re.M):
        print(f"check-clocks: timing session failed (exit {status}), see {args.log} FAIL")
        return 1

    failed = 0
    parasitics = re.search(r"^parasitics (\w+)", text, re.M).group(1)
    largest = int(re.search(r"^largest clock net (\d+)", text, re.M).group(1))
    if largest > TREE_LEAF_SINKS:
        print(f"check-clocks: note: {args.layout} has no clock tree, one net drives {largest} sinks")
    spares = int(re.search(r"^spare (\d+)$", text, re.M).group(1))
    if spares:
        print(f"check-clocks: note: {spares} spare flops with their clocks tied, left out")
    unclocked = re.search(r"^unclocked (\d+) ?(.*)$", text, re.M)
    if int(unclocked.group(1)):
        print(f"check-clocks: {unclocked.group(1)} clock pins without one functional clock, first "
              f"{unclocked.group(2).split()[0]} FAIL")
        failed += 1
    for clock, limit in INSERTION_PS.items():
        match = re.search(rf"^domain {clock} sinks (\d+) insertion (\S+) earliest (\S+)$", text, re.M)
        if not match:
            print(f"check-clocks: {clock} has no sinks FAIL")
            failed += 1
            continue
        sinks, latest, earliest = int(match.group(1)), float(match.group(2)), float(match.group(3))
        passed = latest <= limit
        failed += 0 if passed else 1
        print(f"check-clocks: {clock} insertion {latest:.0f} ps over {sinks} sinks (limit {limit:.0f}, "
              f"{parasitics}) {'PASS' if passed else 'FAIL'}")
        skew = latest - earliest
        passed = skew <= SKEW_PS
        failed += 0 if passed else 1
        print(f"check-clocks: {clock} skew {skew:.0f} ps (limit {SKEW_PS:.0f}) {'PASS' if passed else 'FAIL'}")
    total_pairs = 0
    for first, second in CROSSINGS:
        worst = -1.0
        pairs = 0
        where = ""
        for launch, capture in ((first, second), (second, first)):
            match = re.search(rf"^cross {launch} {capture} endpoints (\d+) pairs (\d+) ports (\d+) scan (\d+) "
                              rf"worst (\S+) from (\S*) to (\S*)$", text, re.M)
            if not match:
                print(f"check-clocks: {launch} to {capture} not measured FAIL")
                failed += 1
                continue
            pairs += int(match.group(2))
            if float(match.group(5)) > worst:
                worst = float(match.group(5))
                where = f"{match.group(6)} to {match.group(7)}"
        # a ratio pair without paths has nothing to measure, but some pair must have paths
        total_pairs += pairs
        if pairs == 0:
            print(f"check-clocks: {first}<->{second} no timed register path, nothing to measure PASS")
            continue
        passed = worst <= SKEW_PS
        failed += 0 if passed else 1
        print(f"check-clocks: {first}<->{second} launch-capture skew {worst:.0f} ps over {pairs} register pairs "
              f"(limit {SKEW_PS:.0f}, worst {where}) {'PASS' if passed else 'FAIL'}")
    if total_pairs == 0:
        print("check-clocks: no timed register path crosses a ratio FAIL")
        failed += 1
    if re.search(r"^cross .* unmeasured$", text, re.M):
        print(f"check-clocks: capture pins without an arrival, see {args.log} FAIL")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
