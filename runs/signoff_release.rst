Release 1.0: the release run
============================

Release 1.1's release run is in runs/ release 1.1 record.

The release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of
commit 9d9b43c, with an empty build folder. It rebuilt the base from synthesis to GDS and the
respin from the base's final database, ran the project's own scripts and the respin's checks,
wrote the hand-off views of both revisions, and then ran the whole sign-off of each. The
``--record`` option wrote the figures of both runs to ``runs/signoff.csv``, since the grid
change had moved the base's wire length by 2.1% and the respin had no figures yet; the record
check of each run is therefore not applicable in this run, and later runs compare against it.

Status at release
-----------------

This run's commit is release 1.0, and the tag ``v1.0`` marks commit a227dde, which holds its
documents. The release's respin left a block that failed on its tag alone with a valid guard.
Release 1.0 stays buildable from its commit.

Verdicts
--------

::

   SIGNOFF PASS pembroke_sgl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_respin: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` finds no locked copy beside a clean checkout, the kit has no antenna rules, and no
view is committed for ``rebuilt``. The base freezes nothing, and the
respin's ``frozen`` check compares its layout with the base's final DEF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - respin
   * - setup slack, SS (ns)
     - 0.027762
     - 0.027729
   * - hold slack, FF (ns)
     - 0.007677
     - 0.00768
   * - static drop, VDD and VSS
     - 1.58%, 1.37%
     - 1.58%, 1.37%
   * - power at the workload (mW)
     - 126.02
     - 126.02
   * - synthesized cells
     - 43,183
     - 42,879
   * - wire length (um)
     - 461,494
     - 462,047
   * - coverage, lines and branches
     - 99.86%, 99.14%
     - 99.86%, 99.28%
   * - frozen: cells removed, moved, resized; nets routed again
     -
     - 0, 0, 0; 58

The respin's frozen check also reports ``cells_added = 1``, while its placement item finds no
cell moved or removed, the netlist item no change beyond the 70 listed cells, and the netlists
that it wrote of both layouts hold the same 318,771 instances, master by master. We have not
found which cell the figure counts; the project's gate count also finds no instance added.

Own scripts in the same run, on the base: scan shift through all 17 chains on the placed and
the final netlist, reset X at RTL and on the placed netlist, ``core_clk`` insertion 305.0 ps and skew 30.3 ps at SS (205.9 ps
and 24.9 ps at FF), SLVT 3.0% of cells, 1,242 spares (2.04% of instances, every 25 um square
served), floorplan, pin and layer rules, and the respin margin (178.2, 178.2 and 121.2 ps on
the routed base). On the respin: 15 and 2 spare gates, the front-end layers of both GDS files
equal on all 15 layers, and both equivalence proofs with exit code 0. The views of both
revisions passed their checks.

Not run in this run: ``make model`` and ``make respin-checks-bad``, which lie outside the
sign-off target. ``make respin-checks-bad`` ran on the same respin layout, after its bad-input
generator was corrected to add exactly one gate over the limit (runs/ respin record); the Murphi
models' last run is the one that the protocol models note gives.
