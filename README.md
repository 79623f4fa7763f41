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

Layout I4 of release 1.2 (whole run R7, RTL of commit 737cfa9), drawn by `make image`. Left, the routed block with metal above M5 hidden so the macros show: the four write-data macros across the north half, the address macro beside the packer at the east, and the four read-line macros as a 2x2 block in the south half. Right, the macros with the clock nets alone: the trunk from the clock pin at the south edge to the root buffer at the centre, and the root, half and quarter trees from there, with the branches behind the register clock gates. Core 167.3 x 251.1 um.

## Release 1.2

The current release is 1.2, commit 6a82fee, tagged `v1.2`. Its whole run
R7 (`make signoff SIGNOFF_ARGS=--record`), release run R8
(`signoff run signoff/cxb.toml --release`) and hand-off run H5
(`make handoff`) all come from one clean checkout of that commit, on one
layout, I4. Against release 1.1 (tag `v1.1`):

- Setup is repaired to a 55 ps margin. The fall to +36.2 ps in release 1.1
  came from a repair aimed at 5 ps that left the packer's candidate paths
  on slow cells; setup is now +118.2 ps
  ([runs/setup_margin.rst](runs/setup_margin.rst)).
- Synthesis gives the power-up rule outright, which removes the 16
  unobserved flops of `u_ingress.chan_en_q`
  ([runs/channel_enable_bits.rst](runs/channel_enable_bits.rst)).
- Scan capture (`test_mode` at 1, `scan_en` at 0) is a third timed mode,
  `capture`, with its constraints, an ECO pass and hand-off SDCs; the test
  protocol is in the [specification](doc/specification.rst), section
  "Scan test" ([runs/capture.rst](runs/capture.rst)).
- 70 spare-cell groups of 16 cells (1,120 cells, 116.3 um2) lie within
  25 um of every point of the core, for metal-only changes; the floorplan
  check in CI counts and spaces them ([runs/spare_cells.rst](runs/spare_cells.rst)).
- The latency run kills mutants 24 and 22 and holds the former extra bench
  run, so a release run counts the same bench as a whole run
  ([runs/mutant_tests.rst](runs/mutant_tests.rst)).

[runs/release-1.2.rst](runs/release-1.2.rst) records the three runs and a
table against release 1.1, [runs/release-1.1.rst](runs/release-1.1.rst) the
previous release, and the [integration notes](doc/integration.rst) give the
integrator the clocks, budgets, margins, test protocol and power of
release 1.2.

## Status

The RTL is that of commit 737cfa9, the RTL freeze, and the outline is a
core of 167.346 x 251.100 um in a die of 171.666 x 255.420 um (43,847 um2),
frozen since release 1.0. The whole run R7 ended **SIGNOFF OPEN**: 26
checks passed (the lock comparison was not applicable in that checkout, and
`signoff lock` passes in the project's own) and the only open item is the
row of [signoff/pending](signoff/pending) below. The release run R8 failed
on that row alone. Every own check passed on the same layout (clock
insertion, skew and cross-ratio skew, SLVT, utilization, latency, scan
shift through all 16 chains, four-state), the routed netlist was proved
equal to the RTL, and the routed-netlist divsync and latency runs passed.
The block is therefore **not signed off**.
[runs/closure.rst](runs/closure.rst) records how each item was first
closed.

Open:

- The sign-off simulation of the routed netlist takes `reg_req` one
  scan_clk edge late in the test-mode phase of divsync. It stays pending as
  a fault of that simulation ('tool:' row); it was tried again with
  sign-off 1.6d in R7 and R8 and fails in the same way. The same netlist
  passes the run in the event-driven four-state simulation with the kit's
  cell models (`make gatesim-final`), and `make equiv-final` proves it
  equal to the RTL with `test_mode` free, which covers that register read.
- The spare groups cost some of release 1.1's clock and drop figures, all
  within their limits: root insertion 292 ps (290), skew 32 and 31 ps (26
  and 21), cross-ratio skew 40 and 21 ps (21 and 14), drop on `VSS` 1.30%
  (1.09%). The same flow without spare cells (layout I3) held them
  ([runs/release-1.2.rst](runs/release-1.2.rst), "Not held or left open").
- Mutant 102 (``~load_rd[0]`` stuck at 1 in `wr_load_hit`) survives the
  bench, and `make formal-m102` proves by induction that it changes no
  register or output of the write combiner, under the allocation, divider
  and read-issue rules of the specification
  ([runs/mutant_102.rst](runs/mutant_102.rst)). That record also notes a
  case read from the packer's RTL, not simulated, in which a root reset
  inside a lengthened half cycle may not drop a chosen read.
- Capture patterns are not simulated through the chains; the own scan check
  covers shift only.
- The design is 32% over the 48,000-cell estimate (63,531 synthesized and
  76,433 placed cells without the spare cells, at 16 channels), within the
  locked ceiling of 96,000. Nothing was cut or padded.

## Targets and results

All figures are from the whole run R7 of release 1.2 (commit 6a82fee,
layout I4); bench figures come from its `workload` and `latency` runs and
clock figures from the own clock check, at the slow corner with the
layout's parasitics. Release 1.1's figures are in
[runs/release-1.2.rst](runs/release-1.2.rst), "Before and after".

| target | limit | measured |
|---|---|---|
| write throughput | at least 28.8 GB/s | 31.49 GB/s |
| read throughput | at least 28.8 GB/s | 28.80 GB/s |
| write latency, last beat to MemWr header | at most 14 root cycles | 9 |
| read latency, last DRS slot to first TX beat | at most 12 root cycles | 9 |
| setup slack, slow corner | at least 0 | +118.2 ps |
| hold slack, every mode and corner | at least 0 (the block keeps +15 ps) | +18.1 ps (shift and capture, fast corner) |
| clock insertion, slow corner | 350 ps root, 420 ps divided | 292 ps root, 282 and 267 ps divided |
| skew within a domain | at most 80 ps | 32, 31 and 6 ps |
| cross-ratio launch/capture skew | at most 80 ps | 40 ps root-half, 21 ps root-quarter |
| SLVT share | at most 28% of cells | 4.9% of 77,553 cells |
| static IR drop | at most 3% per rail | 1.30% |
| power (goal since release 1.1) | at most 81.0 mW | 77.9 mW |
| routing layers, router rules | M1 to M7, no violation | M2 to M7 for signals, no router violation |
| DRC, LVS | no marker beyond a stock block's | pass |
| floorplan utilization | 54% | 53.6% |
| cells | estimate 48,000, ceiling 96,000 | 63,531 synthesized, 77,553 placed (1,120 of them spare cells) |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (whole run and release run) |
| coverage | 90% lines and branches | 99.6% lines, 99.5% branches |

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
