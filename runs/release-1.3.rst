Release 1.3
===========

Release 1.3 of ``cxb`` is commit d4e57a1, marked by the annotated tag
``v1.3``. It is the metal-only change of *Metal-only change of release 1.3*
on release 1.2's layout I4. The whole run R9, the release run R10 and the
hand-off run H6 ran from one clean checkout of that commit, with ``build/``
a fresh folder outside it. The whole run rebuilt release 1.2 from synthesis
and then the change (layout M3), and ran both sign-off configurations side
by side. The checkout had no locked files beside it, so the lock comparison
reported itself not applicable; ``signoff lock`` in the project's own
checkout passes.

Changes from release 1.2
------------------------

- STATUS bit 4, ``credit_overflow``, and ID 0xCB02_00NN, as patches to the
  RTL and the testbench in ``eco/`` (*Release 1.3 testbench*).
- The change is made by ``make eco-layout`` on release 1.2's routed
  database: 85 pin connections on 32 spare cells of 7 groups, 53 nets routed
  again with every other net held, no cell added, removed or moved
  (*Metal-only change of release 1.3*).
- Its own configuration ``signoff/cxb_eco.toml`` with the same limits, a
  frozen table and goals; ``make signoff`` runs both configurations and the
  own checks of both layouts, and ``make handoff`` writes the changed
  layout's views.
- ``make formal-m102`` proves mutant 102 unobservable at 16 channels
  (*Mutant 102 proof*).

Whole run R9
------------

RESULT_R9

Release run R10
---------------

RESULT_R10

Hand-off run H6
---------------

RESULT_H6

Before and after
----------------

BEFORE_AFTER
