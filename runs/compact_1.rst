The compact derivative, run compact-1
=====================================

The derivative is the base's netlist of release 1.1 laid out in 179.712 x 112.32 um, 20,185 um2 of die against the base's 24,681 um2 (18.2% less), at 65.1% starting utilization. Its plan is in the specification (Compact derivative), and its review gave rows R5-1 to R5-7 of the design review before the first layout. Compact-1 is the first layout of the reviewed plan, built with ``make GRADE=compact`` at 8 threads, and it closed without a second arrangement.

Floorplan
---------

The macros landed where the plan put them, and the floorplan check passes: 65.1% at the floorplan against the 65% target, 1.600:1 with the long side east-west, six facing pairs with 18 um channels, every gap between groups at most 4 um or at least 18 um, the east strip 16.00 um wide, and all 1,139 ports on their edges and layers. The picture is ``runs/compact_1_floorplan.png`` (finished layout, cells coloured by unit).

Placement
---------

Global placement ran at a target density of 0.70 (R5-1). At 10 um bins the placed cells fill 55 to 80% of the rows in every bin away from the macro edges, 67% on average, with no bin of the east above 80%. At placement the worst setup slack was +45.1 ps with ideal clocks and there was no overflow.

The first placement gave 1,035 spares, 2.05% of the instances at placement. The base's instances grew by 1.2 from placement to the end, so this would have ended near 1.7%, under the specification's 2%. The base itself had kept 2.03% only because its 12.5 um squares happened to give more groups than needed. The spare script now counts the growth and may also use 10 um squares (either size leaves a whole square inside each 25 um square of the rule). The base and the 1.2 GHz grade keep their 12.5 um squares, and the base's placed DEF is unchanged. Compact-1 took 174 groups in 10 um squares: 1,566 spares, 3.07% at placement and 2.57% at the end (R5-3).

The placer did not follow the plan's split of units in one respect. ``reseq`` went to the southwest beside the R port registers, as it did in the base, and ``pi_engine`` filled the east and most of the middle region. The engine's CRC trees are the densest logic of the east, and the rows there end at 67 to 77% (25 um bins). The densest squares are the north half of the west band and the descriptor channel (93 and 94%), which hold the command and descriptor port registers and ``desc_queue``.

Clock tree
----------

The first judgement at global route ran on a tree built without the quadrant balance, since the grade's skew was still being diagnosed: it showed no overflow and +26.4 ps of setup, and its tree had the same fault (a skew of 71.9 ps at SS in the layout's derated figure). The tree of compact-1 was built again with the balance before detailed routing. The balance (runs/ 1.2 GHz grade record, Clock skew) put one pad buffer behind the northeast tap, whose sinks came 21.9 ps before the southwest tap's, and brought its mean to 251.6 ps against 257.4 ps. Three taps legalized off the macros, as R5-6 expected: the northwest tap moved 14.6 um east into the descriptor channel, and the northeast and southeast taps into the staging channels. The longest wire from the clock pin to a tap is about 227 um.

.. list-table::
   :header-rows: 1

   * - tap
     - planned (um, die)
     - legalized (um, die)
   * - southwest
     - 45.5, 28.6
     - 44.9, 28.6
   * - southeast
     - 134.2, 28.6
     - 138.4, 28.6
   * - northwest
     - 45.5, 83.7
     - 60.1, 83.7
   * - northeast
     - 134.2, 83.7
     - 132.2, 83.7

Routing
-------

Global route had no overflow. Its usage was 29.8% of the tracks (the base 23.9%), and 2.6% of the die came above 100% of what detailed routing can fill (the base 1.0%), with the tightest gcell over the west macro of staging lane 3. The total wire was 568,556 um against the base's 579,621 um. Detailed routing left no marker. The pictures are ``runs/compact_1_routed.png`` and ``runs/compact_1_congestion.png`` (estimated congestion of the finished layout).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup, SS (ps)
     - hold, FF (ps)
     - cells
     - utilization
     - SLVT
   * - placement
     - +45.1 (ideal clocks)
     - -14.0 (before repair)
     - 47,619
     - 72.3%
     - 5.4%
   * - clock tree, after repair
     - +31.7
     - +10.0
     - 54,732
     - 75.7%
     - 3.1%
   * - global route, after repair
     - +35.3
     - +10.0
     - 56,457
     - 76.2%
     - 3.1%
   * - final (extracted)
     - +39.5
     - +10.0
     - 57,162
     - 76.4%
     - 3.1%

The worst core_clk path after routing runs from ``u_read_return.rec_update[15]`` to ``u_reseq.head_fixed[12]`` at +39.5 ps. The engine's CRC paths are not among the worst, although the engine sits in the densest logic of the east.

Own scripts
-----------

``make GRADE=compact signoff-scripts trunk-layers ir-estimate`` passed:

- scan shift through all 17 chains on the placed and the routed netlists (16 chains of 738 or 739 flops and one of 94)
- the reset check on the RTL and on the placed netlist
- the clock tree: insertion 294.1 ps and skew 24.0 ps at SS, 198.9 ps and 19.5 ps at FF, over 11,850 clock pins with the 22 macro clock pins
- the floorplan and end-of-layout checks: 76.5% at the end with the same die and core, no cell within 2 um of a macro, SLVT 3.1% of 57,557 cells, 1,566 spares (2.57%), every one of the 34 squares of logic with a spare flop and eight spare gates
- the trunk's layers: no trunk net with more than 5 um off M6 and M7
- the respin margin check, routed: guard compare 173.4 ps, PI insert select 173.4 ps, guard take select 354.6 ps, command stop 162.0 ps (reserves 120, 120, 200 and 120 ps)
- the drop estimate at placement, with the base's power (125.9 mW): 1.45% on VDD and 2.28% on VSS

Whole sign-off run (so-compact-1)
---------------------------------

``signoff run signoff/pembroke_sgl_compact.toml`` on compact-1 passed 27 checks and failed two:

::

   FAIL  electrical   11 of 13 items passed, 990 s
           fail slew/func/SS: 5 pins over; worst _053204_/B2 0.3821 ns (at most 0.32), _052720_/B2 0.3821 ns (at most 0.32)
           fail slew/shift/SS: 5 pins over; worst _053204_/B2 0.3821 ns (at most 0.32), _052720_/B2 0.3821 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 999 s
   PASS  ir           2 of 2 items passed, 2106 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pembroke_sgl_compact: run once with --record, and commit it
   figures: ... die_area_um2=20185 core_area_um2=19559 cell_area_um2=9140.1 ... power_mw=125.97 period_ns=0.909 setup_slack_ns=0.05231 hold_slack_ns=0.009498

The five pins are one net: ``hold14891``, an HB1xp67 hold buffer that the repair on the routed database put beside its driver in the descriptor channel, drives four AO32 inputs 72 um away in the channel of staging lane 0. The routed stage repairs slew before it repairs hold, so nothing looked at the slew of the buffers that hold repair added. The stage now repairs slew once more after hold. On compact-1's routed database that found this one net and resized its buffer, with no other change and hold still met (run compact-2: the routed stage and those after it again). The base's routed stage gives the same DEF with the added step, so the base is unchanged. ``record`` fails until the release run records the derivative's figures.

Everything else passed: setup +52.3 ps and hold +9.5 ps, a static drop of 1.28% on VDD and 1.29% on VSS (the plan's estimate was 1.6% and 1.4%), 126.0 mW at the workload (estimate), DRC and LVS, the bench, coverage and mutants, equivalence and the RTL match, crossings, and the die-area goal at 20,185 um2.

A sign-off run of the timing groups alone (corners, parasitics, slack and electrical) on compact-2 passed: no pin over its slew limit, setup +52.3 ps at SS and hold +9.5 ps at FF, as before.
