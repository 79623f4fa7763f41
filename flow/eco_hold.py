#!/usr/bin/env python3
"""Holds or frees the wiring of every net but the changed ones in a DEF of the change.

hold:    ROUTED wiring of every net not in --nets becomes FIXED, which the router keeps as it is.
release: FIXED wiring in the nets section becomes ROUTED again, after the components, pins and
         special nets have been compared with --start, so that no cell, pin or supply wire moved.
"""
import argparse
import sys


def sections(path, names):
    """Text of the named DEF sections, each from its header line to its END line."""
    found = {name: [] for name in names}
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(" ", 1)[0].strip()
            if current is None and word in found:
                current = word
            if current is not None:
                found[current].append(line)
                if line.startswith("END " + current):
                    current = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["hold", "release"])
    parser.add_argument("--nets", help="changed nets, one a line (hold)")
    parser.add_argument("--start", help="DEF of the start, for the comparison (release)")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    changed = set()
    if args.mode == "hold":
        with open(args.nets) as handle:
            changed = {line.strip() for line in handle if line.strip()}
        if not changed:
            sys.exit("eco_hold: no changed nets")
    else:
        compared = ["COMPONENTS", "PINS", "SPECIALNETS"]
        start = sections(args.start, compared)
        result = sections(args.input, compared)
        for name in compared:
            if not start[name]:
                sys.exit(f"eco_hold: {args.start} has no {name} section")
            if start[name] != result[name]:
                sys.exit(f"eco_hold: {name} of {args.input} differ from the start")

    in_nets = False
    net = None
    count = 0
    with open(args.input) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets:
                text = line.lstrip()
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                if args.mode == "hold" and "+ ROUTED" in line and net not in changed:
                    line = line.replace("+ ROUTED", "+ FIXED")
                    count += 1
                elif args.mode == "release" and "+ FIXED" in line:
                    line = line.replace("+ FIXED", "+ ROUTED")
                    count += 1
            target.write(line)
    print(f"eco_hold: {args.mode}: {count} nets")


if __name__ == "__main__":
    main()
