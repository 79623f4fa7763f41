Metal-only change of release 1.3
================================

Release 1.3 adds STATUS bit 4 (``credit_overflow``) and reads ID as
0xCB02_00NN. The change was made on release 1.2's routed database
(``6_final.odb`` of layout I4) by ``flow/eco_metal.tcl``, from the plan in
*Specification*, section "Metal-only change of release 1.3". The plan was
taken from release 1.2's routed netlist before the script was written: the
functions of the existing nets that the new logic reads were traced back to
their registers, and the Req and RwD counters' setup slack was read at the
slow corner (222 ps and 232 ps at their top bits). Make runs it as
``make eco-layout``: the edit in one session, the route in a second from a
DEF in which every other net is fixed, a comparison of the routed DEF with
release 1.2's components, pins and supply wiring, and the flow's final
report and GDS.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Nets routed again
     - Result
   * - M1
     - plan as first written, routed in the editing session
     - 66 (51 planned)
     - the router moved the wires of 15 neighbouring nets to make way, past
       the plan's 51 (frozen check: ``nets_rerouted`` 66, at most 51)
   * - M2
     - the route in a session of its own, with every net but the 51
       changed ones given to the router as fixed wiring
     - 51
     - frozen, placement, LVS and setup and hold passed; slew failed on 7
       pins, worst ``spare_03_nor2_0/B`` at 0.437 ns (at most 0.32), on the
       two 130 um nets driven by a spare flop's ``QN``
   * - M3
     - a group's ``BUFx2`` drives each of those two nets (groups 30 and 09)
     - 53
     - frozen (11 of 11), electrical (19 of 19) and slack (54 of 54)
       passed; setup +67.1 ps, hold +17.5 ps

M1 shows that the router moves sound wires of other nets out of the way of
new ones, and that marking nets dont_touch does not stop it. Fixed wiring
in the DEF does: the router keeps it and routes around it. M2 and M3 route
the changed nets in under 10 s, and the router's closing check reports the
same 2,642 markers as release 1.2's final route (pins hemmed in by the
macros' obstructions and supply wires, on no signal net), which the script
tells apart from a violation on a signal net.

The layout of M3 is release 1.3's. The change uses 32 spare cells of 7
groups (31, 29, 30, 32, 09, 03, 04): five flops, 26 gates and one tie cell
whose output takes the ID's bit 16 leg. No cell was added, removed, moved
or resized.

Timing of the new paths
-----------------------

Slow corner, functional mode, from sign-off's reports of M3:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2
     - Release 1.3
   * - Worst setup slack of the block
     - +118.2 ps
     - +67.1 ps
   * - RwD counter next value to ``credit_overflow`` (``spare_30_flop/D``)
     - none
     - +67.1 ps
   * - Req counter top bit, ``D`` pin
     - +221.8 ps
     - not the worst path; met
   * - Worst hold slack, fast corner
     - +18.1 ps
     - +17.5 ps

The new path runs from the root reset through the RwD counter's next-value
logic (1.742 ns) into ``spare_29_nor2_0`` (59 ps with its 5.7 fF of wire),
``spare_30_aoi22`` (43 ps), ``spare_30_nand2_0`` (28 ps) and
``spare_30_and2`` (33 ps): 163 ps in the four spare gates, where the plan
had estimated about 110 ps. It is the block's worst setup path and meets
with 67.1 ps.

Checks seen failing
-------------------

- ``flow/eco_hold.py release`` stops when the routed DEF's components,
  pins or supply wiring differ from release 1.2's. With ``spare_30_flop``
  moved by 54 nm in a copy of the routed DEF it ended with "COMPONENTS of
  ... differ from the start" and exit 1.
- The scan check fails on the changed netlist without the list of the
  change's five flops ("... scan flops in no chain", exit 1) and passes
  with it; an unlisted flop out of the chains still fails it.

Not done
--------

The five new flops keep ``SE`` and ``SI`` on their tie, so they are outside
the scan chains and scan patterns do not cover the new logic. Stitching
them would have taken more nets than the plan allowed.
