# Keszthely-CXB

Keszthely-CXB is the Interlaken-to-CXL.mem bridge of the packet-buffer
chiplet, implemented flat in ASAP7 as the block `cxb`. Write bursts from the
Interlaken protocol layer on the west edge are collected into 256 cacheline
buffers and sent east as MemWr messages in 68-byte CXL.mem flits; read
bursts become MemRd messages, and the returned lines are put back into
request order and sent west. The block runs from a 1.125 GHz root clock
with an on-block divide-by-2 (flit rate) and divide-by-4 (register port),
and holds nine SRAM macros.

<img src="doc/layout.png" alt="Layout of cxb" width="280"> <img src="doc/clock_tree.png" alt="Placement and clock nets of cxb" width="280">

Layout V2 of release 2.0 (whole run R15, commit 8447876, tag `v2.0`), drawn by `make image`. Left, the routed block with metal above M5 hidden so the macros show: the four write-data macros across the north half, the address macro beside the packer at the east, and the four read-line macros as a 2x2 block in the south half. Right, the macros with the clock nets alone: the trunk from the clock pin at the south edge to the root buffer at the centre, the root, half and quarter trees from there with the branches behind the register clock gates, and the buffer lines up the macro channels to the SRAM clock pins. Core 167.3 x 251.1 um.

## Release 2.0

Release 2.0 is the block's next all-layer revision after release 1.3, built
from synthesis on a new base layout, layout V2 of commit 8447876 (tag
`v2.0`). Its RTL and testbench are those of commit d602515. It changes the
following:

- A root reset asserted and released inside a half cycle that a
  disagreeing `div_sync` pulse lengthens now stops the packer like any
  other root reset: the root hold lasts from the reset to the next half
  edge. In the same lengthened half cycles the packer's bank reads could
  overwrite write data that the packer still held, which now wait for the
  last two root cycles of the half cycle. Releases 1.2 and 1.3 have both
  faults ([runs/reset_slip.rst](runs/reset_slip.rst)), so the design now
  tolerates every `div_sync` pulse that *Interface* allows, and the reset
  sequence of the integration notes is unchanged.
- Release 1.3's metal-only change is in the RTL: STATUS bit 4,
  `credit_overflow`, in the credit unit `cxb_m2s_credits`, with its flops in
  the scan chains like every other flop, and ID 0xCB03_00NN. *Interface*,
  "Credits and ready", now fixes the half edge at which a return and a
  message are counted, and the bench computes the bit from it, so that both
  wrong versions of the detection fail the `flow` run.
- A review of the change found three faults (G6 to G8 in the
  [design review](doc/design_review.rst)): a line-pacing assertion that
  fired in a lengthened half cycle, a STATUS read at the fourth quarter
  edge after a quarter reset that could still show a cleared bit 4, and
  register read windows that a lengthened half cycle widens. All three are
  fixed, and the first two have bench cases in `divsync` and `reset_qtr`.
- The bench runs `reset_slip` (50 cases of reads and paced writes, with
  every case that the fault's record had left unchecked) and
  `reset_slip_burst` (full-rate and paired writes) are in the default and
  sign-off lists, folded with `reset_root` into one run, from random starts
  too, and run on the routed netlist in `make signoff`.
- The pipeline model steps through the root cycles of a lengthened half
  cycle with a root reset in any of them. It finds the fault with release
  1.2's hold and passes with the fix ([model checking](doc/model_check.rst)).
  The mutant 102 proof now proves the read-issue rule as a lemma at 16
  channels instead of assuming it ([runs/mutant_102.rst](runs/mutant_102.rst)).
- The spare groups are placed after the clock tree, 2 um along a row from
  every clock cell, and `make bare-layout` builds the same layout without
  them, so that `make spare-cost` measures what they cost. The SRAM clock
  pins are driven along lines of buffers from the tree, and one more `VSS`
  strap on M8 runs along the north edge, where the drop of release 1.2
  peaked ([runs/spare_placement.rst](runs/spare_placement.rst)).
- Every row end beside a macro has an M5 strap pair of its own, added with
  the supply grid rebuilt after the clock tree. The rail ends beside the
  macros had given both rails' worst drop and the spare groups' drop cost.
  The drop fell from 1.10% to 0.74% on `VDD` and from 0.89% to 0.76% on
  `VSS`, and the spare groups now cost no drop
  ([runs/release-2.0.rst](runs/release-2.0.rst), "Layout V2").
- `make checks` simulates capture through the 16 chains on the routed
  netlist against the RTL ([runs/capture_chains.rst](runs/capture_chains.rst)).
- Release 1.3's patches and its own sign-off configuration are gone from
  this checkout. Releases 1.2 and 1.3 build from their tags (below).

Release 2.0 was first built on layout V1, without the row end straps,
and signed off and handed off on commit fff97fd (now tagged `v2.0-v1`),
where the spare groups cost the `VDD` drop 0.07 points. On commit 8447876
the whole run R15 (`make signoff SIGNOFF_ARGS=--record`), the release run
S15 (`signoff run signoff/cxb.toml --release`) and the hand-off run H10
(`make handoff`) then ran one after the other from one clean checkout.
[runs/release-2.0.rst](runs/release-2.0.rst) records all of them with a
table against releases 1.2 and 1.3. R15 ended **SIGNOFF OPEN**, with 27
checks passed, open only on the 'tool:' divsync row of
[signoff/pending](signoff/pending), as on releases 1.2 and 1.3, and every
own check, the spare cost among them, passed. The release run S15 ended **SIGNOFF FAIL** on that row alone, since a
release allows nothing open, with 28 checks passed and the record check
among them.
Release 2.0 is therefore handed off **not signed off**, like releases 1.2
and 1.3, and replaces release 1.3 (tag `v1.3`) as the current revision.

## Status

The outline is a core of 167.346 x 251.100 um in a die of 171.666 x
255.420 um (43,847 um2), frozen since release 1.0. The block is **not
signed off**: the sign-off simulation of the routed netlist takes `reg_req`
one `scan_clk` edge late in the test-mode phase of divsync, on every
release's netlist, and stays pending as a fault of that simulation. The same
netlist passes that run, `latency`, `reset_slip` and `reset_slip_burst` in
the event-driven four-state simulation with the kit's cell models (`make
gatesim-final`), and `make equiv-final` proves it equal to the RTL.
[runs/closure.rst](runs/closure.rst) records how each item was first
closed.

Open:

- Setup slack is +82.9 ps, above release 1.3's +67.1 ps and short of
  release 1.2's +118.2 ps, which the layouts on release 1.2's RTL came
  closer to (+94.9 ps). The worst paths run from the write combiner's
  `next_wr_hot` to the packer's write candidate registers; why they are
  slower than on release 1.2 was not traced.
  Root insertion (293 ps against 292), quarter insertion (274 ps against
  267), root skew (33 ps against 32) and power (78.35 mW against 77.87,
  goal 81.0) are a little worse than release 1.2's, all within their
  limits.
- Mutant survivors without a catching test: 21, 103 and 106 of the seed-2
  draw and 10, 14 and 28 of the seed-4 draw (96 is 102). Every draw meets
  the bars. Proofs outside CI now answer four of them:
  `make formal-m102` proves that mutant 102 changes no output, now at 32
  channels too (3,907 s); `make formal-m103` proves at 16 and 32 channels
  that mutant 103 keeps every output of the write combiner but `wr_addr`,
  and `wr_addr` for every channel that offers a write line, while that the
  packer never takes a differing address is read from the RTL, not proved;
  `make formal-m106` proves at 16 and 32 channels that mutant 106 changes
  no output of the packer; `make formal-m28` proves at 16 and 32 channels
  that the slot that mutant 28 changes never reaches a flit, under the
  interface's `cxl_link_ready` rule, with the step from there to the ports
  read from the RTL. `make formal-m14` is an attempt for mutant 14 whose
  induction does not finish, so it fails and stays as a listed miss. 21
  changes only what *Interface* leaves free, and 10 has a reason only
  ([runs/mutant_tests.rst](runs/mutant_tests.rst), "After release 2.0").
- The pipeline model leaves out the second channel's write pairing, the
  next-line candidate and multi-line commands in its reset cut, which the
  bench runs cover ([model checking](doc/model_check.rst)).
- The capture check covers the flops' next state, not the SRAM contents,
  the divider or timing ([runs/capture_chains.rst](runs/capture_chains.rst)),
  and there is no fault model or coverage figure for scan.
- The hand-off check lists the views' hold times up to 6.2 ps apart from
  the open timer's (0.5 ps on release 1.3), at the input `cxl_s2m_valid`
  at the slow corner (2.6 ps at the fast corner), with the view asking for
  the longer hold (H8 and H9 on layout V1, H10 on V2: view 156.1 ps,
  open timer 149.9 ps). The path was not traced.
- The design is 33% over the 48,000-cell estimate (64,037 synthesized and
  78,223 placed cells with the spare cells, at 16 channels), within the
  locked ceiling of 96,000. Nothing was cut or padded.

## Targets and results

All figures are from the whole run R15 on layout V2 (commit 8447876, tag
`v2.0`):
sign-off's figures, the bench figures of its `workload` and `latency` runs,
and the clock figures of the project's own clock check at the slow corner
with the layout's parasitics.

| target | limit | measured |
|---|---|---|
| write throughput | at least 28.8 GB/s | 31.49 GB/s |
| read throughput | at least 28.8 GB/s | 28.80 GB/s |
| write latency, last beat to MemWr header | at most 14 root cycles | 9 |
| read latency, last DRS slot to first TX beat | at most 12 root cycles | 9 |
| setup slack, slow corner | at least 0 | +82.9 ps |
| hold slack, every mode and corner | at least 0 (the block keeps +15 ps) | +18.8 ps (every mode, fast corner) |
| clock insertion, slow corner | 350 ps root, 420 ps divided | 293 ps root, 277 and 274 ps divided |
| skew within a domain | at most 80 ps | 33, 18 and 5 ps |
| cross-ratio launch/capture skew | at most 80 ps | 31 ps root-half, 11 ps root-quarter, 4 ps half-quarter |
| SLVT share | at most 28% of cells | 2.4% of 78,223 cells |
| static IR drop | at most 3% per rail | 0.74% (`VDD`), 0.76% (`VSS`) |
| power (goal since release 1.1) | at most 81.0 mW | 78.3 mW |
| routing layers, router rules | M1 to M7, no violation | M2 to M7 for signals, no router violation |
| DRC, LVS | no marker beyond a stock block's | pass |
| floorplan utilization | 54% | 53.6% |
| cells | estimate 48,000, ceiling 96,000 | 64,037 synthesized, 78,223 placed (1,120 of them spare cells) |
| mutants, configured draw | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (seed 2: 29 and 18; seed 4: 27 and 19) |
| coverage | 90% lines and branches | 99.6% lines, 99.5% branches |
| spare groups' cost against the twin without them | 3 ps of clock figures, 0.05 points of drop | clock figures within +2.2 ps; `VDD` and `VSS` drop -0.00 points |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs lint, every testbench run from a zero and from a random start, the
sign-off lock, design, bench, coverage and mutant checks, synthesis and the
layout flow through global placement with its floorplan and scan check,
equivalence of the placed netlist with the RTL, and the early sign-off run
on the placed DEF. Other targets:

| target | what it does |
|---|---|
| `make sim-verilator`, `make sim` | every testbench run, two-state (also from a random start) and four-state |
| `make model` | the protocol and pipeline models (outside CI; installs the model checker) |
| `make synth place` | synthesis, then the layout through global placement |
| `make route`, `make layout` | clock tree, spare groups, routing, ECO stage, fill and GDS |
| `make bare-layout` | the same layout without spare groups, from the clock tree database, in `build/bare/` |
| `make signoff` | the layout and its twin, the whole sign-off run with the configured mutant draw, the seed-2 and seed-4 draws and both layouts' drop runs beside it, then the own checks; `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make checks` | the own checks: clocks, SLVT, utilization, latency, scan shift, scan capture, four-state |
| `make spare-cost` | clock and drop figures of the layout against its twin without spares |
| `make equiv-final` | equivalence of the routed netlist with the RTL |
| `make gatesim-final` | the divsync run (or `GATESIM_TEST`) on the routed netlist in the four-state simulator with the kit's cell models |
| `make risk-paths` | worst setup and hold path of the three cross-ratio risks |
| `make formal-m102` | the proof that mutant 102 changes no output (outside CI) |
| `make formal-m103` | the proof that mutant 103 keeps the write combiner's outputs, `wr_addr` where a write line is offered (outside CI) |
| `make formal-m106` | the proof that mutant 106 changes no output of the packer (outside CI) |
| `make formal-m14` | the attempted proof that a beat-0 slot of the reorder tracker read once is rewritten before it is sent again, which fails because its induction is not complete (outside CI) |
| `make formal-m28` | the proof that a first slot held in the packer's store entry 0 never reaches a flit, which keeps mutant 28 from the outputs (outside CI) |
| `make eco-layout METAL_ECO_EDIT=SCRIPT` | a metal-only change on the routed database, routed with every other wire held, in `build/eco/final/` |
| `make image`, `make drop-map` | the two pictures of the final layout, and a drop map |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, standalone SDCs and pin orders in `build/handoff/`, then their check |

Releases 1.2 and 1.3, and release 2.0 on layout V1, build from their tags.
`git checkout v2.0-v1` (commit fff97fd) and `make signoff` rebuild layout
V1. `git checkout v1.2` (commit
6a82fee) and `make signoff` rebuild release 1.2's layout and run its
sign-off. `git checkout v1.3` (commit d4e57a1) and `make signoff` rebuild
release 1.2 and the metal-only change of release 1.3 on it, and `make
handoff` there writes release 1.3's views (`HANDOFF_OF=base` for release
1.2's).

`build/` is expected to be a link to a folder outside the checkout (CI
makes one under /var/cache). The project needs the machine's `signoff`
command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), which also says which
tool runs each step.

## Documents

- [Specification](doc/specification.rst), with the floorplan, clocking and derived margins
- [Interface](doc/interface.rst): ports, formats, credits, registers and resets
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Model checking](doc/model_check.rst)
- [Runs](runs/index.rst)
