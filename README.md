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

The layout of release 2.1 (whole run R17, commit 56eedd7), drawn by `make image`. Left, the routed block with metal above M5 hidden so the macros show: the four write-data macros across the north half, the address macro beside the packer at the east, and the four read-line macros as a 2x2 block in the south half. Right, the macros with the clock nets alone: the trunk from the clock pin at the south edge to the root buffer at the centre, the root, half and quarter trees from there with the branches behind the register clock gates, and the buffer lines up the macro channels to the SRAM clock pins. Core 167.3 x 251.1 um.

## Release 2.1

Release 2.1 mends three faults of release 2.0's RTL and is built on a new
layout from synthesis on, with release 2.0's layout scripts, from commit
56eedd7 (tag `v2.1` in this checkout). Its ID register reads 0xCB04_00NN.
It changes the following ([runs/release-2.1.rst](runs/release-2.1.rst)):

- A read line could leave west before its own DRS, carrying other data,
  when the DRS of a read that a root reset had dropped was taken as a half
  reset took effect and the tag was then given to a new read queued behind
  another line. A DRS now sets a tag's line ready only while the tag is
  outstanding.
- A write was held while any outstanding write of its channel had the same
  4-bit address hash, so at the stated round trip writes at random
  addresses fell to 23 GB/s with XOFF holding the neighbour. Only a write
  to the same line holds it now. The hash selects the outstanding writes
  whose full address is compared in the address macro.
- Line address loads from the address macro waited for a pointer that
  walked the channels, so reads on two channels reached 16 to 18 GB/s. A
  round-robin arbiter serves them in the next free root cycle, and a read
  behind a read at the ring tail is loaded ahead.
- The bench's `workload` run measures at the stated conditions: random
  line addresses, one four-line burst every ten root cycles round robin
  over all channels, a round trip of 296 root cycles, and no XOFF hold of a
  ready write command. `read_pair` measures reads on two channels, and
  `reset_half` has 19 cases of S2M messages taken as a half reset takes
  effect. Each fault fails its case on release 2.0's RTL.
- *Interface* and the integration notes state a least reset width, the
  write rate at the stated burst rate, when each freed ring entry shows in
  `ilk_rx_xoff`, the drops after a burst cut short, and how drops are
  counted.

The whole run R17 (`make signoff SIGNOFF_ARGS=--record`, 60 minutes) ran
from a clean checkout of commit 56eedd7 and ended **SIGNOFF OPEN**, with
27 checks passed, open only on the 'tool:' divsync row of
[signoff/pending](signoff/pending) as on releases 1.2 to 2.0, and
every own check passed, all three mutant draws among them. The first whole
run R16, on commit 8d15b23, built the same layout (the same DEF and
netlist) and failed two own checks, the seed-2 and seed-4 mutant draws and
the latency check, which looked for a renamed log. The bench and the check
mend both. The release run S17 (`signoff run signoff/cxb.toml --release`,
56 minutes) ended **SIGNOFF FAIL** on that row alone, since a release
allows nothing open, with 28 checks passed and the record check among
them, and the hand-off run H12 (`make handoff`) passed.
Release 2.1 is therefore handed off **not signed off**, like releases 1.2
to 2.0, and replaces release 2.0 as the current revision.

Release 2.0 (commit 8447876, tag `v2.0`) and its layouts V1 and V2 are
recorded in [runs/release-2.0.rst](runs/release-2.0.rst).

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

- Setup slack is +86.8 ps, short of release 1.2's +118.2 ps. The worst
  path runs inside the write combiner, from a ring entry's read bit to its
  channel's write address flag.
- Power is 80.62 mW against the goal of 81.0 mW (78.35 mW on release 2.0).
  The activity now comes from the `workload` run at the stated conditions,
  and how much of the rise comes from that run and how much from the new
  logic was not separated.
- Mutant survivors without a catching test: 17 and 21 of the configured
  draw, 0 and 23 of the seed-2 draw and 10, 14, 22 and 31 of the seed-4
  draw, with 102 (96 of seed 4), 103, 106 and 97 among the control
  mutants. Every draw meets the bars, the seed-4 draw exactly (26 of 30).
  0, 17, 21 and 22 change only timing within the stated bounds, 97 is
  equivalent by reading, 23 changes only what *Interface* leaves free, 31
  changes the store entry of release 2.0's survivor 28, and 10, 14, 102,
  103 and 106 are release 2.0's survivors with their reasons
  ([runs/mutant_tests.rst](runs/mutant_tests.rst), "Release 2.1").
- The mutant proofs outside CI (`make formal-m102`, `formal-m103`,
  `formal-m106`, `formal-m28` and `formal-m14`) answer survivors of release
  2.0's draws and run at commit 8447876 (tag `v2.0`). They were not run on
  release 2.1's RTL ([runs/mutant_tests.rst](runs/mutant_tests.rst),
  "After release 2.0").
- Reads on two channels are bounded by the tags a channel may hold: 20 at
  16 channels, and 18 at 32, where a channel has two reserved tags instead
  of four. With the same round trip for every line they reach the stated
  figure up to 80 root cycles at 16 channels and 70 at 32 (*Interface*,
  "Latency and throughput", from `make read-pair-cases` at commit 4efc92d).
  With the round trip varying from line to line they carry 28.79 to 28.82
  GB/s at 16 channels and 28.60 to 28.94 at 32. There the tags are mostly
  below their cap, and probes, not kept, put the limit in the write
  combiner: a channel presents its next read two to four half cycles after
  an issue, so about a fifth of the M2S flits carry no MemRd; at 32
  channels a few more wait for a tag
  ([runs/read_pair_cases.rst](runs/read_pair_cases.rst)).
- At 32 channels the bench judges only `reset_half`, `workload` and
  `read_pair`, since its other runs assume 16 channels.
- The bench keeps its neighbour out of the XOFF reaction window after a
  write burst cut short, so the drop that *Interface* states for a command
  launched there is not checked.
- The pipeline model leaves out the second channel's write pairing, the
  next-line candidate and multi-line commands in its reset cut, which the
  bench runs cover ([model checking](doc/model_check.rst)).
- The capture check covers the flops' next state, not the SRAM contents,
  the divider or timing ([runs/capture_chains.rst](runs/capture_chains.rst)),
  and there is no fault model or coverage figure for scan.
- The hand-off check lists the views' hold times up to 5.3 ps apart from
  the open timer's, at the input `cxl_s2m_valid` at the slow corner, with
  the view asking for the longer hold (run H12: view 168.6 ps, open timer
  163.3 ps; 6.2 ps on release 2.0). The path was not traced.
- The design is 41% over the 48,000-cell estimate (67,562 synthesized and
  83,211 placed cells with the spare cells, at 16 channels), within the
  locked ceiling of 96,000. Nothing was cut or padded.

## Targets and results

All figures are from the whole run R17 (commit 56eedd7): sign-off's
figures, the bench figures of its `workload` and `latency+read_pair` runs,
and the clock figures of the project's own clock check at the slow corner
with the layout's parasitics.

| target | limit | measured |
|---|---|---|
| write throughput, random line addresses, round trip 296 root cycles | at least 28.8 GB/s, no XOFF hold | 28.80 GB/s, XOFF held no command |
| read throughput, same conditions | at least 28.8 GB/s | 28.82 GB/s |
| read throughput, two channels, device latency 20 to 60 root cycles, lines 64 to 320 | at least 28.8 GB/s | 30.52 GB/s |
| write latency, last beat to MemWr header | at most 14 root cycles | 9 |
| read latency, last DRS slot to first TX beat | at most 12 root cycles | 9 |
| setup slack, slow corner | at least 0 | +86.8 ps |
| hold slack, every mode and corner | at least 0 (the block keeps +15 ps) | +18.3 ps (every mode, fast corner) |
| clock insertion, slow corner | 350 ps root, 420 ps divided | 295 ps root, 274 and 274 ps divided |
| skew within a domain | at most 80 ps | 31, 14 and 5 ps |
| cross-ratio launch/capture skew | at most 80 ps | 34 ps root-half, 3 ps root-quarter, 13 ps half-quarter |
| SLVT share | at most 28% of cells | 3.1% of 83,211 cells |
| static IR drop | at most 3% per rail | 0.75% (`VDD`), 0.76% (`VSS`) |
| power (goal since release 1.1) | at most 81.0 mW | 80.6 mW |
| routing layers, router rules | M1 to M7, no violation | M2 to M7 for signals, no violation or short in sign-off's routing check (the router's last pass lists 2,642 markers where supply rails meet macro edges) |
| DRC, LVS | no marker beyond a stock block's | pass |
| floorplan utilization | 54% | 54.8% |
| cells | estimate 48,000, ceiling 96,000 | 67,562 synthesized, 83,211 placed (1,232 of them spare cells) |
| mutants, configured draw | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (seed 2: 28 and 18; seed 4: 26 and 18) |
| coverage | 90% lines and branches | 99.7% lines, 99.5% branches |
| spare groups' cost against the twin without them | 3 ps of clock figures, 0.05 points of drop | clock figures within +0.8 ps; `VDD` and `VSS` drop -0.00 points |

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
| `make read-pair-cases` | `read_pair` sustained at fixed and random device latencies, with `NUM_CHANNELS=32` at 32 channels (outside CI) |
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
| `make formal-m102` | the proof that mutant 102 of release 2.0's draw changes no output (outside CI, run at commit 8447876) |
| `make formal-m103` | the proof that mutant 103 keeps the write combiner's outputs, `wr_addr` where a write line is offered (outside CI, run at commit 8447876) |
| `make formal-m106` | the proof that mutant 106 changes no output of the packer (outside CI, run at commit 8447876) |
| `make formal-m14` | the attempted proof that a beat-0 slot of the reorder tracker read once is rewritten before it is sent again, which fails because its induction is not complete (outside CI, run at commit 8447876) |
| `make formal-m28` | the proof that a first slot held in the packer's store entry 0 never reaches a flit, which keeps mutant 28 from the outputs (outside CI, run at commit 8447876) |
| `make eco-layout METAL_ECO_EDIT=SCRIPT` | a metal-only change on the routed database, routed with every other wire held, in `build/eco/final/` |
| `make image`, `make drop-map` | the two pictures of the final layout, and a drop map |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, standalone SDCs and pin orders in `build/handoff/`, then their check |

Releases 1.2, 1.3 and 2.0 build from their tags. `git checkout v2.0`
(commit 8447876) and `make signoff` rebuild release 2.0's layout V2, and
the `formal-m` targets above run there. `git checkout v2.0-v1` (commit
fff97fd) and `make signoff` rebuild layout V1. `git checkout v1.2` (commit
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
