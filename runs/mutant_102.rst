Mutant 102 proof
================

Mutant 102 of the sign-off mutant check sets the term ``~load_rd[0]`` of
``wr_load_hit`` in ``rtl/cxb_wcomb.sv`` (line 283 in release 1.3, line 290
in release 2.0) to 1, so that an address word loaded for a channel's tail
read also counts as the word for its next write. The bench does not kill it.
``make formal-m102`` proves that the mutated write combiner keeps the
register state and outputs of the design in every state reached after the
first root reset, under the rules of its neighbours listed below. The RTL and
the testbench are unchanged.

The sections from "Why the mutant changes nothing" to "Not checked" record
the proof on the RTL of releases 1.2 and 1.3, in which the read-issue rule
is assumed. Section "Release 2.0" records it on the new RTL, in which the
rule is proved.

Why the mutant changes nothing
------------------------------

A read-address load is started only for the tail entry of its channel, a
read that still has lines to issue and whose address register is empty. That
read cannot issue, so it cannot be freed, before the word lands, and no
allocation can take its slot. When the word lands, the slot is therefore
still the tail read. The extra term also needs the write pointer on that slot
with writes pending, and then the pointer stands on a read and ``skip`` is
set. ``skip`` wins over the landed word in the update of ``wr_addr_ok`` and is
taken out of the gate enable of ``wr_line_addr``, which are the only places
where ``wr_load_hit`` acts apart from an assertion.

Method
------

``formal/wcomb_m102/copies.py`` writes two copies of the write combiner from
the RTL at each run. Both take each register gate as the clock enable
(enable or test enable) of the registers behind it, which is what the gate
does at each root edge. The second copy carries the mutant. The script fails
unless every rewrite matches exactly. ``formal/wcomb_m102/prove.py`` runs
three tasks by SymbiYosys with Yices, each at induction depth 1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Task
     - Content
   * - ``lemmas``
     - The unchanged copy alone. Proves the invariants below by induction.
   * - ``equivalence``
     - Both copies with shared inputs, the invariants taken as proved. Proves
       by induction that every register of the two copies, the macro inputs
       and all outputs are equal.
   * - ``reach``
     - The unchanged copy under the same assumptions. Must reach a
       read-address word landing, a write-address word landing and a read
       issue, so that the assumptions are seen to leave them possible.

.. list-table:: Invariants (``formal/wcomb_m102/wcomb_lemmas.svh``)
   :header-rows: 1
   :widths: 100

   * - Every state after the first cycle follows a root reset.
   * - ``tail_hot`` and ``next_wr_hot`` are the one-hot copies of ``tail``
       and ``next_wr``.
   * - At most one address load is in flight (``load_sel_valid`` and
       ``load_rd_valid`` are never both set).
   * - A read-address load, selected or in flight, names the tail slot of its
       channel, which is in use and holds a read without ``read_all`` and
       without ``rd_addr_ok``.
   * - A landing read-address word whose slot is the write pointer of its
       channel, with writes pending, meets ``skip``.
   * - A read candidate registered by the packer, and a choice that the packer
       may still issue, name a channel whose tail is a read with
       ``rd_addr_ok`` set and lines left, until the packer can act on it.

Assumptions
-----------

Every input not named here is free in every cycle: write issues and their
channels, data beats, completed lines, drops, address writes, the buffer
outstanding bits, bank read requests, the half reset, ``scan_en`` and the
macro read data.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Assumption
     - Where it is stated
   * - Both copies start in the same state, with the root reset asserted in
       the first cycle.
     - *Integration notes*, "Reset sequence". The claim covers the states
       after a root reset.
   * - An allocation takes entries at the ring head (``tail`` plus ``used``)
       and no more than the ring has free (``used`` plus the new entries at
       most 16).
     - *Specification*, "Data flow" (a ring in arrival order); *Interface*,
       "Ordering and shared resources" (an entry is taken at the command
       beat) and "Resets" (a command is accepted if its ring is open and has
       the entries); *Specification*, "Resets" (a buffer is never reused
       while a message naming it may still arrive).
   * - Two half edges are never one root cycle apart (``half_first`` is
       never high in two root cycles in a row).
     - *Specification*, "Divider phase": ``clk_half`` rises where p is 0 or
       2, and a realignment only lengthens a divided period.
   * - A read issue in the first root cycle of a half cycle names a channel
       whose ``cand_rd`` was registered at the half edge before, that did
       not issue at that edge, and with no root reset in between.
     - *Specification*, "Units" (candidate registers one cycle stale, a
       channel that issues is masked from the next choice, a header chosen in
       one half cycle leaves at the end of the next) and "Model-checking
       results", rule 7; *Interface*, "Resets" (after ``rst_root_n``, reads
       that had not issued are dropped).

The ingress meets the allocation rule by construction. Its free count plus
the registered frees equals the free entries less the allocation in flight,
which holds after every root reset.

Reductions
----------

* The five macros are cut. Their read data is one free value, shared by the
  two copies, which is sound because the two copies give the macros the same
  inputs (asserted in every cycle), and a free value covers any contents.
* The RTL's own assertions are removed from both copies. They drive nothing.
* Nothing is cut from the channels. The proof runs at 16 channels, the
  design's value. At 32 channels only the lemmas and the reach task
  finished (see "Not checked").
* The ingress and the packer are replaced by the assumptions above, which
  allow more than these units do, apart from the case under "Not checked".

Results
-------

From ``make formal-m102`` on commit ede277a, each task on one thread, with
two other proof runs beside it::

    PASS lemmas: proved by induction, 13 s
    PASS equivalence: proved by induction, 1070 s
    PASS reach: every cover reached, 16 s

The same files before that commit, which changes nothing at 16 channels,
took 14, 824 and 11 s with no other proof run beside them. Two other
solver settings of the equivalence task were tried and not kept: without
the first satisfiability check of the assumptions it took 946 s, and with
the design synthesized to gates first it had no result after 21 minutes. At 32 channels
(``NUM_CHANNELS=32``)::

    PASS lemmas: proved by induction, 18 s
    FAIL equivalence: no result after 1800 s
    PASS reach: every cover reached, 18 s

.. list-table::
   :header-rows: 1

   * - Run
     - Bounded search
     - Induction
     - Time
   * - Earlier miter, no invariants
     - 6 steps passed
     - did not finish
     - 24 min
   * - This proof, 16 channels
     - complete
     - complete
     - 14 to 18 min
   * - This proof, 32 channels
     - lemmas complete
     - equivalence not finished
     - stopped at 30 min

The run was seen to fail on wrong inputs:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - An observable change, ``wr_fill_cmd`` without its pending-write
       check (``M102_ARGS="--old \"& (pending_wr[c] == (SLOT_W+1)'(advance[c]))\" --new \"& 1'b1\""``)
     - ``FAIL equivalence``, induction fails on ``state_same`` and
       ``wr_addr`` after 153 s, ``make`` exits with 2
   * - The read-issue assumption taken out (a copy of the files)
     - ``FAIL lemmas``, induction fails on the tail-read lemma of a landing
       read-address word after 9 s
   * - First version at 32 channels, whose read-issue assumption compared the
       channel with 32 in five bits, so that it never applied
     - ``FAIL lemmas`` on the same lemma after 10 s, fixed by a six-bit
       comparison

Not checked
-----------

The equivalence at 32 channels is not proved. Its induction gave no result
within the 30-minute limit of the run, which counts as a failure. The
design is built at 16 channels.

The reach task does not show the extra term of the mutant firing. A cover of
it was not reached in 10 steps, the search of step 11 had no result after
7 minutes, and the cover was dropped.

The packer takes ``root_hold`` into its read choice only in the last root
cycle of the half cycle. Where a disagreeing ``div_sync`` pulse lengthens that
half cycle, a root reset that ends two or more root cycles before its end
does not drop a read chosen from a candidate registered before the reset,
against the rule of *Interface*, "Resets" that the proof assumes. The runs of
*Root reset in a lengthened half cycle* show it for reads and for writes, so
the proof covers only runs in which no root reset falls inside a lengthened
half cycle.

Release 2.0
-----------

Release 2.0 keeps the root hold up from a root reset to the next half edge
(``hold_seen`` replaces ``rst_root_q``), gates the candidates with the root
reset alone, and gives the bank scheduler two new divider strobes
(``half_ahead`` and ``half_en``). The mutant is unchanged. The proof follows
the RTL as below, and the read-issue rule, which releases 1.2 and 1.3 broke
in a lengthened half cycle, is now proved instead of assumed.

Model
~~~~~

The lemmas and reach tasks no longer take the half edges and the read
issues as free inputs. They run the unchanged write combiner with the RTL of
the divider (``cxb_clkgen``, with ``test_mode`` at 0 and ``div_sync`` free
in every root cycle) and of the packer and its credit unit.
``formal/wcomb_m102/copies.py`` writes the packer copy from the RTL at each
run, with every half-rate register enabled in the root cycle in which
``half_en`` is high, which is the root cycle that the half clock gate ends
with a half edge. The packer's candidate registers, mask, pointer, credit
counter and choice are therefore those of the RTL, and its ``rd_issue``,
``rd_issue_chan`` and ``rd_issue_next`` drive the write combiner. The
packer's write issues, the outstanding bits, the bank read requests, the
link's ready, credit returns, NDRs and tag offers stay free, which allows
more than the packer and its neighbours do.

The equivalence task is unchanged apart from the renamed register. Its half
edges and read issues are free inputs under the two rules that the lemmas
task now proves, and ``half_ahead`` and ``half_en`` are free.

.. list-table:: Lemmas added in release 2.0 (``formal/wcomb_m102/wcomb_miter.sv``)
   :header-rows: 1
   :widths: 100

   * - The read-issue rule. A read issue taken in the first root cycle of a
       half cycle names a channel below the channel count whose ``cand_rd``
       was registered at the half edge before, that did not issue at that
       edge, with no root reset in between. With the invariants of release
       1.3, the channel's tail is then a read with ``rd_addr_ok`` set and
       lines left.
   * - Two half edges are never one root cycle apart, and the half clock's
       gate enable equals ``half_en``, which is high only at an odd phase.
   * - The packer's read mask is the one-hot copy of the issued channel
       while a read is chosen, and is clear otherwise.
   * - In the first root cycle of a half cycle, the packer's registered read
       candidates are among those that the rule registers.
   * - In every later root cycle of the half cycle that has no root hold,
       the packer's registered candidates less its mask are allowed by the
       rule.

Assumptions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Assumption
     - Where it is stated
   * - The root reset and the half reset are asserted together from the
       first cycle until the packer has taken the half reset at a half
       edge. After that each reset is free in every root cycle.
     - *Integration notes*, "Reset sequence"; *Interface*, "Resets" (each
       reset alone, for any number of cycles, also inside a lengthened half
       cycle).
   * - The divider starts in a state that it reaches after two root cycles
       of running (the gate enable equals ``half_en``, ``half_en`` only at
       an odd phase, ``half_en`` and ``half_first`` not both high).
     - *Integration notes*, "Reset sequence" (``clk_root`` runs and
       ``div_sync`` is pulsed while every reset is asserted).
   * - The allocation rule of the ingress, as in release 1.3.
     - As in section "Assumptions".
   * - Equivalence task only: both copies start in the same state, with the
       root reset in the first cycle.
     - As in section "Assumptions".

The equivalence task also takes the invariants and the two rules proved by
the lemmas task. This is sound because every trace of the design meets them,
and so is one of the traces that the equivalence task covers.

Results
~~~~~~~

From ``make formal-m102`` on commit e19418f, each task on one thread, with
one or two other proof runs beside it on a machine whose load average was
about 14 on 15 cores::

    PASS lemmas: proved by induction, 22 s
    PASS equivalence: proved by induction, 1793 s
    PASS reach: every cover reached, 24 s

The equivalence task ended 7 s inside the limit of 1800 s for each task,
against 1070 s in release 1.3's run. To avoid a failure on a loaded machine
for a proof that completes, the default limit is now 3600 s (``--timeout``
of ``prove.py``, which ``M102_ARGS`` can set). A second run on commit 7d80176,
whose proof files differ from the last commit only in a comment, gave::

    PASS lemmas: proved by induction, 21 s
    PASS equivalence: proved by induction, 1667 s
    PASS reach: every cover reached, 22 s

The equivalence task without the first satisfiability check of the
assumptions took 1673 s beside it, so that setting was not taken.

The reach task also reaches the case of release 1.3's fault: a packer
choice in a five-root-cycle half cycle, two or more root cycles after a root
reset in it, with a read candidate registered before the reset. On this
RTL the root hold is still high there.

At 32 channels (``NUM_CHANNELS=32``), run once beside it on the same commit
with 1800 s for each task::

    PASS lemmas: proved by induction, 53 s
    FAIL equivalence: no result after 1800 s
    PASS reach: every cover reached, 27 s

At 32 channels the read-issue rule and every invariant are therefore proved,
and the equivalence is not.

The same run with 10,800 s for each task (``--timeout 10800``), on commit
8447876, whose write combiner and packer are those above, each task on one
thread beside the whole run R15 of *Release 2.0*::

    PASS lemmas: proved by induction, 60 s
    PASS equivalence: proved by induction, 3907 s
    PASS reach: every cover reached, 38 s

The equivalence at 32 channels, the design's default, is therefore proved
as well. It needs more than the script's default of 3,600 s for each task,
so the run is made with the longer limit (``M102_ARGS="--timeout 10800"``).

.. list-table::
   :header-rows: 1

   * - Run
     - Lemmas and rule
     - Equivalence
     - Reach
   * - Release 1.3, 16 channels
     - lemmas proved, rule assumed
     - proved, 1070 s
     - 3 of 3 covers
   * - Release 2.0, 16 channels
     - proved, 22 s
     - proved, 1793 s
     - 4 of 4 covers
   * - Release 2.0, 32 channels
     - proved, 53 s
     - no result in 1800 s (fail)
     - 4 of 4 covers
   * - Release 2.0, 32 channels, 10,800 s limit
     - proved, 60 s
     - proved, 3907 s
     - 4 of 4 covers

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - The observable change of section "Results"
       (``wr_fill_cmd`` without its pending-write check)
     - ``FAIL equivalence``, induction fails on ``state_same`` and
       ``wr_addr`` after 48 s, ``make`` exits with 2
   * - The root hold and read candidate of release 1.3 in the unchanged
       copy (``hold_seen <= rst_root``, ``cand_rd`` gated by
       ``root_hold``), a copy of the files
     - ``FAIL lemmas`` after 26 s. A bounded search of 20 steps on the rule
       alone fails at step 10 in 96 s (below)
   * - The same, with ``div_sync`` held at 0
     - The bounded search of 20 steps on every lemma passes, 636 s

The counterexample on release 1.3's hold is the fault of *Root reset in a
lengthened half cycle*. A read candidate of channel 9 is registered at a half
edge, and a one-cycle root reset falls in the first root cycle after it. A
disagreeing ``div_sync`` pulse stretches that half cycle to five root
cycles, so ``root_hold`` is low again when the packer chooses in its last
root cycle::

    step  rst_root  div_sync  half_en  half_first  root_hold  take_rd  rd_issue
       5         1         0        0           1          1        0         0
       6         0         0        0           0          1        0         0
       7         0         1        0           0          0        0         0
       8         0         0        0           0          0        0         0
       9         0         0        1           0          0        1         0
      10         0         0        0           1          0        0         1

At step 10 the issue names channel 9, whose candidate the reset cleared.

Not checked
~~~~~~~~~~~

- The ingress is not modelled, and the allocation rule stays an assumption.
- Scan mode is not modelled (``test_mode`` at 0, ``scan_en`` free). The
  reset synchronizers are not modelled either, and each reset is free in
  every root cycle after power-up, which allows more than they give.
- Writes are not part of the rule. The packer's write issues stay free
  inputs, which the proof does not need.
- The reach task still does not show the extra term of the mutant firing.
