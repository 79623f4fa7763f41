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

The routed block (layout run L10 on the RTL of commit 8c109ce; metal above M5 hidden so the macros show): the four write-data macros across the north half, the address macro beside the packer at the east, and the four read-line macros as a 2x2 block in the south half. Core 167.3 x 251.1 um.

## Status

The design is **not signed off**. The RTL is **frozen at commit 8c109ce**
(see the specification, Floorplan); the frozen outline is a core of
167.346 x 251.100 um in a die of 171.666 x 255.420 um (43,847 um2).
The last whole sign-off run, S3 (layout L8, RTL of 8c109ce), passed 24
checks and failed four; three of them were fixed in the flow since (router
spot, scan_out port buffers, scan_clk budget) and checked on the layouts L9
and L10 as [runs/second_signoff.rst](runs/second_signoff.rst) says: on L10
the routing, electrical and slack groups pass (run S5, `--only`). No
whole run has been made on L10 yet. Open items stand in
[signoff/pending](signoff/pending):

- The own clock check on L10 reads a clk_root insertion delay of 363 ps
  against the 350 ps limit at the slow corner (divided clocks 349 and
  348 ps against 420; all skews within 80 ps).
- The divsync run on the final netlist fails in the sign-off simulation.
  It is listed as a fault of the simulation ('tool:' row): a zero-delay
  gate held an old value for a whole scan_clk half period. The equivalence
  of the routed netlist with the RTL (`make equiv-final`) stands in for it.
- runs/signoff.csv holds S3's figures, not yet those of a run on L10.
- The design is about 56% over the 48,000-cell estimate (66,659
  synthesized and 78,979 placed cells at 16 channels, run S3), within the
  locked ceiling of 96,000. Nothing was cut or padded.
- Inferred clock gating covers the root domain only, because the
  equivalence check could not relate gates behind the divider gates
  ([record](runs/equivalence.rst)).

## Targets and results

Bench figures are from the `workload` and `latency` runs; layout figures
from the whole run S3 (layout L8) unless another run is named. All on the
RTL of commit 8c109ce; this README's figures were written at the commit
that last changed this file.

| target | limit | measured | run |
|---|---|---|---|
| write throughput | at least 28.8 GB/s | 31.49 GB/s | S3 bench workload |
| read throughput | at least 28.8 GB/s | 28.80 GB/s | S3 bench workload |
| write latency, last beat to MemWr header | at most 14 root cycles | 9 | S3 bench latency |
| read latency, last DRS slot to first TX beat | at most 12 root cycles | 9 | S3 bench latency |
| setup slack, slow corner | at least 0 | +38.7 ps (S3); +52.6 ps (L10, slack group) | S3, S5 |
| hold slack | at least 0 | +3.8 ps (S3); +2.8 ps (L10, slack group) | S3, S5 |
| clock insertion, slow corner | 350 ps root, 420 ps divided | mean arrival 311, 308, 312 ps (S3); own check 363, 349, 348 ps (L10, fails for clk_root) | S3, L10 |
| skew within a domain | at most 80 ps | 35.7 ps (S3); 34, 12, 6 ps (L10) | S3, L10 |
| cross-ratio launch/capture skew | at most 80 ps | 22 ps root-half, 16 ps root-quarter | L10 |
| SLVT share | at most 28% of cells | 3.5% of 78,791 cells | L10 |
| static IR drop | at most 3% per rail | 1.25% | S3 |
| routing layers, router rules | M1 to M7, no violation | M1 to M7; routing group passes on L10 | S5 |
| DRC, LVS | no marker beyond a stock block's | pass | S3 |
| floorplan utilization | 54% | 54.0% | L10 |
| cells | estimate 48,000, ceiling 96,000 | 66,659 synthesized, 78,979 placed | S3 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | CI draw |
| coverage | 90% lines and branches | 99.6% lines, 99.4% branches | S3 |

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
| `make signoff` | rebuilds to GDS, runs the whole sign-off, the own checks and `make equiv-final`; `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make equiv-final` | equivalence of the routed netlist with the RTL |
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
