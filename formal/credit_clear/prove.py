#!/usr/bin/env python3
"""Prove that an inverted clear-toggle copy in the M2S credit unit leaves its outputs unchanged.

The changed copy reads clr_credit_copy inverted wherever it is used, which is the mutant of the
seed-4 draw on the release 2.0 RTL. The proof task shows by induction that both copies, started
in a half reset with the same counters and toggle copy, give the same outputs in every later
cycle. The cover
task shows that an overflow bit can be set and then cleared by a toggle under the same start.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SOURCE = ROOT / "rtl/cxb_m2s_credits.sv"

# the ports that the miter compares or drives; a unit with others is not covered
PORTS = {"clk_half", "rst_half", "cxl_m2s_req_crd", "cxl_m2s_rwd_crd", "link_ready", "take_rd", "line_count",
         "req_ok", "rwd_one", "rwd_two", "clr_credit_tgl", "credit_overflow"}

CHANGES = [
    ("clr_credit_prev <= clr_credit_copy;", "clr_credit_prev <= ~clr_credit_copy;"),
    ("(clr_credit_copy != clr_credit_prev)", "(~clr_credit_copy != clr_credit_prev)"),
]

SBY = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_slang {defines}--top credit_miter credits_gold.sv credits_changed.sv credit_miter.sv
chformal -remove t:$check a:src=credits_gold.sv* %i
chformal -remove t:$check a:src=credits_changed.sv* %i
{formal}
prep -top credit_miter

[files]
{files}
"""

TASKS = [
    ("equivalence", "prove", 1, "chformal -remove -cover", "successful proof by k-induction"),
    ("reach", "cover", 8, "chformal -remove -assert", "DONE (PASS, rc=0)"),
]


def rewrite(text, old, new):
    found = text.count(old)
    if found != 1:
        sys.exit(f"prove: '{old}' found {found} times, expected once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder for the run, emptied first")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each task")
    parser.add_argument("--defines", default="", help="extra read_slang options, such as -D NO_RELATION")
    parser.add_argument("--old", help="replace this text of the changed copy instead of the mutant's")
    parser.add_argument("--new", help="replacement text")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    src = work / "src"
    src.mkdir(parents=True)
    if not SOURCE.exists():
        print(f"FAIL source: {SOURCE.relative_to(ROOT)} is missing")
        return 1
    if shutil.which("sby") is None:
        print("FAIL tools: sby is not installed")
        return 1

    gold = SOURCE.read_text()
    header = gold.split(");", 1)[0]
    ports = set(re.findall(r"(?:input|output)\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", header))
    if ports != PORTS:
        print(f"FAIL ports: the credit unit's ports differ from the miter's: "
              f"{' '.join(sorted(ports ^ PORTS))}")
        return 1
    changes = CHANGES if args.old is None else [(args.old, args.new)]
    changed = gold
    for old, new in changes:
        changed = rewrite(changed, old, new)
    changed = rewrite(changed, "module cxb_m2s_credits (", "module credits_changed (")
    (src / "credits_gold.sv").write_text(gold)
    (src / "credits_changed.sv").write_text(changed)
    shutil.copy(HERE / "credit_miter.sv", src)

    failed = False
    for name, mode, depth, formal, expect in TASKS:
        sby = work / f"{name}.sby"
        defines = "".join(f"{d} " for d in args.defines.split())
        sby.write_text(SBY.format(mode=mode, depth=depth, defines=defines, formal=formal,
                                  files="\n".join(str(src / f) for f in
                                                  ["credits_gold.sv", "credits_changed.sv", "credit_miter.sv"])))
        log = work / f"{name}.log"
        start = time.time()
        try:
            with log.open("w") as out:
                status = subprocess.run(["sby", "-f", str(sby)], cwd=work, stdout=out,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"FAIL {name}: no result after {args.timeout} s, see {log}")
            failed = True
            continue
        seconds = round(time.time() - start)
        text = log.read_text()
        if status == 0 and "DONE (PASS, rc=0)" in text and expect in text:
            what = "every cover reached" if mode == "cover" else "proved by induction"
            print(f"PASS {name}: {what}, {seconds} s")
        else:
            lines = [l.split("summary:")[1].strip() for l in text.splitlines()
                     if "summary:" in l and ("failed" in l or "returned" in l or "unreached" in l)]
            print(f"FAIL {name}: exit {status}, {seconds} s: {'; '.join(lines) if lines else 'no result line'}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
