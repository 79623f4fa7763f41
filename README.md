# Keszthely-CXB

Keszthely-CXB is the Interlaken-to-CXL.mem bridge of the packet-buffer
chiplet, implemented flat in ASAP7 as the block `cxb`. Write bursts from the
Interlaken protocol layer on the west edge are collected into 256 cacheline
buffers and sent east as MemWr messages in 68-byte CXL.mem flits; read
bursts become MemRd messages, and the returned lines are put back into
request order and sent west. The block runs from a 1.125 GHz root clock
with an on-block divide-by-2 (flit rate) and divide-by-4 (register port),
and holds nine SRAM macros.

![Layout of cxb](doc/layout.png)

The routed block (layout run L7 on the RTL of commit 351e3e8 with the register fix of the next commits applied; metal above M5 hidden so the macros show): the four write-data macros across the north half, the address macro beside the packer at the east, and the four read-line macros as a 2x2 block in the south half. Core 164.5 x 246.8 um.

## Status

The design is **not signed off**. The RTL, testbench, models and a full
layout to GDS exist at 16 channels, and the first whole sign-off run (S1)
passed 19 checks; its failures were fixed in the configuration, the flow
and the bench (see [runs](runs/index.rst)), and a second whole run is the
next step. Open items stand in [signoff/pending](signoff/pending):

- The design is about 56% over the 48,000-cell estimate (74,897 placed
  cells at 16 channels, run trial-16), within the locked ceiling of 96,000.
  Nothing was cut or padded.
- The floorplan stage is at 56.4% utilization against the 54% start,
  because the outline is sized before the scan flops are swapped in.
- The clock insertion and cross-ratio skew checks of the project have not
  yet passed on the routed tree.
- Inferred clock gating covers the root domain only, because the
  equivalence check could not relate gates behind the divider gates
  ([record](runs/equivalence.rst)).
- RTL freeze is not yet declared.

## Targets and results

Bench figures are from the `workload` and `latency` runs on commit
d131468; layout figures from runs L7 and S1/S2 (commit 351e3e8 RTL).

| target | limit | measured | run |
|---|---|---|---|
| write throughput | at least 28.8 GB/s | 31.49 GB/s | bench workload |
| read throughput | at least 28.8 GB/s | 28.80 GB/s | bench workload |
| write latency, last beat to MemWr header | at most 14 root cycles | 9 | bench latency |
| read latency, last DRS slot to first TX beat | at most 12 root cycles | 9 | bench latency |
| setup slack, functional, slow corner | at least 0 | +41.4 ps (worst mode and corner) | S2 |
| hold slack | at least 0 | +9.8 ps | S2 |
| clock insertion, slow corner | 350 ps root, 420 ps divided | mean arrival 301, 303, 301 ps | S1 |
| skew within a domain | at most 80 ps | 24 ps (sign-off) | S1 |
| cross-ratio launch/capture skew | at most 80 ps | pending (own check) | |
| SLVT share | at most 28% of cells | 3.4% | L6 |
| static IR drop | at most 3% per rail | pending (S1 power run failed) | |
| routing layers | M1 to M7 | M1 to M7, 0 router violations | L7 |
| DRC, LVS | no marker beyond a stock block's | pass | S1 |
| cells | estimate 48,000, ceiling 96,000 | 66,815 synthesized | S1 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | CI draw |
| coverage | 90% lines and branches | 99.6% lines, 99.4% branches | bench |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs lint, the sign-off lock, design, bench and mutant checks, synthesis
and the layout flow through global placement with its floorplan and scan
check, equivalence of the placed netlist with the RTL, and the early
sign-off run on the placed DEF. Other targets:

| target | what it does |
|---|---|
| `make sim-verilator`, `make sim` | every testbench run, two-state and four-state |
| `make model` | the two protocol models (outside CI; installs the model checker) |
| `make synth place` | synthesis, then the layout through global placement |
| `make route` | clock tree, routing, ECO stage, fill and GDS |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the own checks |
| `make checks` | the own checks: clocks, SLVT, utilization, latency, scan, four-state |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin orders in `build/handoff/` |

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
