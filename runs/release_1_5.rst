Release 1.5: a respin on every derived build
============================================

Release 1.5 gives the 1.2 GHz grade, the compact derivative and the low-power derivative a metal-only respin of their own, made and checked as the base's: the two late changes (guard-continue and the sticky META_SHORT bit) and the revision field reading 0x50530002, from each build's own spare cells on its own final layout. The four builds and the base's respin are those of release 1.4. How the respins are made is in the specification (Late changes, Respins of the derived builds).

Status at release
-----------------

- One ECO script, ``flow/respin.tcl``, makes all four respins (``make respin``, ``make fast-respin``, ``make compact-respin``, ``make lp-respin``), each in its build's own folder from its build's final database. It finds every edit point by RTL register name, by the kept nets or by a spare query, so no netlist name of the base's synthesis is typed into it.
- Each ECO writes the cells whose connections it changes, and each respin's sign-off configuration includes that list as its frozen exceptions (``signoff/NAME.except.toml``, committed as generated). ``make respin-except`` fails when the committed list is not the last run's. The base's generated list has the same 42 cells as the list typed before.
- The patches ``eco/rtl.patch`` and ``eco/tb.patch`` apply unchanged to a copy of each build's sources: the grade's at 833 ps (``eco/design_fast.json``), the low-power derivative's with its own macro wrappers (``eco/design_lp.json``), and the compact derivative's, which is the base's.
- ``make signoff`` builds eight levels. The four layouts run side by side, then each build's scripts, views and respin, then the eight whole runs three at a time at five threads each.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of commit 641717b, the release commit, with an empty home folder. It built the four builds and their four respins to GDS in 10 minutes, with the own scripts, the drop estimates, every respin check and the views of all eight, and ``make released-check`` passed. The eight whole runs then went three at a time at five threads each, and each took 32 to 43 minutes, the respins' longer for their two extra bench runs and the patched RTL's mutants.

The whole run of ``pembroke_sgl_lp`` was stopped by the kernel out of memory after about 5 minutes, because a separate run of ``make respin-checks-bad`` had been started beside the three whole runs. ``make -k`` went on with the other seven, and ``make signoff`` then stopped with exit 2, before the power split. In the same checkout, ``make signoff-run-pembroke_sgl_lp SIGNOFF_ARGS=--record`` was run again (37 minutes, beside the last respin's run), and then the last two steps of the target, ``make GRADE=lp power-split`` with ``--gated`` and ``make power-split-bad``. The three whole runs alone peaked at 29 GB of the 47 GB. From the first start to the last whole run, the release run took 127 minutes plus the repeated run.

An earlier start on commit 0f702b4 built everything but ran no whole run, because make does not apply a pattern rule to a phony target. Commit 641717b gives the eight run targets a static pattern.

::

   SIGNOFF PASS pembroke_sgl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_fast_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_compact_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_lp_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

``make released-check`` found the synthesized netlists of the base, the grade and the low-power derivative and the final DEFs of the base, the grade, both derivatives and the base's respin equal to those of the release 1.4 run, byte for byte. Every figure of the four builds and of the base's respin is that of release 1.4 (runs/ release 1.4 record).

The respins
-----------

Each respin took its spares by distance from the register or gate that it ties into. The gate counts are those of ``make respin-gates``, which compares the respin's final DEF with its build's and finds no instance added, removed, moved or resized in any of the four.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - 1.2 GHz grade
     - compact derivative
     - low-power derivative
   * - spares of guard-continue, META_SHORT, revision field (limit 30 each)
     - 8, 2, 2
     - 8, 2, 2
     - 9, 2, 2
     - 8, 2, 2
   * - cells whose connections change, of them spares
     - 42, 12
     - 34, 12
     - 36, 13
     - 37, 12
   * - nets routed again
     - 31
     - 32
     - 33
     - 30
   * - farthest spare from its tie-in point
     - 12.0 um
     - 10.6 um
     - 9.1 um
     - 10.7 um
   * - reserve on the routed build: guard compare, insert select, ``guard_take`` select, command stop (ps; reserves 120, 120, 200, 120)
     - 172.1, 172.1, 303.9, 264.8
     - 179.5, 179.5, 318.8, 219.1
     - 173.4, 173.4, 354.6, 162.0
     - 202.5, 202.5, 345.2, 215.9
   * - worst setup at SS on the changed nets: guard-continue, META_SHORT (ps)
     - 152.2, 290.4
     - 176.3, 434.3
     - 188.5, 162.4
     - 199.9, 398.5
   * - worst hold at FF on the changed nets: guard-continue, META_SHORT (ps)
     - 59.7, 46.4
     - 41.7, 48.7
     - 38.5, 48.5
     - 50.1, 46.9
   * - ``core_clk`` insertion and skew with the frozen tree, SS (FF)
     - 302.3, 17.0 ps (206.1, 16.4)
     - 313.8, 20.0 ps (217.7, 23.8)
     - 294.1, 24.0 ps (198.9, 19.5)
     - 305.1, 19.1 ps (205.8, 18.3)
   * - front-end XOR against its build's GDS
     - equal on 15 layers
     - equal on 15 layers
     - equal on 15 layers
     - equal on 15 layers
   * - equivalence
     - proved
     - proved
     - proved
     - proved
   * - scan shift
     - 17 chains
     - 17 chains
     - 17 chains
     - 17 chains
   * - views: LEF against its build's, pin for pin
     - all 1,141 pins
     - all 1,141 pins
     - all 1,141 pins
     - all 1,141 pins

The margin figures before the respin are those of the own respin margin check on each routed build; the figures after it are ``make respin-paths`` on the finished respin, the worst setup at SS and hold at FF through every net that the respin adds, on its extracted wires. The respin leaves the worst paths of each build where they were, so its flow timing is the build's. Equivalence is the proof of the synthesized patched RTL against the patched RTL and of the respin's netlist against that synthesis, at the build's period and file list, with the reused check-stop flop given the patched RTL's name ``poisoned``.

The changed nets, routed length against the half-perimeter of their pins' box, and the worst setup at SS and hold at FF through each in ps (``constant`` for a net that a tie cell, or an inverter on a tie cell, drives):

.. list-table::
   :header-rows: 1

   * - net
     - base
     - 1.2 GHz grade
     - compact derivative
     - low-power derivative
   * - ``respin_guard_beat_low``
     - 6.0 / 5.9 um, constant
     - 11.5 / 11.5 um, constant
     - 6.6 / 6.7 um, constant
     - 7.0 / 7.1 um, constant
   * - ``respin_guard_keep_n``
     - 13.8 / 13.3 um, 195.6, 92.6
     - 12.7 / 12.6 um, 183.1, 85.6
     - 10.5 / 10.2 um, 209.1, 86.9
     - 12.4 / 12.3 um, 214.5, 85.9
   * - ``respin_guard_last_next``
     - 9.8 / 9.9 um, 221.3, 59.7
     - 2.2 / 2.1 um, 210.8, 41.7
     - 2.9 / 2.9 um, 247.6, 38.5
     - 1.5 / 1.5 um, 243.1, 50.1
   * - ``respin_guard_poisoned``
     - 12.7 / 12.3 um, 152.2, 92.6
     - 1.6 / 1.6 um, 189.7, 85.6
     - 11.4 / 10.8 um, 193.5, 83.9
     - 13.1 / 12.9 um, 223.5, 85.9
   * - ``respin_guard_poisoned_next``
     - 12.0 / 12.2 um, 189.8, 92.6
     - 11.5 / 10.9 um, 183.1, 85.6
     - 9.2 / 9.2 um, 209.1, 86.9
     - 11.0 / 10.5 um, 214.5, 78.5
   * - ``respin_guard_result_load``
     - 10.3 / 10.2 um, 219.1, 103.9
     - 14.7 / 14.6 um, 177.3, 120.6
     - 12.3 / 12.3 um, 188.5, 100.3
     - 14.0 / 13.6 um, 199.9, 104.2
   * - ``respin_guard_stop_high``
     - 21.8 / 17.7 um, constant
     - 19.6 / 17.1 um, constant
     - 18.2 / 14.1 um, constant
     - 33.1 / 27.8 um, constant
   * - ``respin_guard_take_n``
     - 64.4 / 48.0 um, 152.2, 80.5
     - 37.1 / 34.3 um, 176.3, 94.7
     - 20.2 / 18.4 um, 193.5, 72.2
     - 28.6 / 25.4 um, 222.3, 86.5
   * - ``respin_guard_take_n_inverse``
     - none
     - none
     - 6.2 / 6.3 um, 193.5, 109.1
     - none
   * - ``respin_revision_bit0``
     - 6.6 / 6.6 um, constant
     - 5.9 / 6.0 um, constant
     - 5.5 / 5.5 um, constant
     - 3.3 / 3.4 um, constant
   * - ``respin_revision_bit1``
     - 10.4 / 10.4 um, constant
     - 6.5 / 6.5 um, constant
     - 8.1 / 8.1 um, constant
     - 6.8 / 6.8 um, constant
   * - ``respin_status_next``
     - 10.5 / 10.5 um, 290.4, 46.4
     - 6.8 / 7.0 um, 434.3, 48.7
     - 8.2 / 8.2 um, 162.4, 48.5
     - 3.7 / 3.9 um, 398.5, 46.9
   * - ``respin_status_short``
     - 37.2 / 36.9 um, 625.1, 46.4
     - 62.2 / 62.1 um, 503.0, 65.8
     - 30.6 / 30.0 um, 616.9, 48.5
     - 74.6 / 74.7 um, 581.0, 57.7

The longest detour in every build is ``respin_guard_take_n``, which carries the new select of the ``guard_take`` mux from its spare AOI22 to the eight loads of the old select, and ``respin_guard_stop_high``, a constant net. In the compact derivative, the densest of the four at 76.5%, the spares that guard-continue took sit 3.5 to 9.1 um from the check-stop flop and from the gates that it ties into, and those of the revision field 5.8 and 8.0 um from the revision field's tie cells. Its nets routed again came out within 15% of their pins' box, except the constant ``respin_guard_stop_high`` (18.2 um against 14.1 um), and detailed routing finished without a marker after two passes that cleared two M2 spacing markers.

Only the compact derivative met a case that the base does not have: two inverters in series behind ``guard_take``'s QN that serve both the scan chain and logic. They stay on the chain, and their logic loads move to the inverse of the new select, which one more spare INV gives (``respin_guard_take_n_inverse``), so guard-continue there takes 9 spares.

The frozen check
----------------

The frozen check passed all nine of its items on every respin (ports, placement, clock tree, base layers, pins, pin order, outline, netlist, and no listed exception that matches no change), with the exceptions that each ECO wrote:

::

   pembroke_sgl_respin          PASS  frozen  9 of 9 items passed   note: netlist: frozen.except allows 42 changes
   pembroke_sgl_fast_respin     PASS  frozen  9 of 9 items passed   note: netlist: frozen.except allows 34 changes
   pembroke_sgl_compact_respin  PASS  frozen  9 of 9 items passed   note: netlist: frozen.except allows 36 changes
   pembroke_sgl_lp_respin       PASS  frozen  9 of 9 items passed   note: netlist: frozen.except allows 37 changes

Each respin's goals check then counts its two spare TIEHI cells as added, since they have no connected pin in the build and gain one in the respin, although both stand with the same master at the same place in both layouts:

::

   OPEN  goals   fail cells_added: 2 (at most 0) [open: tool: ...]
                 pass cells_removed: 0   pass cells_moved: 0   pass cells_resized: 0

.. list-table::
   :header-rows: 1

   * - respin
     - TIEHI spares counted as added
   * - ``pembroke_sgl_respin``
     - ``spare_104_7`` (guard-continue), ``spare_78_7`` (revision field)
   * - ``pembroke_sgl_fast_respin``
     - ``spare_13_7``, ``spare_70_7``
   * - ``pembroke_sgl_compact_respin``
     - ``spare_18_7``, ``spare_49_7``
   * - ``pembroke_sgl_lp_respin``
     - ``spare_10_7``, ``spare_61_7``

Each respin has its own ``tool:`` row in ``tb/pending`` with the two cells named, and ``make respin-gates`` stands in. The base's row was tried again in this run with the command's version 1.6d, with the same result. No other spare or tie source was chosen to keep the check quiet.

Whole-run figures of the respins
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base respin
     - grade's respin
     - compact respin
     - low-power respin
   * - setup slack, SS (ns)
     - 0.042262
     - 0.053762
     - 0.05231
     - 0.073856
   * - hold slack, FF (ns)
     - 0.009649
     - 0.009744
     - 0.009498
     - 0.009418
   * - static drop, VDD
     - 1.16%
     - 1.63%
     - 1.29%
     - 1.08%
   * - power at the workload (mW)
     - 125.99
     - 138.18
     - 125.98
     - 82.70
   * - wire length (um)
     - 464,573
     - 466,582
     - 452,613
     - 460,906
   * - coverage, lines and branches
     - 99.86%, 99.28%
     - 99.86%, 99.28%
     - 99.86%, 99.28%
     - 99.86%, 99.28%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Every bench run passed on each respin's patched RTL at its build's period, with the guard-continue run checking all 36 cases of failing blocks as sent and every run reading ID 0x50530002. Power and drop rest on the macros' typical-only views and are estimates.

The low-power respin's worst setup path at SS is its build's own (``desc_valid`` into the descriptor queue's ready register), at 1.4 ps under the build's 0.0753 ns. The cause of that 1.4 ps was not looked into. On the changed nets ``make respin-paths`` gives 199.9 ps or more.

One control mutant survived on the grade's respin (19 of 20, above the 70% bar): mutant 97, the tag compare of read_return's per-tag failed bit stuck at 1, so that an error beat of one tag marks every tag failed and a last beat of any tag clears them all. The same mutant is caught by random seed 1 on the base's respin and by seed 2 on the grade, but the grade's respin bench at 833 ps never puts an error beat of one tag beside another tag's read. A unit testbench of read_return, written after this run, interleaves two tags with an error on one and fails on a copy with the mutant (``make read-return-test``, ``make read-return-test-bad``). The locked bench is not changed, and the survivor is listed in ``tb/pending``.

``make respin-checks-bad`` passed on all four respins in the checkout of the earlier start, whose four respins have the same final DEFs: the gate count fails on 31 gates for a change, the XOR on a cell moved by a site, the exception check on a list with one cell left out, and the path check under 200 ps more setup uncertainty.

Not run here: ``make model`` (the protocol models do not change) and the review draw of mutants.
