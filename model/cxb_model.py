#!/usr/bin/env python3
"""Reference model of the bridge's traffic.

Given the bursts that the Interlaken neighbour sends, the model gives the traffic
that the bridge must produce: for every channel the MemWr lines and the MemRd lines
in issue order, the TX lines in request order with their data and error bit, and
the drop counters. Device timing does not change any of it, because every order
that the specification leaves free is kept out of the generated stimulus: each
channel owns its own address region, and a line that a channel has read is never
written again by it.
"""

import argparse
import random
import sys

MASK32 = 0xFFFF_FFFF
MASK46 = (1 << 46) - 1

F_NONE, F_BADOP, F_BADLEN, F_EARLY, F_MISSING, F_SOPIN, F_NOEOP, F_WREOP = range(8)

OP_READ = 1
OP_WRITE = 2


def mix32(v):
    v &= MASK32
    v ^= v >> 16
    v = (v * 0x85EB_CA6B) & MASK32
    v ^= v >> 13
    v = (v * 0xC2B2_AE35) & MASK32
    v ^= v >> 16
    return v


def words_to_line(words):
    line = 0
    for i, w in enumerate(words):
        line |= (w & MASK32) << (32 * i)
    return line


def init_line(addr):
    low = addr & MASK32
    high = (addr >> 32) & 0x3FFF
    return words_to_line(
        mix32(mix32((low + 0x9E37_79B9 * i) & MASK32) ^ high ^ 0x3C6E_F372) for i in range(16))


def seed_line(seed, line):
    return words_to_line(mix32(seed ^ mix32((line * 16 + i + 0x7F4A_7C15) & MASK32)) for i in range(16))


def poison_of(addr, n, hash_on):
    if (addr >> 44) & 3 == 3:
        return True
    if not hash_on:
        return False
    high = (addr >> 32) & 0x3FFF
    return mix32((addr & MASK32) ^ mix32(n ^ high ^ 0x51ED_270B)) & 0xF == 0


def addr_hash(addr):
    h = 0
    for i in range(11):
        h ^= (addr >> (4 * i)) & 0xF
    return h ^ ((addr >> 44) & 3)


class Burst:
    def __init__(self, chan, op, length, addr, seed=0, fault=F_NONE, fbeat=0, gap=0, data_lines=0, cont=False):
        self.chan = chan
        self.op = op
        self.length = length
        self.addr = addr & MASK46
        self.seed = seed & MASK32
        self.fault = fault
        self.fbeat = fbeat
        self.gap = gap
        self.data_lines = data_lines
        self.cont = cont

    def lines(self):
        return self.length // 2

    def record(self):
        word = ((self.op & 0xF) << 60) | ((self.length & 0xF) << 56) | (int(self.cont) << 55)
        word |= (self.data_lines & 7) << 52
        word |= self.addr
        return ((self.seed << 96) | ((self.gap & 0xFF) << 88) | ((self.fault & 0xFF) << 80)
                | ((self.fbeat & 0xFF) << 72) | ((self.chan & 0xFF) << 64) | word)


class Expected:
    def __init__(self, channels):
        self.memwr = [[] for _ in range(channels)]
        self.memrd = [[] for _ in range(channels)]
        self.tx = [[] for _ in range(channels)]
        self.drop_cmd = 0
        self.drop_len = 0

    def tx_err(self):
        return sum(err for lines in self.tx for (_, _, err) in lines)


def run(bursts, channels=32, poison_hash=False):
    """Expected traffic for bursts sent in list order (only the order within a channel matters)."""
    out = Expected(channels)
    memory = {}
    read_count = {}
    for b in bursts:
        c = b.chan
        if b.fault in (F_BADOP, F_BADLEN):
            out.drop_cmd += 1
            continue
        if b.op == OP_WRITE:
            good = b.lines()
            if b.fault in (F_EARLY, F_SOPIN):
                good = (b.fbeat - 1) // 2
            elif b.fault == F_MISSING:
                good = b.lines() - 1
            elif b.fault == F_WREOP:
                good = 0
            if b.fault != F_NONE:
                out.drop_len += 1
            for i in range(good):
                a = (b.addr + i) & MASK46
                data = seed_line(b.seed, i)
                out.memwr[c].append((a, data))
                memory[a] = data
        else:
            if b.fault == F_NOEOP:
                out.drop_len += 1
                continue
            n = b.lines()
            for i in range(n):
                a = (b.addr + i) & MASK46
                k = read_count.get(a, 0)
                read_count[a] = k + 1
                out.memrd[c].append((a, len(out.memwr[c]), i == n - 1))
                out.tx[c].append((a, memory.get(a, init_line(a)), int(poison_of(a, k, poison_hash))))
    return out


def generate(seed, channels=32, count=700):
    """Random mixed traffic that leaves no order free."""
    rng = random.Random(seed)
    bursts = []
    region = 64
    read_only = [set() for _ in range(channels)]
    for _ in range(count):
        c = rng.randrange(channels)
        base = (0x9 << 32) | (c << 16)
        gap = rng.choice([0] * 6 + [1, 2, 3, 7])
        n = rng.choice([1, 1, 2, 3, 4, 4])
        roll = rng.random()
        if roll < 0.47:
            start = None
            for _ in range(20):
                s = rng.randrange(region - n + 1)
                if not any((s + i) in read_only[c] for i in range(n)):
                    start = s
                    break
            if start is None:
                op, s = OP_READ, rng.randrange(region - n + 1)
            else:
                op, s = OP_WRITE, start
        else:
            op, s = OP_READ, rng.randrange(region - n + 1)
        fault, fbeat, data_lines = F_NONE, 0, 0
        f = rng.random()
        if f < 0.015:
            fault = F_BADOP
            fbeat = rng.choice([0, 3, 4, 7, 15])
            data_lines = rng.choice([0, n])
        elif f < 0.03:
            fault = F_BADLEN
            fbeat = rng.choice([0, 1, 3, 5, 9, 12])
        elif f < 0.045 and op == OP_WRITE:
            fault = F_EARLY
            fbeat = rng.randrange(1, 2 * n) if n > 1 else 1
            if n == 1:
                fault = F_MISSING
        elif f < 0.06 and op == OP_WRITE:
            fault = F_MISSING
        elif f < 0.07 and op == OP_READ:
            fault = F_NOEOP
        elif f < 0.075 and op == OP_WRITE:
            fault = F_WREOP
        length = 2 * n
        if fault == F_BADLEN:
            length = fbeat
        if fault == F_BADOP:
            op_field = fbeat
        else:
            op_field = op
        b = Burst(c, op_field if fault == F_BADOP else op, length, base + s, rng.getrandbits(32), fault, fbeat,
                  gap, data_lines)
        if fault == F_BADOP:
            b.op = op_field
        bursts.append(b)
        if op == OP_READ and fault == F_NONE:
            read_only[c].update(s + i for i in range(n))
    return bursts


def expected_records(out):
    rows = []
    for c in range(len(out.memwr)):
        for (a, data) in out.memwr[c]:
            rows.append((2 << 632) | (c << 624) | (a << 512) | data)
        for (a, need, last) in out.memrd[c]:
            rows.append((3 << 632) | (c << 624) | (int(last) << 617) | (need << 576) | (a << 512))
        for (a, data, err) in out.tx[c]:
            rows.append((1 << 632) | (c << 624) | (err << 616) | (a << 512) | data)
    rows.append((4 << 632) | (out.tx_err() << 64) | (out.drop_len << 32) | out.drop_cmd)
    return rows


def write_hex(path, rows, width, command):
    digits = width // 4
    with open(path, "w") as f:
        f.write(f"// generated by {command}\n")
        f.write(f"{len(rows):0{digits}x}\n")
        for r in rows:
            f.write(f"{r:0{digits}x}\n")


# Memory round trip up to which the stated rate holds, 32 channels.
#
# With 256-byte write bursts round robin over 32 channels, channel c sends a burst
# every 32 x 9 = 288 root cycles if the neighbour is never stopped. At threshold 7
# and a ring of 8, XOFF is 0 only while at most one entry is in use, and entries are
# freed in ring order, so lines 0 to 2 of a burst must be free before the next one.
# Line 2's last beat leaves 6 cycles after the command beat, its MemWr header at
# most 14 later, its NDR R later, and the freed entry shows in XOFF at most 10
# cycles after that. The XOFF bit that governs the next command is launched 2
# cycles before it: 6 + 14 + R + 10 <= 288 - 2, so R <= 256 root cycles.
#
# A read tag is held from the slot choice (2 cycles before the MemRd) through R,
# the 12-cycle read bound, one more TX beat and up to 5 cycles until it is offered
# again: R + 20. At 0.4 lines a cycle the 128 tags allow 320 cycles, so R <= 300.
# At 32 channels an even load holds 2 reserved and 2 shared tags a channel.
#
# The bound is 256 root cycles (227.6 ns). It is a sufficient condition: the
# bridge drains 4 lines in 10 cycles, not 9, so the rate holds a little beyond it
# (the workload run with +rtt=N measures it).
def round_trip_bound(channels=32, ring=8, threshold=7, tags=128, reserved=2, cap=16,
                     write_latency=14, ndr_to_xoff=10, reaction=2, read_latency=12, tag_overhead=8):
    period = channels * 9 if channels == 32 else channels * 9 * (1 + (ring - threshold) // 4)
    lines_freed = 4 - (ring - threshold) % 4
    write_bound = period - reaction - (2 * lines_freed + write_latency + ndr_to_xoff)
    per_channel = tags // channels
    usable = tags if reserved + cap >= per_channel else channels * (reserved + cap)
    read_bound = int(usable / 0.4) - (read_latency + tag_overhead)
    return min(write_bound, read_bound), write_bound, read_bound


def self_test():
    failures = []

    def check(cond, what):
        if not cond:
            failures.append(what)

    check(mix32(0x12345678) == 0xE37CD1BC, "mix32 reference value")
    ch = 3
    a = 0x10_0000
    bursts = [
        Burst(ch, OP_WRITE, 4, a, seed=11),
        Burst(ch, OP_READ, 2, a + 1),
        Burst(ch, OP_WRITE, 8, a + 8, seed=12, fault=F_EARLY, fbeat=5),
        Burst(ch, OP_WRITE, 4, a + 16, seed=13, fault=F_MISSING),
        Burst(ch, OP_READ, 2, a + 20, fault=F_NOEOP),
        Burst(ch, 7, 2, a, fault=F_BADOP, fbeat=7),
        Burst(ch, OP_READ, 3, a, fault=F_BADLEN, fbeat=3),
        Burst(ch, OP_READ, 4, (3 << 44) | 5),
        Burst(ch, OP_WRITE, 4, a + 24, seed=14, fault=F_WREOP),
    ]
    out = run(bursts)
    check([x[0] for x in out.memwr[ch]] == [a, a + 1, a + 8, a + 9, a + 16], "MemWr lines kept by the faults")
    check(out.tx[ch][0] == (a + 1, seed_line(11, 1), 0), "read returns the earlier write")
    check(out.memrd[ch][0] == (a + 1, 2, True), "read waits for the two earlier writes")
    check(out.drop_cmd == 2 and out.drop_len == 4, "drop counters")
    check(out.tx_err() == 2, "poison region gives err on both lines")
    wrap = run([Burst(0, OP_WRITE, 4, MASK46, seed=5)])
    check([x[0] for x in wrap.memwr[0]] == [MASK46, 0], "line address wraps at 46 bits")
    check(addr_hash(0x11) == addr_hash(0x0), "hash folds nibbles")
    gen = generate(1, count=200)
    seen = {}
    for b in gen:
        if b.op == OP_READ and b.fault == F_NONE:
            for i in range(b.lines()):
                seen.setdefault(b.chan, set()).add(b.addr + i)
        if b.op == OP_WRITE and b.fault == F_NONE:
            check(not any(b.addr + i in seen.get(b.chan, set()) for i in range(b.lines())),
                  "generator writes a line that its channel has read")
    bound, wb, rb = round_trip_bound()
    check((bound, wb, rb) == (256, 256, 300), "round-trip bound at 32 channels")
    check(round_trip_bound(16, 16, 7, 128, 4)[1] == 400, "write bound at 16 channels")
    for f in failures:
        print("FAIL", f)
    print("self-test", "failed" if failures else "passed", f"(round-trip bound {bound} root cycles)")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--gen", metavar="DIR", help="write random_sN_stim.hex and random_sN_expect.hex into DIR")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--channels", type=int, default=32)
    parser.add_argument("--count", type=int, default=700)
    parser.add_argument("--bound", action="store_true", help="print the round-trip bound")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.bound:
        bound, wb, rb = round_trip_bound(args.channels, 256 // args.channels, 7, 128,
                                         2 if args.channels == 32 else 4)
        print(f"round-trip bound {bound} root cycles (writes {wb}, reads {rb})")
        return 0
    if args.gen:
        bursts = generate(args.seed, args.channels, args.count)
        out = run(bursts, args.channels, poison_hash=True)
        command = (f"model/cxb_model.py --gen {args.gen} --seed {args.seed} --channels {args.channels} "
                   f"--count {args.count}")
        write_hex(f"{args.gen}/random_s{args.seed}_stim.hex", [b.record() for b in bursts], 128, command)
        write_hex(f"{args.gen}/random_s{args.seed}_expect.hex", expected_records(out), 640, command)
        lines = sum(len(x) for x in out.tx)
        writes = sum(len(x) for x in out.memwr)
        print(f"{len(bursts)} bursts: {writes} write lines, {lines} read lines, "
              f"{out.drop_cmd} dropped at the command, {out.drop_len} with a wrong beat count, "
              f"{out.tx_err()} lines with err")
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
