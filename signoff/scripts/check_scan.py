#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of the netlist and check its arrival."""

import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHAINS = 16


def fail(message):
    print(f"check-scan: {message} FAIL")
    return 1


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="log of the stitching step")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--off-chain", default="", help="flops that a metal-only change added from spares, out of the chains")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        return fail(f"no netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)

    # chain lengths and inversions from the netlist
    table = os.path.join(args.work, "chains.hex")
    command = [sys.executable, os.path.join(HERE, "scan_chains.py"), "--netlist", args.netlist, "--out", table]
    if args.off_chain:
        command += ["--off-chain", args.off_chain]
    if args.report:
        command += ["--report", args.report]
    traced = subprocess.run(command, capture_output=True, text=True, timeout=600)
    sys.stdout.write(traced.stdout)
    if traced.returncode != 0:
        return 1

    # Only the RVT models are in the kit, so other thresholds are read as RVT, which has the
    # same function.
    netlist = os.path.join(args.work, "cxb_scan.v")
    with open(args.netlist) as source:
        text = re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", source.read())
    if not os.path.isfile(netlist) or open(netlist).read() != text:
        with open(netlist, "w") as target:
            target.write(text)

    models = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*_RVT_*.v")))
    models.append(os.path.join(args.cells, "empty.v"))
    if len(models) < 2 or not all(os.path.isfile(model) for model in models):
        return fail(f"no cell models in {args.cells}")
    sram_models = sorted(glob.glob(os.path.join(ROOT, "models", "fakeram*.v")))
    objects = os.path.join(args.work, "obj")
    # the own clock gates and scan flops come first, so the kit's duplicates are not used
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_tb",
               "-j", str(args.jobs), "--threads", "1", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-SPECIFYIGN", "-Mdir", objects,
               "tests/scan/scan_cells.v", *sram_models, netlist, "tests/scan/scan_tb.sv"]
    for model in models:
        command += ["-v", model]
    build_log = os.path.join(args.work, "build.log")
    binary = os.path.join(objects, "Vscan_tb")
    sources = [path for path in command if os.path.isfile(path)] + [os.path.abspath(__file__)]
    current = os.path.isfile(binary) and all(os.path.getmtime(path) < os.path.getmtime(binary) for path in sources)
    status = 0 if current else run(command, build_log, 3600)
    if status != 0:
        return fail(f"simulation build {'timed out' if status == 'time-out' else 'failed'}, see {build_log}")

    sim_log = os.path.join(args.work, "sim.log")
    status = run([binary, f"+chains={table}", f"+verilator+seed+{args.seed}",
                  "+verilator+rand+reset+2"], sim_log, 600)
    with open(sim_log) as handle:
        lines = handle.read().splitlines()
    results = [line for line in lines if line.startswith("check-scan:")]
    for line in results:
        print(line)
    chain_lines = [line for line in results if re.match(r"check-scan: chain \d+ ", line)]
    passed = [line for line in chain_lines if line.endswith(" PASS")]
    if status != 0 or len(chain_lines) != CHAINS or len(passed) != CHAINS:
        return fail(f"{len(passed)} of {CHAINS} chains shifted (simulation exit {status}), see {sim_log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
