Release 1.3: the compact derivative
===================================

Release 1.3 adds a compact derivative of the base: the base's netlist of release 1.1 (commit a8242be) at 1.1 GHz, laid out in 18.2% less die area. The base and the respin are those of release 1.2. The 1.2 GHz grade was laid out again with the clock tree's quadrant balance (run fast-2). How the derivative was planned and laid out is in the specification (Compact derivative) and the compact-1 record, and the grade's new tree in the 1.2 GHz grade record (Clock skew).

Status at release
-----------------

The derivative (sign-off name ``pembroke_sgl_compact``) is a set of settings on the base's scripts (``flow/grade_compact.tcl``, chosen by ``GRADE=compact``) with build folders of its own. Its macros are arranged anew. The descriptor pair abuts the north staging row, the south staging row stands 16 um off the east edge so that the engine gets a strip of rows along it, and the metadata pair abuts the south staging row. Its pins keep the base's edges, layers and order at positions of their own, which ``make views`` checks against the base's LEF. The review of its plan gave rows R5-1 to R5-7 of the design review.

Three faults that every build could meet were fixed in the shared scripts, each without changing the base's layout:

- The clock tree balances its four quadrant trees by pad buffers. The grade's skew went from 46.6 ps to 20.0 ps at SS (1.2 GHz grade record).
- The spares are counted against the instances of the finished layout.
- The repair on the routed database repairs slew again after hold.

The open items are those of release 1.2, in ``tb/pending``: the respin's ``tool:`` row and the bench's reset order (mutant 91 of the review draw). Nothing of the derivative is open. The commits after the release commit change documents, run records and pictures, and add the figures that the run recorded for the grade and the derivative to ``runs/signoff.csv``, which the following whole runs compare with their own. Figures that rest on the macros' typical-only views (power, IR drop, macro paths) are estimates.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of commit 04f14a2, the release commit, with an empty home folder. It built the base, the respin, the grade and the derivative to GDS, ran the own scripts and the drop estimate on both grades and the derivative, the respin's checks and the views of all four, and then the four whole sign-off runs, in 135 minutes.

::

   SIGNOFF PASS pembroke_sgl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=20185 core_area_um2=19559 cell_area_um2=9140.1 wire_length_um=4.5244e+05 power_mw=125.97 period_ns=0.909 setup_slack_ns=0.05231 hold_slack_ns=0.009498 ...

The final DEF files of the base and the respin in this run equal those of release 1.2 line for line, apart from their comment lines. The grade's final DEF equals that of fast-2, and the derivative's that of compact-2.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - respin
     - 1.2 GHz grade
     - compact derivative
   * - setup slack, SS (ns)
     - 0.042266
     - 0.042262
     - 0.053762
     - 0.05231
   * - hold slack, FF (ns)
     - 0.00965
     - 0.009649
     - 0.009744
     - 0.009498
   * - static drop, VDD and VSS
     - 1.16%, 1.01%
     - 1.16%, 1.01%
     - 1.63%, 1.49%
     - 1.28%, 1.29%
   * - power at the workload (mW)
     - 125.99, 101.87 in the macros
     - 125.99, 101.87 in the macros
     - 138.18, 111.33 in the macros
     - 125.97, 101.87 in the macros
   * - die area (um2), utilization as the sign-off counts it
     - 24,681, 62.8%
     - 24,681, 62.8%
     - 24,681, 63.5%
     - 20,185, 77.0%
   * - synthesized cells, placed cells
     - 43,444, 57,202
     - 43,027, 57,202
     - 43,807, 58,809
     - 43,444, 57,557
   * - cell area (um2)
     - 9,117.6
     - 9,117.6
     - 9,288.6
     - 9,140.1
   * - wire length (um)
     - 464,314
     - 464,573
     - 466,372
     - 452,436
   * - mean clock arrival at SS, skew (ps)
     - 272.3, 18.0
     - 272.3, 18.0
     - 280.7, 25.7
     - 261.6, 22.6
   * - coverage, lines and branches
     - 99.86%, 99.14%
     - 99.86%, 99.28%
     - 99.86%, 99.14%
     - 99.86%, 99.14%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The own scripts of the derivative passed in the same run: the scan shift of its placed and routed netlists (17 chains), the reset check of the RTL and of its placed netlist, the clock tree check (294.1 ps of insertion and 24.0 ps of skew at SS, 198.9 ps and 19.5 ps at FF), the floorplan and layout checks (65.1% at the floorplan and 76.5% at the end, 179.71 x 112.32 um at 1.600:1 with the long side east-west, every macro gap and strip within the rules, SLVT 3.1% of 57,557 cells, 1,566 spares or 2.57% of 60,922 instances with all 34 squares served), the trunk layers, and the respin margin check at placement and on the routed derivative (guard compare and insert select 173.4 ps, ``guard_take`` select 354.6 ps, command stop 162.0 ps, against reserves of 120, 120, 200 and 120 ps). The drop estimate at placement gave 1.45% on VDD and 2.28% on VSS for the derivative. The grade's scripts passed as well, with 313.8 ps of insertion and 20.0 ps of skew at SS, SLVT 8.5% of 58,809 cells, 1,278 spares (2.04%), and margins of 179.5, 179.5, 318.8 and 219.1 ps. The views of all four passed their checks. The grade's LEF has the base's size and all 1,141 pins with the same layer and rectangle, and the derivative's LEF has all 1,139 signal pins on the base's edges and layers in the base's order.

The respin's ``cells_added``
----------------------------

The respin's frozen check, run again with the sign-off command's version 1.6d, still counts the two spare TIEHI cells ``spare_104_7`` and ``spare_78_7`` as added, because they have no connected pin in the base. The ``tool:`` row stays in ``tb/pending``, and ``make respin-gates`` stands in (no instance added, removed, moved or resized).

The sign-off command found no locked limits beside the clean checkout, so its lock check had nothing to compare (``signoff lock`` in the working checkout passes, 8 files). ``--record`` wrote the figures of all four builds.

Not run here: ``make model`` (the protocol models do not change), the review draw of mutants, and a respin of the grade or of the derivative, which are not part of this release.
