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

Layout I4 of release 1.2 (whole run R7, RTL of commit 737cfa9), drawn by `make image`; release 1.3 keeps its cells, macros and supply grid and changes the wiring of 53 nets. Left, the routed block with metal above M5 hidden so the macros show: the four write-data macros across the north half, the address macro beside the packer at the east, and the four read-line macros as a 2x2 block in the south half. Right, the macros with the clock nets alone: the trunk from the clock pin at the south edge to the root buffer at the centre, and the root, half and quarter trees from there, with the branches behind the register clock gates. Core 167.3 x 251.1 um.

## Release 1.3

Release 1.3 is commit d4e57a1, tagged `v1.3`. It is a metal-only change
of release 1.2: STATUS bit 4,
`credit_overflow`, is set when the link layer returns Req or RwD credits
past the bridge's 8-bit counters, and ID reads 0xCB02_00NN (0xCB01_00NN on
release 1.2), as *Interface*, sections "Credits and ready" and "Register
port", give them. Release 1.2's RTL, testbench and scripts are unchanged,
and `make` rebuilds its database. The change is kept as patches in `eco/`
(RTL and testbench), applied by make to a copy, and as a script on release
1.2's routed database that rewires 32 spare cells of 7 groups; the plan is
in the [specification](doc/specification.rst), section "Metal-only change
of release 1.3", and the record in [runs/eco_metal.rst](runs/eco_metal.rst).
Its own sign-off configuration, `signoff/cxb_eco.toml`, has the same limits,
a frozen table with release 1.2's routed database as its start, and goals
for the change. Frozen figures of its whole run R11:

| figure | goal | measured |
|---|---|---|
| cells added, removed, moved | 0 | 0, 0, 0 (none resized) |
| nets routed again | at most 53 (the plan) | 53 |
| base layers, placement, ports, pins, pin order, outline | unchanged | 0 changes |
| V7 to V9, M8, M9 (supply grid) | unchanged | 0 changes |

The whole run R11 (`make signoff SIGNOFF_ARGS=--record`, both
configurations and the own checks of both layouts), the release run R12
(`signoff run signoff/cxb_eco.toml --release`) and the hand-off run H7
(`make handoff`, the changed layout's views) ran from one clean checkout of
that commit. R11 rebuilt both layouts and rewrote the sign-off record byte
for byte, so its figures equal those of release 1.2's whole run R7 and of
the change's whole run E1. Both configurations ended open on their 'tool:'
divsync row alone. R12 failed on that row alone (28 passed, the frozen,
goal and record checks among them), since a release allows nothing open,
and H7 passed.
[runs/release-1.3.rst](runs/release-1.3.rst) records them with a table
against release 1.2, and release 1.2's runs are in
[runs/release-1.2.rst](runs/release-1.2.rst). An earlier attempt at the
same commit (R9, R10, H6) lost R9's sign-off runs to the out-of-memory
handler.

## Status

The RTL is that of commit 737cfa9, the RTL freeze, with the patch of release
1.3 on top, and the outline is a core of 167.346 x 251.100 um in a die of
171.666 x 255.420 um (43,847 um2), frozen since release 1.0. Both
configurations ended **SIGNOFF OPEN** in the whole run R11, release 1.2's
with 26 checks passed and release 1.3's with 27 (28 in its run E1 in the
project's own checkout, where the lock comparison also runs), each open
only on its 'tool:' row of [signoff/pending](signoff/pending) below. The
own checks of R11 pass on both layouts, except the equivalence of the
hand-edited netlist against the patched RTL, which is undecided (below).
The block is therefore **not signed off**.
[runs/closure.rst](runs/closure.rst) records how each item was first
closed.

Open:

- The sign-off simulation of the routed netlist takes `reg_req` one
  scan_clk edge late in the test-mode phase of divsync, on release 1.2's
  and on release 1.3's netlist. It stays pending as a fault of that
  simulation ('tool:' rows), tried again with sign-off 1.6d. The same
  netlists pass the run in the event-driven four-state simulation with the
  kit's cell models (`make gatesim-final`, `make eco-gatesim-final`).
- `make eco-equiv-final`, the changed layout's netlist against the patched
  RTL, ends undecided (exit 2) after budgets of 480 and 1,500 s, and stands
  in signoff/pending. Sign-off's equivalence proves that netlist equal to
  the resynthesized patched RTL, and `make eco-equiv-synth` proves that
  netlist equal to the patched RTL.
- The change's five flops keep their scan inputs tied, so they are outside
  the scan chains and scan patterns do not cover the new logic.
- The configured mutant draw of release 1.3's configuration puts no mutant
  in the new lines. `make signoff` runs a second draw (seed 2) beside it,
  which puts one there (`req_over` inverted) and catches it; a draw with
  seed 4 fails the bar with 24 of 30, on six survivors in release 1.2's
  logic ([runs/eco_testbench.rst](runs/eco_testbench.rst)). Two wrong
  versions of the detection (without the ready term, or without the issue
  term) pass every run, because the interface does not fix when a return
  is counted against an issue of the same half cycle.
- The spare groups cost some of release 1.1's clock and drop figures, all
  within their limits: root insertion 292 ps (290), skew 32 and 31 ps (26
  and 21), cross-ratio skew 40 and 21 ps (21 and 14), drop on `VSS` 1.30%
  (1.09%). The same flow without spare cells (layout I3) held them. Getting
  them back needs a new base layout, which a metal-only release cannot
  give; keeping the groups off the clock gates' and tree's sites, or placing
  them after the tree, is left to the next base release.
- Mutant 102 (``~load_rd[0]`` stuck at 1 in `wr_load_hit`) survives the
  bench, and `make formal-m102` proves by induction that it changes no
  register or output of the write combiner at 16 channels, under the
  allocation, divider and read-issue rules of the specification
  ([runs/mutant_102.rst](runs/mutant_102.rst)); at 32 channels the proof
  did not finish. The proof assumes the read-issue rule that the next
  item shows broken, so it covers only runs without that case.
- A root reset asserted and released inside a half cycle that a
  disagreeing `div_sync` pulse lengthens does not stop the packer: a read
  or a write that the reset dropped is still issued, a dropped read sends a
  line west and stalls its channel's next read, and a dropped write can
  carry another line's data to its address. The testbench runs
  `reset_slip` and `reset_slip_write` (`make sim-misses`) fail on releases
  1.2 and 1.3, and are kept out of the default lists; their controls
  without the pulse pass. The integration notes make the chiplet pulse
  `div_sync` only while the divided domains are in reset, as the reset
  sequence does. The fix (a root reset seen in any root cycle of the half
  cycle holds the choice) is left to a later release
  ([runs/reset_slip.rst](runs/reset_slip.rst)).
- The seed-2 mutant draw of release 1.3's configuration passed in R11 with
  four survivors in release 1.2's logic (20, 103, 105, 106). The
  `reset_root` run now catches 105; 20, 103 and 106 survive, with reasons
  read from the RTL but not proved
  ([runs/mutant_tests.rst](runs/mutant_tests.rst)). The seed-4 draw still
  fails the bar (above).
- Capture patterns are not simulated through the chains; the own scan check
  covers shift only.
- The design is 32% over the 48,000-cell estimate (63,531 synthesized and
  76,433 placed cells without the spare cells, at 16 channels), within the
  locked ceiling of 96,000. Nothing was cut or padded.

## Targets and results

All figures are from release 1.3's configuration in the whole run R11
(layout M3 on I4, commit d4e57a1), whose recorded figures equal those of
run E1; bench figures come from its `workload` and `latency` runs on the
patched sources and clock figures from R11's own clock check on the
changed layout, at the slow corner with the layout's
parasitics. Release 1.2's figures are in
[runs/release-1.3.rst](runs/release-1.3.rst), "Before and after".

| target | limit | measured |
|---|---|---|
| write throughput | at least 28.8 GB/s | 31.49 GB/s |
| read throughput | at least 28.8 GB/s | 28.80 GB/s |
| write latency, last beat to MemWr header | at most 14 root cycles | 9 |
| read latency, last DRS slot to first TX beat | at most 12 root cycles | 9 |
| setup slack, slow corner | at least 0 | +67.1 ps |
| hold slack, every mode and corner | at least 0 (the block keeps +15 ps) | +17.5 ps (shift and capture, fast corner) |
| clock insertion, slow corner | 350 ps root, 420 ps divided | 292 ps root, 282 and 272 ps divided |
| skew within a domain | at most 80 ps | 32, 31 and 12 ps |
| cross-ratio launch/capture skew | at most 80 ps | 40 ps root-half, 21 ps root-quarter, 5 ps half-quarter |
| SLVT share | at most 28% of cells | 4.9% of 77,553 cells |
| static IR drop | at most 3% per rail | 1.30% |
| power (goal since release 1.1) | at most 81.0 mW | 77.8 mW |
| routing layers, router rules | M1 to M7, no violation | M2 to M7 for signals, no router violation on a signal net |
| DRC, LVS | no marker beyond a stock block's | pass |
| floorplan utilization | 54% | 53.6% |
| cells | estimate 48,000, ceiling 96,000 | 63,531 synthesized, 77,553 placed (1,120 of them spare cells, 32 in use) |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 |
| coverage | 90% lines and branches | 99.6% lines, 99.5% branches |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs lint, every testbench run from a zero and from a random start, the
sign-off lock, design, bench, coverage and mutant checks, the design and
bench checks of release 1.3's patched sources, synthesis and the layout flow through global placement with its floorplan and scan
check, equivalence of the placed netlist with the RTL, and the early
sign-off run on the placed DEF. Other targets:

| target | what it does |
|---|---|
| `make sim-verilator`, `make sim` | every testbench run, two-state (also from a random start) and four-state |
| `make sim-misses` | the two runs that fail on the RTL and are listed as open (root reset in a lengthened half cycle) |
| `make model` | the two protocol models (outside CI; installs the model checker) |
| `make synth place` | synthesis, then the layout through global placement |
| `make route` | clock tree, routing, ECO stage, fill and GDS |
| `make signoff` | rebuilds release 1.2 to GDS and release 1.3's change on it, runs both sign-off configurations side by side (and a second mutant draw of release 1.3's), then the own checks of each; `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make eco-src`, `make eco-sim` | release 1.3's patched RTL and testbench in `build/eco/src/`, and every testbench run on them |
| `make eco-layout` | the metal-only change on release 1.2's routed database, its final report and GDS in `build/eco/final/` |
| `make eco-checks`, `make eco-risk-paths`, `make eco-gatesim-final` | the own checks, risk paths and four-state routed-netlist run on the changed layout |
| `make eco-equiv-synth`, `make eco-equiv-final` | equivalence of the patched RTL's synthesis, and of the changed layout's netlist, with the patched RTL |
| `make formal-m102` | the proof that mutant 102 changes no output (outside CI) |
| `make equiv-final` | equivalence of the routed netlist with the RTL |
| `make gatesim-final` | the divsync run (or `GATESIM_TEST`) on the routed netlist in the four-state simulator with the kit's cell models |
| `make risk-paths` | worst setup and hold path of the three cross-ratio risks |
| `make image` | the two pictures of the final layout |
| `make checks` | the own checks: clocks, SLVT, utilization, latency, scan, four-state |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, standalone SDCs and pin orders of release 1.3 in `build/handoff/`, then their check (`HANDOFF_OF=base`: release 1.2's, in `build/handoff_base/`) |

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
