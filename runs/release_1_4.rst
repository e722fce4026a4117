Release 1.4: the low-power derivative
=====================================

Release 1.4 adds a low-power derivative of the base: the base's function with each of the 22 macro clock pins behind a clock gate that the macro's access enables, synthesized and laid out again in the base's outline, at 82.7 mW at the workload against the base's 126.0 mW. The base, the respin, the 1.2 GHz grade and the compact derivative are those of release 1.3. How the derivative was planned and laid out is in the specification (Low-power derivative) and the lp-1 record.

Status at release
-----------------

- The derivative draws 82.7 mW at the workload, 34.4% under the base's 126.0 mW and under the 100 mW goal. Its 22 macro clock pins, each behind a clock gate that the macro's access enables, take 21.8 mW against the base's 65.1 mW. The rest is the base's: 35.0 mW of specified macro power, 1.8 mW of other macro power and 24.1 mW of logic and clock network. Every other limit is the base's. The plan is in the specification (Low-power derivative), its reviews in the design review (rows R6-1 to R6-10), and its first layout in runs/ lp-1 record.
- Its RTL differs from the base's only in the macro wrappers of ``rtl/lp/``, which its own file list ``design_lp.json`` names, so no file of the base's list changed. It has its own synthesis and equivalence proof, and the clock tree stage sizes each macro gate to drive its pin directly. Its power split (``make lp-power-split``, with ``--gated``) is seen failing on the base's run.
- CI runs the four builds side by side, with the derivative's testbench, and passed in 10.4 minutes on a clean clone.
- The open items, in ``tb/pending``, are those of release 1.3: the respin's ``tool:`` row (the frozen check, run again with the command's version 1.6d, still counts two spare TIEHI cells as added, and ``make respin-gates`` stands in) and the bench's reset order (mutant 91 of the review draw). Nothing of the derivative is open.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of commit 17d36ff, the release commit, with an empty home folder. It built the base, the respin, the grade and both derivatives to GDS, ran the own scripts and the drop estimate on both grades and both derivatives, the respin's checks and the views of all five, compared the released builds with release 1.3 (``make released-check``), and then ran the five whole sign-off runs and the derivative's power split, in 205 minutes.

::

   SIGNOFF PASS pembroke_sgl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=24681 core_area_um2=23988 cell_area_um2=9102.7 wire_length_um=4.6068e+05 power_mw=82.696 period_ns=0.909 setup_slack_ns=0.0753 hold_slack_ns=0.009417 ...

``make released-check`` found the synthesized netlists of the base and the grade and the final DEFs of the base, the grade, the compact derivative and the respin equal to those of the release 1.3 run, byte for byte. The low-power derivative's synthesized netlist and final DEF equal those of run lp-1.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - respin
     - 1.2 GHz grade
     - compact derivative
     - low-power derivative
   * - setup slack, SS (ns)
     - 0.042266
     - 0.042262
     - 0.053762
     - 0.05231
     - 0.0753
   * - hold slack, FF (ns)
     - 0.00965
     - 0.009649
     - 0.009744
     - 0.009498
     - 0.009417
   * - static drop, VDD and VSS
     - 1.16%, 1.01%
     - 1.16%, 1.01%
     - 1.63%, 1.49%
     - 1.28%, 1.29%
     - 1.06%, 1.08%
   * - power at the workload (mW)
     - 125.99, 101.87 in the macros
     - 125.99, 101.87 in the macros
     - 138.18, 111.33 in the macros
     - 125.97, 101.87 in the macros
     - 82.70, 58.54 in the macros
   * - die area (um2), utilization as the sign-off counts it
     - 24,681, 62.8%
     - 24,681, 62.8%
     - 24,681, 63.5%
     - 20,185, 77.0%
     - 24,681, 62.7%
   * - synthesized cells, placed cells
     - 43,444, 57,202
     - 43,027, 57,202
     - 43,807, 58,809
     - 43,444, 57,557
     - 43,265, 56,674
   * - cell area (um2)
     - 9,117.6
     - 9,117.6
     - 9,288.6
     - 9,140.1
     - 9,102.7
   * - wire length (um)
     - 464,314
     - 464,573
     - 466,372
     - 452,436
     - 460,683
   * - mean clock arrival at SS, skew (ps)
     - 272.3, 18.0
     - 272.3, 18.0
     - 280.7, 25.7
     - 261.6, 22.6
     - 275.5, 18.4
   * - coverage, lines and branches
     - 99.86%, 99.14%
     - 99.86%, 99.28%
     - 99.86%, 99.14%
     - 99.86%, 99.14%
     - 99.86%, 99.14%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The derivative's power split (``make lp-power-split`` on the run) against the base's:

.. list-table::
   :header-rows: 1

   * - part (mW)
     - base
     - low-power derivative
   * - macro clock pins
     - 65.10
     - 21.78
   * - macro other pins and leakage
     - 1.76
     - 1.76
   * - macro power of the specification
     - 35.00
     - 35.00
   * - clock network
     - 5.34
     - 5.42
   * - registers
     - 9.06
     - 9.14
   * - combinational logic and buffers
     - 9.72
     - 9.59
   * - total
     - 125.99
     - 82.70

Every macro clock pin of the derivative has an edge in exactly the share of cycles in which its enable is high, so the ``--gated`` check passed, and the same check on the base's run failed on all 22 pins, as it must (``make power-split-bad``). The figures rest on the macros' typical-only views and are estimates.

The own scripts of the low-power derivative passed in the same run: the scan shift of its placed and routed netlists (17 chains), the reset check of the RTL and of its placed netlist, the clock tree check (305.1 ps of insertion and 19.1 ps of skew at SS, 205.8 ps and 18.3 ps at FF, over 11,822 clock pins with the 22 gated macro pins), the floorplan and layout checks (53.1% at the floorplan and 62.2% at the end, the base's outline and macro places, SLVT 3.0% of 56,674 cells, 1,314 spares or 2.17% of 60,618 instances with all 36 squares served), the trunk layers, and the respin margin check at placement and on the routed derivative (guard compare and insert select 202.5 ps, ``guard_take`` select 345.2 ps, command stop 215.9 ps, against reserves of 120, 120, 200 and 120 ps). The drop estimate at placement gave 1.09% on each rail for the derivative. Its views passed their checks, and its LEF has the base's size and all 1,141 pins with the same layer and rectangle. The scripts of the grade and the compact derivative, and the views of all five, passed with the figures of release 1.3.

The respin's ``cells_added``
----------------------------

The respin's frozen check, run again with the sign-off command's version 1.6d, still counts the two spare TIEHI cells ``spare_104_7`` and ``spare_78_7`` as added, because they have no connected pin in the base. The ``tool:`` row stays in ``tb/pending``, and ``make respin-gates`` stands in (no instance added, removed, moved or resized).

The sign-off command found no locked limits beside the clean checkout, so its lock check had nothing to compare (``signoff lock`` in the working checkout passes, 9 files). ``--record`` wrote the derivative's figures to ``runs/signoff.csv``, which the following whole runs compare with their own.

Not run here: ``make model`` (the protocol models do not change), the review draw of mutants, and a respin of the grade or of either derivative, which are not part of this release.
