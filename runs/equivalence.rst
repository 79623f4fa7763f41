Equivalence with inferred clock gates (E1 to E6)
================================================

The first equivalence runs of the placed netlist against the RTL ended
undecided, exit 2 after 294 s, with 111 inferred clock gates that found no
partner (E1). The synthesized netlist alone failed the same way with 87
gates after 300 s (E2), so the fault was in the job and not in the layout.
Without inferred clock gating the same job proved the netlist in 9 s (E3).

A small case then showed the cause (E4, E5). A gate behind the test clock
mux alone proves in under a second, but a gate whose clock comes through
one of the divider clock gates finds no partner, with test_mode held at 0
or not, and one such gate is enough to leave the whole design undecided.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Inferred clock gating
     - Result
   * - E1
     - placed
     - all domains, 111 gates
     - undecided, 294 s
   * - E2
     - synthesized
     - all domains, 87 gates
     - undecided, 300 s
   * - E3
     - synthesized
     - none
     - proved, 9 s
   * - E5
     - synthesized
     - all domains, test_mode held 0
     - undecided, 491 s
   * - E6
     - synthesized and placed
     - root domain only, 18 gates over 558 bits
     - proved, 9 s and 10 s

Decision. Synthesis infers clock gates on the wide data registers of the
root domain only. The half and quarter domains keep their enable
multiplexers, which costs area and clock power there. A copy of the placed
netlist with one AND2 changed to OR2 fails the check (exit 1), so the
passing result is not a silent skip.
