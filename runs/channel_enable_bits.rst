Unobserved channel enable bits (N1)
===================================

The ingress copies the 32-bit channel enable register into
``u_ingress.chan_en_q`` on every root cycle. At 16 channels only bits 15:0
are observed: the xoff bits read bits 15:0, and the command check reads the
bit of the channel number only after comparing that number with
``NUM_CHANNELS``. Synthesis of release 1.0 removed the 16 upper flops, and
synthesis of release 1.1 kept them (layout P9 has 16 more flops than L11,
all in this register). Neither the ingress RTL nor the synthesis settings
for registers changed between the two releases.

Cause
-----

Each RTL step between the tags was synthesized with the script of release
1.1, and the RTL of each release with the script of the other. The bits
are kept from commit 737cfa9 on, in which the line address and slot store
gates open exactly on a load. That commit's write combiner part alone kept
15 of the 16 bits, its packer part alone none, and both together all 16.
The script's own change between the releases, the exceptions from inferred
clock gating, has no part in it.

.. list-table::
   :header-rows: 1

   * - RTL
     - Script
     - ``chan_en_q`` flops
   * - release 1.0 (e0a228c)
     - release 1.0 or 1.1
     - 16
   * - e823671, 91f2a80, 3a4740f, e7decd7
     - release 1.1
     - 16
   * - e7decd7 with the packer part of 737cfa9
     - release 1.1
     - 16
   * - e7decd7 with the write combiner part of 737cfa9
     - release 1.1
     - 31
   * - release 1.1 (737cfa9 and 60efc89)
     - release 1.0 or 1.1
     - 32
   * - release 1.1
     - release 1.1, power-up rule given (one or eight clocks of reset)
     - 16

Synthesis applies a default rule to the power-up values of registers
without a reset, and with the gated RTL that rule kept the 16 bits. With
the rule given outright (no power-up value is chosen, and a register stays
only where its first value can outlast one clock of reset) the same 16
bits are removed as read to no effect, as in release 1.0, and every other
register of the register record keeps its fate. Eight clocks of reset give
the same netlist byte for byte. The synthesis reports do not say which
part of the default rule held the bits. Taking the root reset out of the
new gate enables, or the start values out of the assertion flags, changed
nothing.

Fix
---

The synthesis script gives the power-up rule outright (*Tools*, section
"Synthesis"). The RTL is unchanged, so the freeze holds. Layout N1 was
built from that netlist to GDS.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Before (eb2404c)
     - After
   * - Cells
     - 63,934
     - 63,540
   * - Flops
     - 12,837
     - 12,821
   * - ``u_ingress.chan_en_q`` flops
     - 32
     - 16
   * - Clock gates
     - 92
     - 92
   * - Cell area (um2)
     - 21,364.2
     - 21,303.4
   * - SLVT share
     - 4.4% (2,834 cells)
     - 5.6% (3,544 cells)
   * - Estimated worst slack, ideal clocks (ps)
     - -114.7
     - -101.1
   * - Estimated total negative slack (ps)
     - -2,536.0
     - -12,476.1

The register record lists ``u_ingress.chan_en_q[31:16]`` as kept before
and as removed, unread, after. The combinational cells were mapped again
as a whole, so their count and threshold mix moved by more than the 16
flops and their multiplexer. By the flow's final report N1 places 76,219
cells (taps, fill and macros excluded), against 77,539 on P9. The flow's
own reports give setup +49.0 ps and hold +22.0 ps in the functional mode
and hold +17.2 ps in the shift mode after the ECO stage, and global
routing ends with 665 tracks of overflow and no edge short.

Checks
------

``make equiv`` proved the placed netlist equal to the RTL (exit 0, 30 s).
The sign-off checks design, rtl, structure and equiv passed on N1's final
netlist::

    PASS  design       14 of 14 items passed, 53 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  rtl          7 of 7 items passed, 478 s
            note: not a full proof: 19 of 41122 compare points rest on 20000 random cycles (u_egress.first_chan[4], u_egress.second_chan[4], u_packer.hdr_msg[122] and 16 more)

The rtl check proved 12,904 of 12,923 register next states and all 866
outputs, and found no difference in 64 random runs of 20,000 cycles.
``make gatesim-final`` passed on N1's routed netlist for the divsync and
line_latency runs (3 s each).

Report folder
-------------

The flow's own reports (placement timing, clock tree, ECO passes) were
written into the project's ``build/`` link whatever build folder make was
given. They now go to ``flow/reports`` inside that folder. A placement run
with ``BUILD`` set to another folder wrote its placement timing report
there and left the one in ``build/`` untouched, and its synthesized
netlist was the same as N1's byte for byte.

Not run
-------

- Sign-off timing, electrical, power, IR drop, DRC, LVS, the gatesim
  check, coverage and mutants were not run on N1. The setup and
  hold figures above are the flow's, not sign-off's.
- The 19 register next states that the rtl check left to random cycles
  were not compared with a run on P9.
