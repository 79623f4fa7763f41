#!/usr/bin/env python3
"""Prove that mutant 102 of the write combiner has the outputs of the unchanged design.

The lemmas task proves the invariants of the unchanged write combiner by induction, on a model
in which the divider and the packer drive the half edges and the read issues, and with them the
read-issue rule. The equivalence task proves by induction, with those invariants and the rule
taken as proved, that the changed copy keeps the state and outputs of the unchanged one. The
reach task shows that the model leaves address loads, read issues and a root reset late in a
lengthened half cycle possible. The run passes only when the two
proofs are complete and every cover is reached. A counterexample, an undecided induction, an
unreached cover, a time-out, a change that does not apply or a tool error fails it.

With --relaxed, the equivalence task proves a weaker claim, for a change that adds write address
fills (mutant 103). The write address flag and register of a channel may differ in the cycle
after a fill that only the changed copy makes, and a register may differ while its flag is clear.
Every output but wr_addr must still be equal, and wr_addr must be equal for every channel that
offers a write line. The lemmas task then also proves that the write pointer plus the pending
writes ends at the ring head, and an extra cover task must reach such a fill and a wr_addr that
differs after it.
"""

import argparse
import pathlib
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
WRAPPERS = ["rtl/cxb_register_gate.sv", "rtl/cxb_sram_256x128.sv", "rtl/cxb_sram_256x64.sv", "rtl/cxb_clkgen.sv",
            "rtl/cxb_clock_mux.sv", "rtl/cxb_clock_gate.sv", "rtl/cxb_reset_sync.sv", "rtl/cxb_sync.sv"]
COPIES = ["wcomb_gold.sv", "wcomb_changed.sv", "packer_model.sv", "credits_model.sv"]
SOURCES = COPIES + ["wcomb_miter.sv"] + [pathlib.Path(w).name for w in WRAPPERS]
INCLUDES = ["wcomb_lemmas.svh"]
RELAXED = ROOT / "formal" / "wcomb_m103" / "wcomb_relaxed.svh"

SBY = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_slang {defines}-G NUM_CHANNELS={channels} --top wcomb_miter {sources}
chformal -remove t:$check a:src=wcomb_gold.sv* %i
chformal -remove t:$check a:src=wcomb_changed.sv* %i
chformal -remove t:$check a:src=packer_model.sv* %i
chformal -remove t:$check a:src=credits_model.sv* %i
{formal}
prep -top wcomb_miter
cutpoint -blackbox
opt_clean

[files]
{files}
"""

# name, mode, depth, defines, formal cells changed, result line that passes
TASKS = [
    ("lemmas", "prove", 1, "-D PACKER ", "chformal -remove -cover", "successful proof by k-induction"),
    ("equivalence", "prove", 1, "-D EQUIVALENCE ",
     "chformal -remove -cover\nchformal -assert2assume t:$check a:src=wcomb_lemmas.svh* %i",
     "successful proof by k-induction"),
    ("reach", "cover", 16, "-D PACKER ", "chformal -remove -assert", "DONE (PASS, rc=0)"),
]

APART = ("apart", "cover", 8, "-D EQUIVALENCE ", "chformal -remove -assert", "DONE (PASS, rc=0)")


def run_task(work, task, channels, timeout, includes, extra):
    name, mode, depth, defines, formal, expect = task
    defines += extra
    sby = work / f"{name}.sby"
    sby.write_text(SBY.format(mode=mode, depth=depth, defines=defines, channels=channels, formal=formal,
                              sources=" ".join(SOURCES),
                              files="\n".join(str(work / "src" / s) for s in SOURCES + includes)))
    log = work / f"{name}.log"
    start = time.time()
    try:
        with log.open("w") as out:
            status = subprocess.run(["sby", "-f", str(sby)], cwd=work, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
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
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each task")
    parser.add_argument("--old", help="text of the changed copy to replace, found once (default: mutant 102)")
    parser.add_argument("--new", help="replacement text")
    parser.add_argument("--relaxed", action="store_true",
                        help="prove the outputs with the write address relation relaxed after a fill of the changed copy alone")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    src = work / "src"
    src.mkdir(parents=True)

    copies = [sys.executable, str(HERE / "copies.py"), "--rtl", str(ROOT / "rtl"), "--out", str(src)]
    if args.old is not None or args.new is not None:
        if args.old is None or args.new is None:
            sys.exit("prove: --old and --new go together")
        copies += ["--old", args.old, "--new", args.new]
    if subprocess.run(copies).returncode != 0:
        print("FAIL copies: the changed copy was not written")
        return 1
    for name in ["wcomb_miter.sv"] + INCLUDES:
        shutil.copy(HERE / name, src)
    includes = list(INCLUDES)
    tasks = list(TASKS)
    extra = ""
    if args.relaxed:
        shutil.copy(RELAXED, src)
        includes.append(RELAXED.name)
        tasks.insert(1, APART)
        extra = "-D RELAXED_FILL "
    for wrapper in WRAPPERS:
        shutil.copy(ROOT / wrapper, src)

    if shutil.which("sby") is None:
        print("FAIL tools: sby is not installed")
        return 1

    failed = False
    for task in tasks:
        passed, line = run_task(work, task, args.channels, args.timeout, includes, extra)
        print(line, flush=True)
        failed |= not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
