#!/usr/bin/env python3
"""Prove that mutant 106 of the packer gives the outputs of the unchanged packer.

The mutant sets the term 3 < queue_count of the packer's line view (lines_all) to 0, so that
entry 3 of the view no longer reads queue entry 3. The view feeds only the bank read buffers and
the line queue, and the queue only the view. The packer copy carries the RTL and, beside it, the
changed view with its own copies of those registers, loaded as the RTL loads them.

The lemmas task proves by induction, with every input of the packer free after a half reset in
the first cycle, that queue_count never exceeds three, together with the counter relations that
make the bound inductive. The change task takes the lemmas as proved and shows by induction that
after the first cycle the changed view and bank read buffers equal the RTL's, and the queue
copies agree below queue_count. The rest of the mutant is the packer's own logic on the same
state, so its outputs are the packer's. The reach task shows that three queued lines are
reached. A counterexample, an undecided induction, an unreached cover, a time-out, a change that
does not apply or a tool error fails the run.
"""

import argparse
import os
import pathlib
import shutil
import signal
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
WRAPPERS = ["rtl/cxb_register_gate.sv", "rtl/cxb_m2s_credits.sv"]
SOURCES = ["packer_copy.sv", "packer_check.sv"] + [pathlib.Path(w).name for w in WRAPPERS]
INCLUDES = ["packer_lemmas.svh"]

MUTANT = ("if (3'(i) < queue_count) begin", "if ((3'(i) < queue_count) & (i != 3)) begin")

# the line view, from its first line up to the line after it, the registers that it loads, and
# where the changed copies go
VIEW = ("    lines_all = '0;\n", "    lines_total = ")
READS = """    bank_rd_buf[0] <= queue_half ? lines_all[1] : lines_all[0];
    bank_rd_buf[1] <= lines_all[0];
    for (int q = 0; q < 4; q++) begin
      queue[q] <= (pops != 2'd0) ? lines_all[q+1] : lines_all[q];
    end
"""
DECLARE = ["  logic [5:0][7:0] lines_all;\n", "  logic [3:0][7:0] queue;\n"]
BLOCK = "  // bank read requests\n"
USES = [("lines_all", 10), ("queue[", 2), ("bank_rd_buf", 3)]

# the store entry gate becomes the clock enable of its registers, as the gate passes the edge
# while its enable or test enable is high
GATE = ("always_ff @(posedge store_clk) begin",
        "always_ff @(posedge clk_half) if (store_load[e] | scan_en) begin")

SBY = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_slang {defines}-G NUM_CHANNELS={channels} -G QUEUE_MAX={bound} --top packer_check {sources}
chformal -remove t:$check a:src=packer_copy.sv* %i
chformal -remove t:$check a:src=cxb_m2s_credits.sv* %i
{formal}
prep -top packer_check
cutpoint -blackbox
opt_clean

[files]
{files}
"""

# name, mode, depth, defines, formal cells changed, result line that passes
TASKS = [
    ("lemmas", "prove", 8, "", "chformal -remove -cover", "successful proof by k-induction"),
    ("change", "prove", 8, "-D CHANGE ",
     "chformal -remove -cover\nchformal -assert2assume t:$check a:src=packer_lemmas.svh* %i",
     "successful proof by k-induction"),
    ("reach", "cover", 12, "-D REACH ", "chformal -remove -assert", "DONE (PASS, rc=0)"),
]


def rewrite(text, old, new, count, what):
    found = text.count(old)
    if found != count:
        sys.exit(f"prove: {what}: '{old.strip()}' found {found} times, expected {count}")
    return text.replace(old, new)


def write_copy(src, old, new):
    text = (ROOT / "rtl" / "cxb_packer.sv").read_text()
    text = rewrite(text, "module cxb_packer #(", "module packer_copy #(", 1, "module name")
    text = rewrite(text, GATE[0], GATE[1], 1, "store gate")

    # The view must feed only the queue and the bank read buffers, and the queue only the
    # view, or the changed registers below would not hold all that the change reaches.
    for name, count in USES:
        found = text.count(name)
        if found != count:
            sys.exit(f"prove: '{name}' found {found} times in the packer, expected {count}")

    start = text.find(VIEW[0])
    end = text.find(VIEW[1], start)
    if start < 0 or end < 0 or text.count(VIEW[0]) != 1:
        sys.exit("prove: the line view of the packer was not found once")
    view = rename(text[start:end])
    view = rewrite(view, old, new, 1, "change")
    rewrite(text, READS, READS, 1, "bank read buffers and queue")

    for declare in DECLARE:
        text = rewrite(text, declare, declare + rename(declare), 1, "declaration")
    changed = ("  logic [1:0][7:0] bank_rd_buf_changed;\n\n" + "  always_comb begin\n" + view + "  end\n\n"
               + "  always_ff @(posedge clk_half) begin\n" + rename(READS) + "  end\n\n")
    text = rewrite(text, BLOCK, changed + BLOCK, 1, "bank read block")
    (src / "packer_copy.sv").write_text(text)


def rename(text):
    for name in ["lines_all", "queue", "bank_rd_buf"]:
        text = text.replace(name + " ", name + "_changed ").replace(name + "[", name + "_changed[")
        text = text.replace(name + ";", name + "_changed;")
    return text


def run_task(work, task, channels, bound, timeout):
    name, mode, depth, defines, formal, expect = task
    sby = work / f"{name}.sby"
    sby.write_text(SBY.format(mode=mode, depth=depth, defines=defines, channels=channels, bound=bound,
                              formal=formal, sources=" ".join(SOURCES),
                              files="\n".join(str(work / "src" / s) for s in SOURCES + INCLUDES)))
    log = work / f"{name}.log"
    start = time.time()
    # the job runs in its own process group, so that a time-out also ends the solvers it started
    with log.open("w") as out:
        job = subprocess.Popen(["sby", "-f", str(sby)], cwd=work, stdout=out, stderr=subprocess.STDOUT,
                               start_new_session=True)
        try:
            status = job.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(job.pid, signal.SIGKILL)
            job.wait()
            return False, f"FAIL {name}: no result after {timeout} s, see {log}"
    seconds = round(time.time() - start)
    text = log.read_text()
    if status == 0 and "DONE (PASS, rc=0)" in text and expect in text:
        what = "every cover reached" if mode == "cover" else "proved by induction"
        return True, f"PASS {name}: {what}, {seconds} s"
    failed = [line.split("summary:")[1].strip() for line in text.splitlines()
              if "summary:" in line and ("failed" in line or "returned" in line or "unreached" in line)]
    detail = "; ".join(failed) if failed else "no result line"
    return False, f"FAIL {name}: exit {status}, {seconds} s: {detail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder for the run, emptied first")
    parser.add_argument("--channels", type=int, default=16, help="NUM_CHANNELS")
    parser.add_argument("--bound", type=int, default=3, help="most lines queued that the lemmas claim")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each task")
    parser.add_argument("--old", default=MUTANT[0], help="text of the line view to change, found once (default: mutant 106)")
    parser.add_argument("--new", default=MUTANT[1], help="replacement text")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    src = work / "src"
    src.mkdir(parents=True)

    write_copy(src, args.old, args.new)
    for name in ["packer_check.sv"] + INCLUDES:
        shutil.copy(HERE / name, src)
    for wrapper in WRAPPERS:
        shutil.copy(ROOT / wrapper, src)

    if shutil.which("sby") is None:
        print("FAIL tools: sby is not installed")
        return 1

    failed = False
    for task in TASKS:
        passed, line = run_task(work, task, args.channels, args.bound, args.timeout)
        print(line, flush=True)
        failed |= not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
