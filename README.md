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

Layout L11 of the closing run C1 (RTL of commit 8c109ce). Left, the routed block with metal above M5 hidden so the macros show: the four write-data macros across the north half, the address macro beside the packer at the east, and the four read-line macros as a 2x2 block in the south half. Right, the macros with the clock nets alone: the trunk from the clock pin at the south edge to the root buffer at the centre, and the root, half and quarter trees from there. Core 167.3 x 251.1 um.

## Release 1.0.1

The current release is 1.0.1, commit 9b31eac, tagged `v1.0.1`. Its whole
run R3 (`make signoff SIGNOFF_ARGS=--record`), release run R4
(`signoff run signoff/cxb.toml --release`) and hand-off run H3
(`make handoff`) all come from one clean checkout of that commit, on one
layout. Against release 1.0 it hands off standalone SDCs (one for each mode
and corner, with the port budgets written out as plain reference pins),
runs `line_latency` in sign-off as a further bench run and on the routed
netlist, and qualifies the RTL's assertions by a first reset so that the
testbench also runs from a random start. The synthesized netlist and the
layout are the same as release 1.0's, and so are every figure below.
[runs/release-1.0.1.rst](runs/release-1.0.1.rst) records the three runs,
[runs/release-1.0.rst](runs/release-1.0.rst) the first release, and the
[integration notes](doc/integration.rst) give the integrator the clocks,
budgets, margins, test mode and power.

## Work since release 1.0.1

The main branch carries register clock gating toward release 1.1. 72 clock
gates are instantiated in the RTL: 64 in the root domain on the write
combiner's entry state and line addresses and the reorder successors, and 8
behind the half-rate clock on the packer's slot store
([Specification](doc/specification.rst), section "Register clock gating").
The placed netlist is proved equal to the RTL. The first gated layouts met
the power goal but placed more cells, mostly hold buffers, than release
1.0.1. Layout P9, which the flow on this branch builds, stitches the scan
chains by clock source, repairs hold only at the ends under a 22 ps
margin, and keeps the functional ECO pass's hold repair off the shift
paths. Its partial sign-off run measured `power_mw` 78.2 against 86.7 (goal
at most 81.0 in [signoff/cxb.toml](signoff/cxb.toml)), setup +36.2 ps, hold
+17.3 ps, IR drop 1.09%, and 77,539 placed cells in 11,245.2 um2 against
release 1.0.1's 79,494 and 11,296.3. [runs/power.rst](runs/power.rst)
records the analysis, the review and the layouts P1 to P9, and
`runs/signoff.csv` holds P9's figures. The table below is still release
1.0.1's.

## Status

The RTL of release 1.0.1 is that of commit 8c109ce, with the assertion
qualification, which leaves the synthesized netlist unchanged, and the
outline is a core of 167.346 x 251.100 um in a die of 171.666 x 255.420 um
(43,847 um2). The RTL freeze has since moved to commit 737cfa9, the register
clock gating above, on the same outline. The whole run R3 of release 1.0.1 ended
**SIGNOFF OPEN**: 26 checks passed (the lock comparison was not applicable
in that checkout, and `signoff lock` passes in the project's own) and the
only open item is the row of [signoff/pending](signoff/pending) below.
Every own check passed on the same layout (clock insertion, skew and
cross-ratio skew, SLVT, utilization, latency, scan shift through all 16
chains, four-state), the routed netlist was proved equal to the RTL, and
the routed-netlist divsync and line_latency runs passed. The block is
therefore **not signed off**. [runs/closure.rst](runs/closure.rst) records
how each item was closed.

Open:

- The sign-off simulation of the routed netlist takes `reg_req` one
  scan_clk edge late in the test-mode phase of divsync. It stays pending as
  a fault of that simulation ('tool:' row). The same netlist passes the run
  in the event-driven four-state simulation with the kit's cell models
  (`make gatesim-final`), and `make equiv-final` proves it equal to the
  RTL with `test_mode` free, which covers that register read.
- The design is 66% over the 48,000-cell estimate (66,659 synthesized and
  79,494 placed cells at 16 channels), within the locked ceiling of
  96,000. Nothing was cut or padded.
- In release 1.0.1 inferred clock gating covers the root domain only,
  because the equivalence check could not relate inferred gates behind the
  divider gates ([record](runs/equivalence.rst)). Gates instantiated in the
  RTL behind them do prove, and the work since the release uses them.
- One mutant of the write combiner (``~load_rd[0]`` stuck at 1) survives
  the testbench, and no reachable state was found in which it changes an
  output; it is not proved equivalent.

## Targets and results

All figures are from the whole run R3 of release 1.0.1 (commit 9b31eac,
layout L11, the same figures as C1 and R1 of release 1.0); bench figures
come from its `workload` and `latency` runs and clock figures from the own
clock check, at the slow corner with the layout's parasitics. The table was
checked against R3.

| target | limit | measured |
|---|---|---|
| write throughput | at least 28.8 GB/s | 31.49 GB/s |
| read throughput | at least 28.8 GB/s | 28.80 GB/s |
| write latency, last beat to MemWr header | at most 14 root cycles | 9 |
| read latency, last DRS slot to first TX beat | at most 12 root cycles | 9 |
| setup slack, slow corner | at least 0 | +70.8 ps |
| hold slack, every mode and corner | at least 0 | +16.9 ps (shift, fast corner) |
| clock insertion, slow corner | 350 ps root, 420 ps divided | 274 ps root, 263 and 264 ps divided |
| skew within a domain | at most 80 ps | 25, 15 and 6 ps |
| cross-ratio launch/capture skew | at most 80 ps | 18 ps root-half, 12 ps root-quarter |
| SLVT share | at most 28% of cells | 3.4% of 79,494 cells |
| static IR drop | at most 3% per rail | 1.50% |
| routing layers, router rules | M1 to M7, no violation | M2 to M7 for signals, no router violation |
| DRC, LVS | no marker beyond a stock block's | pass |
| floorplan utilization | 54% | 54.0% |
| cells | estimate 48,000, ceiling 96,000 | 66,659 synthesized, 79,494 placed |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (29 of 30 without the extra bench run) |
| coverage | 90% lines and branches | 99.6% lines, 99.4% branches |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs lint, every testbench run from a zero and from a random start, the
sign-off lock, design, bench, coverage and mutant checks, synthesis
and the layout flow through global placement with its floorplan and scan
check, equivalence of the placed netlist with the RTL, and the early
sign-off run on the placed DEF. Other targets:

| target | what it does |
|---|---|
| `make sim-verilator`, `make sim` | every testbench run, two-state (also from a random start) and four-state |
| `make model` | the two protocol models (outside CI; installs the model checker) |
| `make synth place` | synthesis, then the layout through global placement |
| `make route` | clock tree, routing, ECO stage, fill and GDS |
| `make signoff` | rebuilds to GDS, runs the whole sign-off, the own checks, `make equiv-final`, `make gatesim-final` and `make risk-paths`; `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make equiv-final` | equivalence of the routed netlist with the RTL |
| `make gatesim-final` | the divsync run (or `GATESIM_TEST`) on the routed netlist in the four-state simulator with the kit's cell models |
| `make risk-paths` | worst setup and hold path of the three cross-ratio risks |
| `make image` | the two pictures of the final layout |
| `make checks` | the own checks: clocks, SLVT, utilization, latency, scan, four-state |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, standalone SDCs and pin orders in `build/handoff/`, then their check |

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
