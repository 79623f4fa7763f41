#!/usr/bin/env python3
"""Write an eqcheck job: the RTL reference without scan_out, a netlist copy without it, and the job file."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess


def strip_scan_out(source, target):
    text = source.read_text()
    header_end = text.index(");")
    header = text[:header_end]
    header = re.sub(r",\s*scan_out\b", "", header)
    header = re.sub(r"\bscan_out\s*,\s*", "", header)
    body = text[header_end:]
    body = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", body, flags=re.M)
    target.write_text(header + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="job folder, not behind a symbolic link")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--wall", default="1200")
    parser.add_argument("--top", default="cxb")
    parser.add_argument("--reset-cycles", default="24")
    parser.add_argument("--param", action="append", default=[])
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    work = pathlib.Path(os.path.realpath(args.work))
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    libs = args.libs.split()

    command = [args.gatesyn, "ref", "--top", args.top, "--remove-port", "scan_out",
               "--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v"),
               "--threads", args.threads]
    for lib in libs:
        command += ["--lib", lib]
    for param in args.param:
        command += ["-G", param]
    command += [os.path.abspath(source) for source in args.sources]
    subprocess.run(command, check=True)

    strip_scan_out(pathlib.Path(args.netlist), inputs / "net.v")
    shutil.copytree(os.path.realpath(args.hints), inputs / "hints")

    # keys that the synthesis hints ask for, such as clock_gates for inferred gates
    needed = []
    for line in (inputs / "hints" / "hints.lec").read_text().splitlines():
        match = re.match(r"# the job needs (\w+): (\S+)", line)
        if match:
            needed.append(f"{match.group(1)}: {match.group(2)}")

    findings = (inputs / "ref.findings").read_text()
    unknown = any(re.match(r"(x|undriven|full_case|parallel_case)\b", line) for line in findings.splitlines())

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if unknown else 'free'}",
        "coarse_cells: true",
        "clock: ['clk_root', 'scan_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "reset: {rst_root_n: 0, rst_half_n: 0, rst_qtr_n: 0}",
        f"reset_cycles: {args.reset_cycles}",
        "hints: ['in/hints']",
        *needed,
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
