Release 1.1: the base closed again and the respin redone
========================================================

Release 1.1 reopens the base's RTL for the provision of design review row R3-1 (a kept select term into the guard byte select, driven from registers in the respin) and for the revision field of row R3-5, closes the base again at the locked outline, and redoes the respin on it. The RTL is that of commit a8242be. Each layout below is a full build from synthesis to GDS at ``THREADS=8``, judged by the router's timing with extracted wires, the own respin margin check and, from the third on, ``make respin`` with its checks.

Status at release
-----------------

The tag ``v1.1`` marks the release commit, b3ee813, which the release run below built. It signed off the base, and the respin on all but the ``cells_added`` ``tool:`` row. With the revision field the base reads ID 0x50530001 and the respin 0x50530002.

Base builds
-----------

.. list-table::
   :header-rows: 1

   * - build
     - what changed
     - what it showed
   * - final-3
     - the provision RTL, its nets kept by synthesis alone
     - setup +57.6 ps at SS; the respin's script found no net ``check_last_next``: repair had remapped it with the reset gate of its register into one AND3
   * - final-4
     - the respin's nets kept out of repair after global placement
     - setup +27.3 ps; margin check FAIL on the command stop, 101.2 ps against 120 ps from ``meta_error`` to ``result[3]``, where ``result_load`` fanned out as a select into all 44 result bits through five levels
   * - final-5
     - the result register behind a clock gate, its data selected by the correction; the nets kept from before global placement, since timing-driven placement had lost ``load_clear``
     - command stop 154.8 ps; guard compare FAIL, 118.2 ps on ``media_beat[1]`` from the CRC-64 state
   * - final-6
     - the reserve given to repair as a maximum delay of the period less 120 ps on the three groups (``flow/reserve.tcl``); the revision field's tie cells kept whole
     - every group 156.7 ps or more; the respin proved equal to its RTL, which had failed on ``apb_prdata[1]`` while repair had given a second pin of a tie net its own tie cell
   * - final-7
     - ``guard_take``'s paths held to 160 ps, for the AOI22 that drives the tree's first level once the scan buffer stays behind
     - the respin took 184.5 ps of those paths' 322.0 ps: its spare INV on ``check_stop``'s QN and the AOI22 are two spares in series
   * - final-8
     - ``guard_take``'s paths held to 200 ps
     - the release candidate below

The respin margin check of final-8 on the routed base:

::

   PASS guard compare: worst 172.1 ps to u_pi_engine.media_beat[1]$_DFFE_PP_/D from u_pi_engine.u_crc64.crc[32]$_DFFE_PP_/QN; 0 of 653 endpoints below 120 ps
   PASS PI insert select: worst 172.1 ps to u_pi_engine.media_beat[1]$_DFFE_PP_/D from u_pi_engine.u_crc64.crc[32]$_DFFE_PP_/QN; 0 of 520 endpoints below 120 ps
   PASS guard take select: worst 303.9 ps to u_pi_engine.media_beat[111]$_DFFE_PP_/D from u_pi_engine.guard_take$_DFF_P_/QN; 0 of 512 endpoints below 200 ps
   PASS command stop: worst 264.8 ps to u_pi_engine.engine_state[0]$_SDFFE_PP0P_/D from u_pi_engine.meta_error$_SDFFE_PP0P_/QN; 0 of 180 endpoints below 120 ps

The command stop path before the gated result register (final-4):

::

      18   14.5   99.8   94.9  699.1 ^ remap6563/Y (AO221x2_ASAP7_75t_L)
      31   24.5   68.8   53.5  752.5 v _072904_/Y (INVx5_ASAP7_75t_L)
      20   14.1   68.4   70.9  823.4 v _072915_/Y (AND2x2_ASAP7_75t_L)
      31   23.2  106.2   66.6  890.0 ^ _072916_/Y (INVx3_ASAP7_75t_L)
      19   11.5   58.2   49.6  939.6 v rebuffer1501/Y (INVx3_ASAP7_75t_L)
       1    1.6   29.7   74.5 1014.1 v _072943_/Y (OA332x1_ASAP7_75t_L)
                              87.8   slack (MET)

Routed trial of the respin (respin-2)
-------------------------------------

``make respin`` on final-8 reconnects 12 spare cells and routes again only the nets whose pins change. It was run before the base was frozen, as row R2-5 asked the first time.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - respin
   * - spare cells, guard-continue, META_SHORT, revision field
     -
     - 8, 2, 2 (limit 30 each)
   * - cells whose connections change
     -
     - 42, 12 of them spares
   * - setup, SS (router's timing)
     - +36.6 ps
     - +36.6 ps
   * - hold, FF (router's timing)
     - +10.0 ps
     - +10.0 ps
   * - worst setup through a changed net, SS
     -
     - +152.2 ps (``respin_guard_poisoned``, ``respin_guard_take_n``)
   * - worst hold through a changed net, FF
     -
     - +46.4 ps (``respin_status_next``)

``make respin-checks`` passes: the gate count (no instance added, removed, moved or resized), the front-end XOR on 15 layers, both equivalence proofs, and the scan shift through all 17 chains of the respin's netlist. The last check is new. A review of the plan (row R4-3) found that moving the tree behind ``guard_take`` moved a buffer that also fed a scan input, and the respin then shifted the AOI22's output into the chain; the script now leaves such a buffer on the register.

Release run
-----------

The release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit b3ee813, with an empty build folder and an empty home folder. It rebuilt the base from synthesis to GDS and the respin from the base's final database, ran the project's own scripts and the respin's checks, wrote the hand-off views of both revisions, and then ran the whole sign-off of each. The ``--record`` option wrote the figures of both runs to ``runs/signoff.csv``, since the new base moves them, so the record check of each run is not applicable here. An earlier start of the same run, at commit 57c5d1b, stopped in the project's reset check of the RTL, whose file list lacked the tie cells' models; commit b3ee813 adds them, and the run was started again from an empty folder. The layout came out as in final-8, figure for figure.

::

   SIGNOFF PASS pembroke_sgl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The respin's one open item:

::

   goals | cells_added | fail | 2 (at most 0)
   goals | cells_removed | pass | 0 (at most 0)
   goals | cells_moved | pass | 0 (at most 0)
   goals | cells_resized | pass | 0 (at most 0)
   frozen | placement | pass | 0 changes
   frozen | netlist | pass | 0 changes

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - respin
   * - setup slack, SS (ns)
     - 0.042266
     - 0.042262
   * - hold slack, FF (ns)
     - 0.00965
     - 0.009649
   * - static drop, VDD and VSS
     - 1.16%, 1.01%
     - 1.16%, 1.01%
   * - power at the workload (mW)
     - 125.99
     - 125.99
   * - synthesized cells
     - 43,444
     - 43,027
   * - wire length (um)
     - 464,310
     - 464,570
   * - coverage, lines and branches
     - 99.86%, 99.14%
     - 99.86%, 99.28%
   * - frozen: cells added, removed, moved, resized; nets routed again
     -
     - 2 (the ``tool:`` row below), 0, 0, 0; 31

The own scripts passed in the same run: the scan shift of the placed and routed netlists and of the respin's (17 chains each), the reset check of the RTL and the placed netlist, the clock tree check (302.3 ps of insertion and 17.0 ps of skew at SS, 206.0 ps and 16.4 ps at FF), the floorplan and layout checks (53.1% at the floorplan, SLVT 4.0% of 57,202 cells, 1,242 spares or 2.03% of 61,146 instances with every square served), the trunk layers, and the respin margin check at placement and on the routed base. The views of both revisions passed their checks.

``cells_added``
---------------

The respin's frozen check reports ``cells_added``, which its configuration now bounds at 0. In release 1.0 it gave 1, and it was not known which cell it counted. The frozen check writes a netlist of each layout (``start.v`` and ``final.v`` in its folder). Reading both for instances with no connected pin, the start holds one such instance that the final connects: in release 1.0 the spare TIEHI ``spare_55_7``, the respin's G1, whose only pin, its output, the base leaves open. Every other spare has its inputs on its group's tie net. In release 1.1 the respin takes two spare TIEHI cells, ``spare_104_7`` (at 121.77, 69.93 um, FS) and ``spare_78_7`` (at 96.66, 69.93 um, FS), and the figure is 2. Both layouts hold both cells with the same master at the same place, the check's own instance lists of both layouts are equal, and its placement item finds no cell moved or removed. The figure is therefore a fault of the command, and ``signoff/pending`` lists it as a ``tool:`` row. ``make respin-gates`` stands in: it reads both DEF files and finds no instance added, removed, moved or resized.

Pictures
--------

``runs/routed.png`` and ``runs/routed_congestion.png`` are the release run's final base (``make layout-pictures``), with the routing congestion estimate in the second; ``runs/floorplan.png`` is drawn from the same DEF (``make floorplan-picture``).

.. image:: routed.png
   :width: 480

Not run here: ``make model`` (the protocol models do not change), and the review draw of mutants (seed 7) on the respin's RTL.
