#!/usr/bin/env python3
"""Write the write-combiner copies that the mutant 102 proof compares, and the packer copy.

Both write-combiner copies take each register gate as the clock enable of the registers behind
it, which is what a gate that passes the clock edge while its enable or test enable is high
does. The second copy also carries one source change, the mutant by default. The packer and
its credit unit are run on the root clock, with every half-rate register enabled in the root
cycle that ends at a half edge. Every rewrite must match exactly the expected number of times,
or the script fails.
"""

import argparse
import pathlib
import sys

MUTANT = ("wr_load_hit[c] = load_fill & ~load_rd[0] &", "wr_load_hit[c] = load_fill & 1'b1 &")

GATES = [
    ("always_ff @(posedge wr_clk) begin", "always_ff @(posedge clk_root) if (wr_line_load[c] | scan_en) begin", 1),
    ("always_ff @(posedge rd_clk) begin", "always_ff @(posedge clk_root) if (rd_line_load[c] | scan_en) begin", 1),
    ("always_ff @(posedge entry_clk) begin", "always_ff @(posedge clk_root) if (entry_write[c] | scan_en) begin", 2),
]

HALF_PORT = "  input  logic                          clk_half,\n"
HALF_EDGE = "always_ff @(posedge clk_half) if (half_edge) begin"

PACKER = [
    ("module cxb_packer #(", "module packer_model #(", 1),
    (HALF_PORT, HALF_PORT + "  input  logic                          half_edge,\n", 1),
    ("always_ff @(posedge clk_half) begin", HALF_EDGE, 12),
    ("always_ff @(posedge store_clk) begin",
     "always_ff @(posedge clk_half) if (half_edge & (store_load[e] | scan_en)) begin", 1),
    ("cxb_m2s_credits u_credits (", "credits_model u_credits (", 1),
    ("    .clk_half        (clk_half),\n", "    .clk_half        (clk_half),\n    .half_edge       (half_edge),\n", 1),
]

CREDITS = [
    ("module cxb_m2s_credits (", "module credits_model (", 1),
    ("  input  logic       clk_half,\n", "  input  logic       clk_half,\n  input  logic       half_edge,\n", 1),
    ("always_ff @(posedge clk_half) begin", HALF_EDGE, 6),
]


def rewrite(text, old, new, count, what):
    found = text.count(old)
    if found != count:
        sys.exit(f"copies: {what}: '{old}' found {found} times, expected {count}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--out", required=True, help="folder for the two copies")
    parser.add_argument("--old", default=MUTANT[0], help="text of the changed copy to replace, found once")
    parser.add_argument("--new", default=MUTANT[1], help="replacement text")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    text = (rtl / "cxb_wcomb.sv").read_text()
    text = rewrite(text, "module cxb_wcomb #(", "module WCOMB_NAME #(", 1, "module name")
    for old, new, count in GATES:
        text = rewrite(text, old, new, count, "register gate")

    changed = rewrite(text, args.old, args.new, 1, "change")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "wcomb_gold.sv").write_text(text.replace("WCOMB_NAME", "wcomb_gold"))
    (out / "wcomb_changed.sv").write_text(changed.replace("WCOMB_NAME", "wcomb_changed"))

    for source, rewrites, name in [("cxb_packer.sv", PACKER, "packer_model.sv"),
                                   ("cxb_m2s_credits.sv", CREDITS, "credits_model.sv")]:
        text = (rtl / source).read_text()
        for old, new, count in rewrites:
            text = rewrite(text, old, new, count, source)
        (out / name).write_text(text)


if __name__ == "__main__":
    main()
