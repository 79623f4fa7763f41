#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
# the chain end reaches its port through an AND with scan_en
OUTPUT_GATE = re.compile(r"^scan_out_chain\d+_gate$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)
SPARE_TIE = re.compile(r"^spare_\d+_zero$")
REPORT = re.compile(r"scan: (\d+) chains of (\d+) to (\d+) flops, (\d+) in all")


def net_name(text):
    return text.strip().replace(" ", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    # without endmodule, the search below backtracks over the rest of the file at every semicolon
    if not re.search(r"^\s*endmodule", text, re.M):
        raise ValueError(f"{path}: no endmodule")
    body = re.search(r"^\s*module\s+\w+.*?;(.*)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no module")
    text = body.group(1)
    loads = defaultdict(list)
    cells = {}
    for master, name, pins in INSTANCE.findall(text):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = dict((pin, net_name(net)) for pin, net in PIN.findall(pins))
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if not net.startswith("{") and pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                loads[net].append((name, pin))
    for target, source in ASSIGN.findall(text):
        loads[net_name(source)].append((f"assign {net_name(target)}", "A"))
        cells[f"assign {net_name(target)}"] = ("BUF_ASSIGN", {"A": net_name(source), "Y": net_name(target)})
    return cells, loads


def next_stage(cells, loads, net, ports):
    """Follow buffers and inverters from a net to the scan inputs and ports it reaches."""
    found = []
    inversions = {net: 0}
    pending = [net]
    while pending:
        current = pending.pop()
        if current in ports:
            found.append(("port", current, inversions[current]))
        for inst, pin in loads.get(current, []):
            master, connections = cells[inst]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst, inversions[current]))
            elif (BUFFER.match(master) or INVERTER.match(master) or master == "BUF_ASSIGN" or
                  (OUTPUT_GATE.match(inst) and master.startswith("AND2"))) and pin == "A":
                output = connections.get("Y")
                if output and output not in inversions:
                    inversions[output] = inversions[current] + (1 if INVERTER.match(master) else 0)
                    pending.append(output)
    return found


def trace(cells, loads, count):
    ports = {f"scan_out[{chain}]" for chain in range(count)}
    chains = []
    seen = set()
    for chain in range(count):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        while True:
            found = next_stage(cells, loads, net, ports)
            if len(found) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                raise ValueError(f"chain {chain}: after {length} flops, {net} reaches {names}")
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain} ends at {name}")
                break
            if name in seen:
                raise ValueError(f"chain {chain}: {name} is in two chains or a loop")
            seen.add(name)
            length += 1
            connections = cells[name][1]
            net = connections.get("QN") or connections.get("Q")
            inversions += 1 if connections.get("QN") else 0
            if not net:
                raise ValueError(f"chain {chain}: {name} has no output net")
        chains.append((length, inversions % 2))
    scan_flops = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)]
    spares = [name for name in scan_flops if is_spare(cells[name][1], name)]
    missing = [name for name in scan_flops if name not in seen and name not in spares]
    return chains, len(scan_flops), missing, spares


def off_chain(missing, allowed):
    """Flops that a metal-only change built from spare flops stay out of the chains when listed;
    a listed flop that is on a chain, or that the netlist lacks, is an error."""
    extra = [name for name in allowed if name not in missing]
    if extra:
        raise ValueError(f"listed as out of the chains but not found there: {extra[0]}")
    return [name for name in missing if name not in allowed]


def is_spare(connections, name):
    """A spare flop stays out of the chains: every input on its group's tie net."""
    tie = SPARE_TIE.match(connections.get("CLK", ""))
    return bool(name.startswith("spare_") and tie and
                all(connections.get(pin) == tie.group(0) for pin in ("CLK", "D", "SI", "SE")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report", help="log of the stitching step")
    parser.add_argument("--out", required=True, help="one line a chain: length and inversion (0 or 1), in hex")
    parser.add_argument("--off-chain", default="", help="comma-separated flops of a metal-only change, out of the chains")
    args = parser.parse_args()

    try:
        cells, loads = read_netlist(args.netlist)
        chains, flop_count, missing, spares = trace(cells, loads, args.chains)
        allowed = [name for name in args.off_chain.split(",") if name]
        if allowed:
            missing = off_chain(missing, allowed)
            print(f"check-scan: note: {len(allowed)} flops of the metal-only change out of the chains: {', '.join(allowed)}")
    except (OSError, ValueError) as error:
        print(f"check-scan: chains not traced: {error} FAIL")
        return 1

    lengths = [length for length, _ in chains]
    status = 0
    if spares:
        print(f"check-scan: note: {len(spares)} spare flops with tied inputs, out of the chains")
    if missing:
        print(f"check-scan: {len(missing)} of {flop_count} scan flops in no chain, first {missing[0]} FAIL")
        status = 1
    if args.report:
        try:
            with open(args.report) as handle:
                match = REPORT.search(handle.read())
        except OSError as error:
            match = None
            print(f"check-scan: stitch report unreadable: {error} FAIL")
            status = 1
        if match:
            count, shortest, longest, total = (int(value) for value in match.groups())
            agree = (count, shortest, longest, total) == (len(lengths), min(lengths), max(lengths), sum(lengths))
            print(f"check-scan: stitch report {count} chains of {shortest} to {longest}, {total} flops; "
                  f"netlist {len(lengths)} chains of {min(lengths)} to {max(lengths)}, {sum(lengths)} flops "
                  f"{'PASS' if agree else 'FAIL'}")
            status |= 0 if agree else 1
        elif status == 0:
            print(f"check-scan: no chain summary in {args.report} FAIL")
            status = 1
    with open(args.out, "w") as handle:
        for length, inverted in chains:
            handle.write(f"{length:08x}\n{inverted:08x}\n")
    print(f"check-scan: traced {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} of {flop_count} scan flops")
    return status


if __name__ == "__main__":
    sys.exit(main())
