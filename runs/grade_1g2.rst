The 1.2 GHz grade
=================

The grade is the base of release 1.1 (RTL frozen at a8242be) laid out again for ``core_clk`` at 833 ps, at the same outline and pins. We started from the routed base's timing at the new period, grouped what failed, and planned the fixes by class before the first run of the grade.

Starting point
--------------

The final database and SPEF of the release 1.1 base (build final-8), timed by the router at SS with the functional SDC at 833 ps (run a833), gave a worst setup slack of -39.4 ps and a total of -651.1 ps over 37 endpoints. The table counts the endpoints below 30 ps by class.

.. list-table::
   :header-rows: 1

   * - class
     - below 0
     - 0 to 15 ps
     - 15 to 30 ps
     - worst (ps)
   * - walker: remaining-count update (``meta_left_cap``, ``data_left``)
     - 9
     - 1
     - 8
     - -39.4
   * - PI engine: CRC-16 and CRC-64 trees
     - 18
     - 22
     - 68
     - -29.0
   * - walker: 64-bit address add (``data_addr``, ``meta_addr``)
     - 4
     - 11
     - 41
     - -23.0
   * - descriptor queues (``ready_q``, ``count``)
     - 2
     - 2
     - 0
     - -18.5
   * - PI engine: tags and control
     - 1
     - 2
     - 8
     - -13.5
   * - walker: other
     - 2
     - 7
     - 25
     - -3.3
   * - resequencer
     - 1
     - 13
     - 25
     - -2.6
   * - scan enable into the pclk registers (layout only)
     - 0
     - 6
     - 76
     - 1.3
   * - read issue and read return
     - 0
     - 1
     - 4
     - 14.4

No macro access, rotator or port path came within 30 ps. The worst path is the walker's metadata count update, 25 levels from ``u_walker.meta_left[3]`` to ``u_walker.meta_left_cap[5]``, most of them a ripple of OA332 and AO332 cells. Its capture clock arrives 45.6 ps before its launch clock, or 26.8 ps after pessimism removal:

::

                      294.2  294.2   clock network delay (propagated)
     2    1.3   30.0   69.8  364.0 ^ u_walker.meta_left[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     1    0.5   20.3   30.3  509.5 v _049450_/Y (OA332x1_ASAP7_75t_L)
     1    0.5   20.3   33.5  780.5 ^ _049459_/Y (AO332x1_ASAP7_75t_L)
     1    0.6   11.3   18.7 1090.6 ^ _049607_/Y (AND2x2_ASAP7_75t_SL)
                      248.6 1081.6   clock network delay (propagated)
                       18.8 1073.5   clock reconvergence pessimism
                            -39.4   slack (VIOLATED)

The scan enable paths exist only in the layout's timing, which releases ``scan_en`` so that hold repair covers the chains. In sign-off the functional mode holds it at 0, and shift mode gives it 2 ns.

Plan
----

- Remaining-count update, address adds and CRC trees: these are structures that synthesis chose for 909 ps, not RTL ones. Synthesis runs again at 833 ps, so that it builds them for the new period.
- Every path: repair times the grade at 833 ps, with SLVT allowed as in the base (the base used 4%, against the specification's 25%).
- Clock skew on the walker path: the tree is built as in the base, and useful skew is held back until a path shows that it needs it.
- Descriptor queues, tags and resequencer: no change of their own; they miss by less than the gain we expected from synthesis and repair.
- Respin reserves: ``flow/reserve.tcl`` holds the same 120 ps and 200 ps in the grade.
- The outline and pins: the floorplan takes the die as a setting, so that the grade keeps the base's outline and pins whatever its netlist's area (the base's floorplan is byte for byte unchanged by this).

Synthesis at 833 ps
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - cells
     - area (um2)
     - result
   * - synth base
     - 909 ps, medium effort (release 1.1)
     - 43,456
     - 12,608.0
     - the base's netlist
   * - synth fast-medium
     - 833 ps, medium effort
     - 43,819
     - 12,664.6
     - taken for the grade
   * - synth fast-high
     - 833 ps, high effort
     - 43,819
     - 12,664.6
     - the same netlist: high effort also builds at medium and keeps the better one, which was the medium build
   * - synth fast-aim
     - 833 ps, medium effort, aimed at 92% of the period with a 5% derate on register paths
     - 44,149
     - 12,722.6
     - not used, since fast-1 closed without it

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - core_clk setup (ps)
     - hold (ps)
     - overflow
     - cells
     - SLVT
   * - fast-1
     - placement
     - +5.2 (ideal clocks)
     - -14.1 (before repair)
     - 0
     - 47,479
     - 13.5%
   * - fast-1
     - clock tree, after repair
     - +2.6
     - +10.0
     -
     - 55,819
     - 8.2%
   * - fast-1
     - global route, after repair
     - +6.6
     - +10.0
     - 1 track on one edge
     - 57,668
     - 8.9%
   * - fast-1
     - final (extracted)
     - +15.4
     - +10.1
     - 0 routing markers
     - 58,497
     - 8.8%

The worst core_clk path of fast-1 after routing, at SS:

::

                      297.9  297.9   clock network delay (propagated)
     1    0.7   19.9   50.3  348.2 ^ u_walker.rd_len[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
     1    1.7   55.2   28.0  470.1 v _047058_/CON (FAx1_ASAP7_75t_L)
     4    2.4   81.8   46.1  680.9 ^ _047065_/CON (FAx1_ASAP7_75t_SL)
     1    0.7   17.0   23.5 1064.4 ^ hold17560/Y (HB1xp67_ASAP7_75t_L)
                      254.7 1087.7   clock network delay (propagated)
                       42.4 1103.1   clock reconvergence pessimism
                              15.4   slack (MET)

Fast-1 is the flow of the base with the period alone changed. The class plan left nothing to do after synthesis at 833 ps: the worst core_clk path at the end is again the walker's metadata count update, now from ``u_walker.rd_len[0]`` through a ripple of FAx1 cells, at +15.4 ps, with 42.4 ps of pessimism removed. The layout-only scan enable paths end at +13.6 ps. The own scripts pass on fast-1: scan shift through all 17 chains on the placed and routed netlists, the reset check, the clock tree (insertion 314.4 ps and skew 46.6 ps at SS, 218.3 ps and 43.2 ps at FF), the floorplan and end-of-layout checks, the trunk layers and the respin margin check (routed: guard compare 186.8 ps, guard take select 322.1 ps, command stop 230.4 ps). The views check passes, and the grade's LEF has the base's size and all 1141 pins as in the base's LEF.

The pictures of fast-1 are ``runs/fast_1_routed.png`` and ``runs/fast_1_congestion.png`` (estimated congestion). The drop estimate at placement (``make ir-estimate`` with the grade's power settings, 138.2 mW of which the macros draw 111.3 mW) gave 1.83% on VDD and 1.84% on VSS.

Whole sign-off run of fast-1 (so-fast-1)
----------------------------------------

``signoff run signoff/pembroke_sgl_fast.toml`` on fast-1 passed 28 checks and failed only ``record``, because ``runs/signoff.csv`` had no row for the grade yet; the release run records them.

::

   PASS  slack        42 of 42 items passed, 368 s
   PASS  bench        14 of 14 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1902 s
   PASS  ir           2 of 2 items passed, 1799 s
   PASS  clocks       16 of 16 items passed, 1923 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pembroke_sgl_fast: run once with --record, and commit it
   figures: bench_block_cycles=130 bench_hol_cycles=10 synth_cells=43807 ... power_mw=138.2 period_ns=0.833 setup_slack_ns=0.02232 hold_slack_ns=0.009575

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz base (release 1.1 run)
     - 1.2 GHz grade (so-fast-1)
   * - setup, SS, worst of both modes
     - +42.3 ps
     - +22.3 ps
   * - hold, FF
     - +9.7 ps
     - +9.6 ps
   * - static IR drop, VDD and VSS
     - 1.16%, 1.01%
     - 1.62%, 1.49%
   * - power at the workload (estimate)
     - 126.0 mW
     - 138.2 mW, 111.3 mW of it in the macros
   * - cells placed, SLVT share
     - 57,202, 4.0%
     - 58,828, 8.8%
   * - mutants caught, the command's draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20, the same mutants

The grade's bench runs take ``core_clk`` at 833 ps from its design file, and every run passed with 130 cycles a block and 10 cycles of head-of-line latency.

Clock skew
----------

Fast-1's tree ended at 46.6 ps of skew at SS (43.2 ps at FF), against the base's 17.0 ps, from the same scripts and clock settings. We timed every clock pin of both final databases at one corner a session and traced each sink's branch up to its tap.

- The earliest sink at SS was ``u_pi_engine.u_crc16.partial[52]`` at 242.5 ps (mid of early and late), and the latest ``u_reseq.g_entry[9].progress_q[2]`` at 289.2 ps. In the base the same two sinks arrive at 269.1 and 269.2 ps.
- The trunk and H-tree were balanced in both builds: the four tap outputs arrived within 4 ps of each other. The whole difference lay below the taps. All 1,602 sinks of the northeast quadrant arrived at 242.6 to 249.7 ps, and those of the other three at 268 to 289 ps.
- The earliest sink's branch is the tap, one buffer, its clock gate and two buffers. In the base it had two buffer levels above the gate. The latest sink's branch is four buffer levels, its gate and one buffer, against three levels in the base.
- The tree builder made the difference. It balanced each tap's tree on its own (6 to 14 ps within each), built the northeast tree at depth 3 to 4 and about 95 ps, against 120 to 143 ps for the other taps, and reported the 88.8 ps spread over the whole clock as within its skew target. From the tree to the final layout no clock cell changed master, none was added or removed, no hold buffer sat on a clock path, and cells moved by 1.7 um at most.
- The grade's placement had moved the large gated branches out of the northeast quadrant. The gate of ``u_pi_engine.u_crc64`` stood in the southwest, 163 um from its 256 registers, and the engine's skid gate and the register file's gates went to the southeast. That left the northeast tap 108 gated registers instead of the base's 1,028, so its tree came out shallow.

The fault is in the clock tree script, which every build uses: nothing brought the four quadrant trees to one latency, and the base's 17.0 ps rested on its quadrants coming out alike. Raising the builder's skew target to 40 ps made it worse (62.2 ps), its clock tree repair changed nothing, and moving each gate to its registers reached only 38.4 ps. The fix is a quadrant balance after the tap trees: the script times each tap's mean sink arrival at SS and puts a BUFx16f pad buffer behind the earliest tap while it lies 14 ps or more before the latest (at most four pads). The base's taps lie within 3.9 ps, so it takes no pad, and its layout is unchanged to the final DEF. The grade was laid out again (run fast-2) and took two pads behind the northeast tap, which moved that quadrant's mean from 245.7 to 277.7 ps against 282.2 ps for the latest tap.

.. list-table::
   :header-rows: 1

   * - figure
     - fast-1
     - fast-2
   * - core_clk skew, SS and FF
     - 46.6 ps, 43.2 ps
     - 20.0 ps, 23.8 ps
   * - core_clk insertion, SS and FF
     - 314.4 ps, 218.3 ps
     - 313.8 ps, 217.7 ps
   * - worst setup of the layout's timing, SS (ps)
     - +13.6 (scan enable, layout only), +15.4 core_clk
     - +7.1 (scan enable, layout only); the core_clk group's worst, +23.6, also starts at ``scan_en``
   * - hold, FF
     - +10.1 ps
     - +10.2 ps
   * - cells, SLVT
     - 58,497, 8.8%
     - 58,478, 8.6%

A sign-off run of the timing groups on fast-2 passed with +53.8 ps of setup at SS and +9.7 ps of hold at FF, against +22.3 ps and +9.6 ps for fast-1, and the release run of release 1.3 gave the same figures in its whole run (SIGNOFF PASS, a drop of 1.63% on VDD and 1.49% on VSS, 138.2 mW). The worst setup path at SS is now the input ``desc_valid`` into ``u_desc_queue.count[0][6]``.
