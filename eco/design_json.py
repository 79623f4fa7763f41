#!/usr/bin/env python3
"""Writes the design description of the patched sources: design.json with its RTL and bench files
taken from the patched copy."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("design")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if not path.startswith(("rtl/", "tb/")):
            return path
        patched = os.path.join(args.src, path)
        if not os.path.exists(patched):
            sys.exit(f"design_json: {patched} is missing")
        return patched

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
