Release 1.3 testbench
=====================

Release 1.3 adds STATUS bit 4 (``credit_overflow``) and steps ID to
0xCB02_00NN, as *Interface*, sections "Credits and ready", "Register port"
and "Resets", give them. The testbench change is ``eco/tb.patch``, applied
to a copy of the release 1.2 bench with the RTL change. No run was added,
and the new checks stand in the runs whose traffic fits.

Checks
------

The link model can return credits past the 255 rule in two ways only. A
fill tops one class's counter up to a target past its pool, and a return
at a chosen half edge then takes it past 255. Either is used only while the
class has no work, so that return is the event and its launch the date. A
message of the class issued after it fails the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Added checks
   * - ``flow``
     - For Req and then RwD, with traffic of the other class running: a
       counter at exactly 255 sets nothing; a return dated q-8 is read and
       one dated q is not; a clear captured at q clears a return dated q
       and keeps one dated q+12; clears of bits 0 to 3 keep bit 4. A
       return launched two half cycles ahead of a lone message's flit, on
       256 less the return, sets nothing.
   * - ``reset_root``, ``reset_half``, ``reset_qtr``
     - The bit is set before the traffic, and each reset hits in
       mid-traffic. A STATUS read is captured at the first quarter edge
       after the release. The root reset keeps the bit and the half reset
       clears it (also read during the reset). The quarter reset clears it
       with either toggle state, and a STATUS read held through the second
       quarter reset reads 0 at quarter edge 3.
   * - ``ready``
     - Returns of 3 in every half cycle for 100 half cycles while
       ``cxl_link_ready`` is low set nothing.
   * - every run
     - Any STATUS read that shows bit 4 with no return past 255 fails, and
       each run ends with a STATUS read with bit 4 at 0. The workload,
       random and flow runs also read it in their own STATUS checks.
   * - every run
     - The ID checks expect 0xCB02_00NN, including the read in test mode.

Bad inputs
----------

Each change below was made in a scratch copy of the patched RTL, and the
whole bench was run on it.

.. list-table::
   :header-rows: 1

   * - Change
     - Failing runs
   * - Bit never set
     - ``reset_root``, ``reset_half``, ``reset_qtr``, ``flow``
   * - Bit cleared while the root domain is in reset
     - ``reset_root``
   * - Half reset does not clear the bit
     - ``reset_half``
   * - Quarter reset does not move the bit's clear toggle
     - ``reset_qtr``
   * - Write of 1 to bit 4 does not clear it
     - ``reset_root``, ``reset_qtr``, ``flow``
   * - RwD returns never set the bit
     - ``reset_half``, ``reset_qtr``, ``flow``
   * - RwD sets the bit at exactly 255
     - ``flow``
   * - ID reads 0xCB01_00NN
     - all twelve

Two changes pass every run. Dropping the ``cxl_link_ready`` term from the
Req overflow test changes nothing while the link keeps its rules, because
the registered ready is low only after a half reset, with the counter at 0.
Dropping the issued messages from the Req overflow test gives a design
that acts at the ports as one whose counter takes a return a half cycle
earlier. The RTL takes a message's credit when its header is chosen, a
half cycle before the flit, so it acts as a counter that takes a return
three half cycles after its launch, and the changed design as one that
takes it after two. *Interface* does not give that depth, so no check
written from it can tell the two apart. They differ on a return launched
three half cycles ahead of a message's flit with the counter at 255, which
sets the bit only in the changed design.

Results
-------

Sign-off function checks on the patched copy, with the branch's last
patch::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  mutants      2 of 2 items passed, 325 s
            note: survivor 102 (control): cxb_wcomb.sv:283: '~load_rd[0]' stuck at 1 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bench runs passed, of 12
     - 12 (16 of 16 items)
   * - Random-start runs passed, of 16
     - 16
   * - Simulation time of the 12 runs
     - 3.5 s
   * - Mutants over all modules
     - 30 of 30
   * - Control mutants
     - 19 of 20 (102 survives, as in release 1.2)
   * - Lines and branches covered
     - 99.6% and 99.5%, the new lines all covered

The configured draw has no mutant in the new lines of ``cxb_packer.sv`` or
``cxb_regs.sv``. Other draws were run for review. The draw with seed 2 has
one, ``req_over`` inverted, caught by ``reset_qtr``, and passes (29 of 30,
17 of 20). The draws with seeds 4, 5 and 6 have none in the new lines. The
draw with seed 4 fails the bar with 24 of 30, through six survivors in the
write combiner, the reorder tracker, the ingress XOFF compare, the
packer's data staging and a register clock gate, all logic of release 1.2.
They are left open.
