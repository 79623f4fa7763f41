#!/usr/bin/env python3
"""Capture through the scan chains of a netlist, against the RTL's next state of the loaded state."""

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
import scan_chains  # noqa: E402

CHAINS = 16
TESTS = os.path.join(ROOT, "tests", "capture")
SRAM = re.compile(r"^fakeram")
SRAM_INPUTS = ("ce_in", "we_in", "addr_in", "wd_in")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
# the synthesized register keeps its RTL name, with a suffix for the kind of flop
REGISTER = re.compile(r"^(.*?)(?:\$\S*)?$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
# share of ones in the loaded state, one pattern after the other
DENSITIES = (0.5, 0.9, 0.1, 0.75, 0.25)


def plain(name):
    return name.lstrip("\\")


def shown(value):
    return "x" if value is None else str(value)


def fail(message):
    print(f"check-capture: {message} FAIL")
    return 1


def trace(cells, loads):
    """Each chain as a list of (flop, inversions from scan_in to its SI, inversions from its
    state to scan_out)."""
    ports = {f"scan_out[{chain}]" for chain in range(CHAINS)}
    chains = []
    seen = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        inversions = 0
        order = []
        while True:
            found = scan_chains.next_stage(cells, loads, net, ports)
            if len(found) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                raise ValueError(f"chain {chain}: after {len(order)} flops, {net} reaches {names}")
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain} ends at {name}")
                break
            if name in seen:
                raise ValueError(f"chain {chain}: {name} is in two chains or a loop")
            seen.add(name)
            order.append((name, inversions))
            connections = cells[name][1]
            net = connections.get("QN") or connections.get("Q")
            if not net:
                raise ValueError(f"chain {chain}: {name} has no output net")
            inversions += 1 if connections.get("QN") else 0
        if not order:
            raise ValueError(f"chain {chain} holds no flop")
        chains.append([(name, into % 2, (inversions - into) % 2) for name, into in order])
    return chains


def register_of(instance):
    """RTL register and bit of a flop instance: u_a.g_b[3].c_q[5]$_DFF_P_ is bit 5 of u_a.g_b[3].c_q."""
    name = REGISTER.match(plain(instance)).group(1)
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2)), True
    return name, 0, False


def hierarchical(name, escaped):
    if escaped:
        return f"dut.\\{name} "
    return "dut." + name


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prepare(args, chains, srams, work):
    """Patterns, the stimulus of both runs and the generated tasks."""
    generator = random.Random(args.seed)
    flops = [name for chain in chains for name, _, _ in chain]
    lengths = [len(chain) for chain in chains]
    shifts = max(lengths)

    registers = {}
    for flop in flops:
        register, bit, vector = register_of(flop)
        width, _ = registers.get(register, (0, vector))
        registers[register] = (max(width, bit + 1), vector)
    names = sorted(registers)
    index = {name: number for number, name in enumerate(names)}
    register_bits = max(4, -(-max(width for width, _ in registers.values()) // 4) * 4)

    patterns = []
    load_words, state_words, input_words, sram_words = [], [], [], []
    for pattern in range(args.patterns):
        density = DENSITIES[pattern % len(DENSITIES)]
        state = {flop: int(generator.random() < density) for flop in flops}
        patterns.append((density, state))

        # bit driven at shift t lands at position shifts - 1 - t
        columns = [[generator.getrandbits(1) for _ in range(shifts)] for _ in range(CHAINS)]
        for chain, members in enumerate(chains):
            for position, (name, into, _) in enumerate(members):
                columns[chain][shifts - 1 - position] = state[name] ^ into
        for count in range(shifts):
            word = sum(columns[chain][count] << chain for chain in range(CHAINS))
            load_words.append(f"{word:04x}")

        values = [0] * len(names)
        for flop, value in state.items():
            register, bit, _ = register_of(flop)
            values[index[register]] |= value << bit
        state_words += [f"{value:0{register_bits // 4}x}" for value in values]
        input_words.append(f"{generator.getrandbits(1024):0256x}")
        sram_words += [f"{generator.getrandbits(256):064x}" for _ in srams]

    write_lines(os.path.join(work, "load.hex"), load_words)
    write_lines(os.path.join(work, "state.hex"), state_words)
    write_lines(os.path.join(work, "inputs.hex"), input_words)
    write_lines(os.path.join(work, "srams.hex"), sram_words)

    write_lines(os.path.join(work, "capture_sizes.svh"), [
        f"  localparam int PATTERNS = {args.patterns};",
        f"  localparam int SHIFTS = {shifts};",
        f"  localparam int SRAMS = {max(1, len(srams))};",
        f"  localparam int REGISTERS = {len(names)};",
        f"  localparam int REGISTER_BITS = {register_bits};",
    ])

    def sram_task(escaped):
        lines = ["  task automatic deposit_srams(input int pattern);"]
        for number, sram in enumerate(srams):
            lines.append(f"    {hierarchical(sram, escaped)}.rd_out = sram_words[pattern * SRAMS + {number}];")
        lines += ["  endtask", "", "  task automatic dump_srams(input int pattern);"]
        for number, sram in enumerate(srams):
            pins = ", ".join(f"{hierarchical(sram, escaped)}.{pin}" for pin in SRAM_INPUTS)
            lines.append(f'    $fdisplay(macros, "%0d {number} %h", pattern, {{{pins}}});')
        lines.append("  endtask")
        return lines

    write_lines(os.path.join(work, "capture_netlist.svh"), sram_task(True))
    load = ["  task automatic load_state(input int pattern);"]
    dump = ["  task automatic dump_state(input int pattern);"]
    for number, name in enumerate(names):
        width, vector = registers[name]
        target = hierarchical(name, False)
        part = f"[{width - 1}:0]" if vector else "[0]"
        load.append(f"    {target} = state_words[pattern * REGISTERS + {number}]{part};")
        dump.append(f'    $fdisplay(captured, "%0d {number} %h", pattern, {target});')
    write_lines(os.path.join(work, "capture_reference.svh"),
                load + ["  endtask", ""] + dump + ["  endtask", ""] + sram_task(False))
    return patterns, names, registers


def file_list(path, cells, sources, work):
    lines = [f"-v {cell}" for cell in cells]
    lines += [f"+incdir+{TESTS}", f"+incdir+{work}"]
    lines += sources
    write_lines(path, lines)


def simulate(command, top, listing, work, log, timeout):
    full = shlex.split(command) + ["-f", listing, "--top", top, f"+capture={work}"]
    with open(log, "w") as handle:
        try:
            return subprocess.run(full, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=work).returncode
        except subprocess.TimeoutExpired:
            return "time-out"
        except OSError as error:
            handle.write(f"{error}\n")
            return "not started"


def bits_of(text, width):
    """Bits of a hex word, least significant first; None for an unknown bit."""
    bits = []
    for digit in reversed(text.strip().lower()):
        if digit in "0123456789abcdef":
            value = int(digit, 16)
            bits += [(value >> shift) & 1 for shift in range(4)]
        else:
            bits += [None] * 4
    return (bits + [0] * width)[:width]


def differing(netlist, rtl):
    """Bits of two hex words that differ or are unknown; a missing or short word counts as one."""
    width = 4 * len(rtl)
    netlist_bits, rtl_bits = bits_of(netlist, width), bits_of(rtl, width)
    wrong = [bit for bit in range(width) if netlist_bits[bit] is None or netlist_bits[bit] != rtl_bits[bit]]
    if not rtl or len(netlist) != len(rtl):
        wrong.append(-1)
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="log of the stitching step")
    parser.add_argument("--rtl", required=True, help="RTL files of the reference, in order")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command that builds and runs a file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a simulation may take")
    args = parser.parse_args()
    start = time.time()

    # chains of the netlist under test
    try:
        cells, loads = scan_chains.read_netlist(args.netlist)
        chains = trace(cells, loads)
    except (OSError, ValueError) as error:
        return fail(f"chains not traced: {error}")
    lengths = [len(chain) for chain in chains]
    total = sum(lengths)
    on_chain = {name for chain in chains for name, _, _ in chain}
    flops = [name for name, (master, _) in cells.items() if FLOP.match(master)]
    spares = [name for name in flops if scan_chains.is_spare(cells[name][1], name)]
    print(f"check-capture: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {total} of "
          f"{len(flops)} flops, in {args.netlist}")
    if spares:
        print(f"check-capture: note: {len(spares)} spare flops with tied inputs, out of the chains")

    # A flop outside the chains holds no loaded state, and its fanout would differ by chance.
    outside = [name for name in flops if name not in on_chain and name not in spares]
    if outside:
        return fail(f"{len(outside)} flops in no chain, such as {plain(outside[0])}")
    if args.report:
        try:
            with open(args.report) as handle:
                match = scan_chains.REPORT.search(handle.read())
        except OSError as error:
            return fail(f"stitch report unreadable: {error}")
        if not match:
            return fail(f"no chain summary in {args.report}")
        summary = tuple(int(value) for value in match.groups())
        if summary != (CHAINS, min(lengths), max(lengths), total):
            return fail(f"stitch report has {summary[0]} chains of {summary[1]} to {summary[2]}, "
                        f"{summary[3]} flops, unlike the netlist")

    srams = sorted(plain(name) for name, (master, _) in cells.items() if SRAM.match(master))
    models = sorted(glob.glob(os.path.join(ROOT, "models", "fakeram*.v")))
    kit = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*_RVT_*.v")))
    kit.append(os.path.join(args.cells, "empty.v"))
    rtl = [os.path.join(ROOT, path) for path in args.rtl.split()]
    needed = kit + models + rtl + [os.path.join(ROOT, "tests", "scan", "scan_cells.v")]
    missing = [path for path in needed if not os.path.isfile(path)]
    if len(kit) < 2 or not models or missing:
        return fail(f"missing model or source {missing[0] if missing else args.cells}")

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for stale in ("unload.txt", "reference.txt", "outputs.txt", "reference_outputs.txt", "macros.txt",
                  "reference_macros.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    patterns, names, registers = prepare(args, chains, srams, work)

    # Only the RVT models are in the kit, so other thresholds are read as RVT, which has the
    # same function.
    netlist = os.path.join(work, "cxb_capture.v")
    with open(args.netlist) as source, open(netlist, "w") as target:
        target.write(re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", source.read()))

    # the own clock gates and scan flops come first, so the kit's duplicates are not used
    own_cells = os.path.join(ROOT, "tests", "scan", "scan_cells.v")
    file_list(os.path.join(work, "netlist.f"), kit, [own_cells, *models, netlist,
              os.path.join(TESTS, "capture_tb.sv")], work)
    file_list(os.path.join(work, "reference.f"), kit, [own_cells, *models, *rtl,
              os.path.join(TESTS, "reference_tb.sv")], work)
    runs = (("netlist", "capture_tb"), ("reference", "reference_tb"))
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = [pool.submit(simulate, args.simulator, top, os.path.join(work, f"{side}.f"), work,
                               os.path.join(work, f"{side}.log"), args.timeout) for side, top in runs]
        statuses = [future.result() for future in futures]
    for (side, _), status in zip(runs, statuses):
        log = os.path.join(work, f"{side}.log")
        with open(log) as handle:
            ended = f"check-capture: {side} run ended" in handle.read()
        if status != 0 or not ended:
            return fail(f"{side} simulation {'timed out' if status == 'time-out' else f'exit {status}'}"
                        f"{'' if ended else ', no end line'}, see {log}")

    # captured state from both sides
    try:
        with open(os.path.join(work, "reference.txt")) as handle:
            reference = {}
            for line in handle:
                pattern, number, value = line.split()
                name = names[int(number)]
                reference[(int(pattern), name)] = bits_of(value, registers[name][0])
        with open(os.path.join(work, "unload.txt")) as handle:
            unloaded = {}
            for line in handle:
                pattern, count, value = line.split()
                unloaded[(int(pattern), int(count))] = value
        outputs = []
        for name in ("outputs.txt", "reference_outputs.txt"):
            with open(os.path.join(work, name)) as handle:
                outputs.append(dict((int(pattern), value) for pattern, value in map(str.split, handle)))
        macros = []
        for name in ("macros.txt", "reference_macros.txt"):
            with open(os.path.join(work, name)) as handle:
                macros.append(dict(((int(pattern), int(number)), value)
                                   for pattern, number, value in map(str.split, handle)))
    except (OSError, ValueError, IndexError) as error:
        return fail(f"results unreadable: {error}")

    failures = 0
    compared = 0
    for pattern, (density, state) in enumerate(patterns):
        differ = []
        changed = 0
        count = 0
        for chain, members in enumerate(chains):
            for position, (name, _, out) in enumerate(members):
                shift = len(members) - 1 - position
                word = unloaded.get((pattern, shift))
                seen = word[CHAINS - 1 - chain] if word and len(word) == CHAINS else "x"
                got = int(seen) ^ out if seen in "01" else None
                register, bit, _ = register_of(name)
                expected = reference.get((pattern, register), [None] * (bit + 1))[bit]
                count += 1
                if got is None or expected is None or got != expected:
                    differ.append((name, state[name], expected, got))
                elif got != state[name]:
                    changed += 1
        compared += count

        # outputs and macro inputs before the capture edge
        ports_differ = differing(outputs[0].get(pattern, ""), outputs[1].get(pattern, ""))
        macros_differ = []
        for number, sram in enumerate(srams):
            wrong = differing(macros[0].get((pattern, number), ""), macros[1].get((pattern, number), ""))
            if wrong:
                macros_differ.append(f"{sram} ({len(wrong)} bits)")

        verdict = "PASS" if count == total and not differ and not ports_differ and not macros_differ else "FAIL"
        failures += verdict == "FAIL"
        print(f"check-capture: pattern {pattern} (ones {density:.0%}): {count} flops compared, "
              f"{changed} changed at capture, {len(differ)} differ, {len(ports_differ)} output bits and "
              f"{len(macros_differ)} macros' inputs differ {verdict}")
        for name, loaded, expected, got in differ[:5]:
            print(f"check-capture:   {plain(name)}: loaded {loaded}, RTL {shown(expected)}, "
                  f"netlist {shown(got)}")
        for text in macros_differ[:5]:
            print(f"check-capture:   inputs of {text}")
    seconds = time.time() - start
    if compared == 0 or compared != total * args.patterns:
        return fail(f"{compared} of {total * args.patterns} bits compared")
    verdict = "FAIL" if failures else "PASS"
    print(f"check-capture: {args.patterns} patterns through {CHAINS} chains, {compared} bits compared, "
          f"{failures} patterns differ, {seconds:.0f} s {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
