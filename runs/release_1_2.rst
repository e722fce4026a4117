Release 1.2: the 1.2 GHz grade
==============================

Release 1.2 adds a grade of the base for ``core_clk`` at 1.2 GHz, built from the base's RTL of release 1.1 (commit a8242be) at the same outline and pins. The base and the respin are those of release 1.1. How the grade was closed is in the 1.2 GHz grade record.

Status at release
-----------------

The grade (sign-off name ``pembroke_sgl_fast``) is synthesized and laid out for ``core_clk`` at 833 ps with the base's scripts and settings. Besides the outline and pins, its layers, power grid, scan chains, spares, respin provisions and reserves are the base's, and ``make views`` checks its LEF against the base's. The constraints take the period from the grade (``CORE_CLK_PERIOD``), which each sign-off configuration passes to its modes, and the floorplan takes the outline fixed at RTL freeze as a setting. The interface note now bounds, for both grades, when accesses to core registers stop being refused after a core reset.

The commits after the release commit change documents, run records, pictures and one make rule that the sign-off target does not use (``views-pins-bad``). They also add the grade's figures that the run recorded to ``runs/signoff.csv``, which a later whole run compares with its own. Figures that rest on the macros' typical-only views (power, IR drop, macro paths) are estimates.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of commit 7008f90, the release commit, with an empty home folder. It built the base, the respin and the grade to GDS, ran the own scripts and the drop estimate on both grades, the respin's checks and the views of all three, and then the three whole sign-off runs, in 124 minutes.

::

   SIGNOFF PASS pembroke_sgl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=138.2 period_ns=0.833 setup_slack_ns=0.02232 hold_slack_ns=0.009575 ...

The final DEF files of the base and the respin in this run equal those of release 1.1's release run line for line, apart from their comment lines, and their sign-off figures are release 1.1's to the last digit. The grade's final DEF equals that of fast-1.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - respin
     - 1.2 GHz grade
   * - setup slack, SS (ns)
     - 0.042266
     - 0.042262
     - 0.02232
   * - hold slack, FF (ns)
     - 0.00965
     - 0.009649
     - 0.009575
   * - static drop, VDD and VSS
     - 1.16%, 1.01%
     - 1.16%, 1.01%
     - 1.62%, 1.49%
   * - power at the workload (mW)
     - 125.99, 101.87 in the macros
     - 125.99
     - 138.20, 111.33 in the macros
   * - synthesized cells, placed cells
     - 43,444, 57,202
     - 43,027, 57,202
     - 43,807, 58,828
   * - cell area (um2)
     - 9,117.6
     - 9,117.6
     - 9,263.3
   * - wire length (um)
     - 464,314
     - 464,573
     - 468,660
   * - mean clock arrival at SS, skew (ps)
     - 272.3, 18.0
     - 272.3, 18.0
     - 277.2, 48.8
   * - coverage, lines and branches
     - 99.86%, 99.14%
     - 99.86%, 99.28%
     - 99.86%, 99.14%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The own scripts of the grade passed in the same run: the scan shift of its placed and routed netlists (17 chains), the reset check of the RTL and of its placed netlist, the clock tree check (314.4 ps of insertion and 46.6 ps of skew at SS, 218.3 ps and 43.2 ps at FF), the floorplan and layout checks (53.3% at the floorplan, the base's outline, SLVT 8.8% of 58,828 cells, 1,278 spares or 2.04% of 62,772 instances with every square served), the trunk layers, and the respin margin check at placement and on the routed grade (guard compare and insert select 186.8 ps, ``guard_take`` select 322.1 ps, command stop 230.4 ps). The drop estimate at placement gave 1.68% on both rails for the base and 1.83% and 1.84% for the grade. The views of all three passed their checks, and the grade's LEF has the base's size and all 1,141 pins with the same layer and rectangle.

The respin's ``cells_added``
----------------------------

The respin's frozen check, run again with the sign-off command's current version (1.6d), still counts the two spare TIEHI cells ``spare_104_7`` and ``spare_78_7`` as added, because they have no connected pin in the base, though both layouts hold them at the same place. The ``tool:`` row stays as in release 1.1, now in ``tb/pending``, and ``make respin-gates`` stands in (no instance added, removed, moved or resized).

One list of open items
----------------------

The bench is locked from this release, with a ``tb/pending`` that allows any row. The sign-off command stops (SIGNOFF ERROR) when both ``tb/pending`` and ``signoff/pending`` exist, so the one list is ``tb/pending``. It holds the respin's ``tool:`` row and the bench's reset order, under which mutant 91 of the review draw (seed 7) survives (runs/ mutants record).

Not run here: ``make model`` (the protocol models do not change), the review draw of mutants, and a respin of the grade, which is not part of this release.
