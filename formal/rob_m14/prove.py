#!/usr/bin/env python3
"""Prove that a beat-0 word of the reorder tracker is never sent after an earlier read of its slot.

Mutant 14 makes every beat-0 read of an even tag also write the DRS bus into the slot that it
reads, so this invariant of the unchanged tracker is what keeps the mutant from the west port.
The model is the tracker and the egress on the root clock, with the divider of the RTL and one
tracked even tag, and a flag that is set by a beat-0 read of that tag and cleared by its beat-0
DRS write. The lemmas task proves the claim by induction, the search task looks for a
counterexample from power-up to a fixed depth, and the reach task shows that the assumptions
leave a read of the tracked tag and its DRS possible. A counterexample, an undecided induction,
an unreached cover, a time-out, a source line that is not found or a tool error fails the run.
"""

import argparse
import pathlib
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
RTL = ["rtl/cxb_egress.sv", "rtl/cxb_clkgen.sv", "rtl/cxb_clock_mux.sv", "rtl/cxb_clock_gate.sv",
       "rtl/cxb_reset_sync.sv", "rtl/cxb_sync.sv", "rtl/cxb_register_gate.sv", "rtl/cxb_sram_64x256.sv"]
MINE = ["rob_m14.sv", "rob_lemmas.svh"]
SOURCES = ["rob_model.sv", "rob_m14.sv"] + [pathlib.Path(r).name for r in RTL]

# the connection that the mutant changes, which the flag of the model follows
MUTANT_LINE = "    .we    (first_write[0]),\n"

# every half-rate register loads in the root cycle that ends at a half edge, and each
# successor gate becomes the clock enable of its registers
REWRITES = [
    ("module cxb_rob #(", "module rob_model #(", 1),
    ("always_ff @(posedge clk_half) begin", "always_ff @(posedge clk_half) if (half_en) begin", 3),
    ("always_ff @(posedge successor_clk) begin",
     "always_ff @(posedge clk_root) if (successor_load[b] | scan_en) begin", 1),
]

SBY = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_slang --unroll-limit=100000 {defines}-G NUM_CHANNELS={channels} --top rob_m14 {sources}
chformal -remove t:$check a:src=rob_model.sv* %i
chformal -remove t:$check a:src=cxb_egress.sv* %i
{formal}
prep -top rob_m14
cutpoint -blackbox
opt_clean

[files]
{files}
"""

# name, mode, depth, defines, formal cells removed, result line that passes
TASKS = [
    ("lemmas", "prove", 4, "", "chformal -remove -cover", "successful proof by k-induction"),
    ("search", "bmc", 10, "-D CLAIM_ONLY ", "chformal -remove -cover", "DONE (PASS, rc=0)"),
    ("reach", "cover", 20, "", "chformal -remove -assert", "DONE (PASS, rc=0)"),
]


def rewrite(text, old, new, what, count=1):
    found = text.count(old)
    if found != count:
        sys.exit(f"prove: {what}: '{old.strip()}' found {found} times, expected {count}")
    return text.replace(old, new)


def run_task(work, task, channels, timeout, defines):
    name, mode, depth, own_defines, formal, expect = task
    defines = own_defines + defines
    sby = work / f"{name}.sby"
    sby.write_text(SBY.format(mode=mode, depth=depth, defines=defines, channels=channels, formal=formal,
                              sources=" ".join(SOURCES),
                              files="\n".join(str(work / "src" / s) for s in SOURCES + MINE[1:])))
    log = work / f"{name}.log"
    start = time.time()
    with log.open("w") as out:
        process = subprocess.Popen(["sby", "-f", str(sby)], cwd=work, stdout=out, stderr=subprocess.STDOUT)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # a terminated run stops its own solvers, which a kill would leave running
            process.terminate()
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                process.kill()
            return False, f"FAIL {name}: no result after {timeout} s, see {log}"
    seconds = round(time.time() - start)
    text = log.read_text()
    if status == 0 and "DONE (PASS, rc=0)" in text and expect in text:
        what = {"cover": "every cover reached", "bmc": f"no counterexample in {depth} root cycles"}.get(mode, "proved by induction")
        return True, f"PASS {name}: {what}, {seconds} s"
    failed = [line.split("summary:")[1].strip() for line in text.splitlines()
              if "summary:" in line and ("failed" in line or "returned" in line or "unreached" in line)]
    detail = "; ".join(failed) if failed else "no result line"
    return False, f"FAIL {name}: exit {status}, {seconds} s: {detail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder for the run, emptied first")
    parser.add_argument("--channels", type=int, default=4, help="NUM_CHANNELS")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each task")
    parser.add_argument("--defines", default="", help="extra read_slang defines, such as -D NO_READY_RULE")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    src = work / "src"
    src.mkdir(parents=True)

    text = (ROOT / "rtl" / "cxb_rob.sv").read_text()
    rewrite(text, MUTANT_LINE, MUTANT_LINE, "changed line")
    for old, new, count in REWRITES:
        text = rewrite(text, old, new, "tracker copy", count)
    (src / "rob_model.sv").write_text(text)
    for name in MINE:
        shutil.copy(HERE / name, src)
    for name in RTL:
        shutil.copy(ROOT / name, src)

    if shutil.which("sby") is None:
        print("FAIL tools: sby is not installed")
        return 1

    defines = args.defines + " " if args.defines else ""
    failed = False
    for task in TASKS:
        passed, line = run_task(work, task, args.channels, args.timeout, defines)
        print(line, flush=True)
        failed |= not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
