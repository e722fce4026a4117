Release 1.10: a data read error stop no longer frees staging lines that wait for a held media port
==================================================================================================

Release 1.10 changes reseq's RTL, so the four builds and their respins are laid out and signed off again. In release 1.9 a block before a failing block, or a clean command ahead of a stopped one, could leave with bytes that were not the host's when its last lines waited behind a media port held low while a data read failed. The interface note (Stops) asks that blocks before the failing block leave whole and good, and the valid/ready rule puts no bound on how long ``media_ready`` stays low.

The testbench first
-------------------

The errors run gained sixteen cases on LBAF 0 (4,096-byte blocks, no metadata) with the pass action and one data descriptor on a 256-byte host boundary, with the host answering each read 20 to 60 cycles after its AR, oldest first (commit 7b542fa, written apart from the RTL). Each case holds ``media_ready`` low for 300 cycles once a block has a few lines left, armed 2 to 9 lines before the block's end, so that 1 to 8 lines wait through the stall:

- a 3-block command fails the read of block 1's first 256 bytes while block 0 waits, and a 4-block command follows right behind it
- a clean 2-block command's block 1 waits while the next command, of 3 blocks, fails on the first beat of its first read

A case also fails when no line waited through the stall or when the failed beat came only after it. On the RTL of release 1.9, at 909 and 833 ps alike, both kinds failed with 5, 6 or 7 lines waiting, 12 errors in all, and passed with 1 to 4 or 8:

.. list-table::
   :header-rows: 1

   * - lines waiting
     - stopped command, block 0
     - clean command ahead of a stop, block 1
   * - 5
     - byte 4064 is 0x07, expected 0xcc
     - byte 4064 is 0xd8, expected 0x38
   * - 6
     - bytes 4032 and 4064 wrong
     - bytes 4032 and 4064 wrong
   * - 7
     - bytes 4000, 4032 and 4064 wrong
     - bytes 4000, 4032 and 4064 wrong

Only data bytes were wrong. The flags, the stop's closing beat, the completions and the error log matched the reference model. The simulator ran the errors run on the release 1.9 RTL at both periods with the same stimulus digest and the same messages as Verilator.

Cause and fix in reseq
----------------------

A record retires when its last item enters reseq's four-entry request queue, and until the oldest queued read is done, its line holds ``stg_head`` back so that no new read overwrites it. The distance from that line to ``drain_head``'s line was taken on 8-bit line numbers, and the line held ``stg_head`` only while it lay less than 128 lines behind. After a data read error stop, the stopped command's later records retire without items as their last beats come, so behind a held media port ``drain_head`` ran 128 lines or more past lines still in the queue. ``stg_head`` then jumped to ``drain_head``, the walker issued reads into the queued lines, and their beats overwrote them before the queue read them. The fault came with the queue in release 1.8: the RTL of release 1.7, with a single request register, passes the errors run with the new cases at both periods.

``drain_pos`` now carries the wrap bit, each queued request keeps its line with the wrap bit, and the oldest queued line holds ``stg_head`` whenever it lies 0 to 256 lines behind ``drain_head``'s line (commit c0dbd54). The walker fills staging up to ``stg_head`` plus 8 KiB, so a queued line can never lie further behind. With the change, every case of the errors run passes at 909 and 833 ps.

Figures that had to hold
------------------------

With the new RTL and the testbench of release 1.9, every bench run of the design's list (workload, latency, formats, errors, lists, backpressure, core_reset, apb_reset, random seeds 1 and 2, long_streams) gave the same log line for line as on the release 1.9 RTL at 909 and 833 ps, apart from the simulator's own timing lines. The rate and head-of-line figures are therefore those of release 1.9: 130.000 cycles a block in the workload run (seeds 1 to 3) and in ``test=long_streams``, 9 cycles at worst for data reads, 9 or 10 for metadata reads and 10 to 13 for reads across a block end.

Run by hand at 909 ps, the workload run on seeds 1 to 42 (14 runs of three seeds) gave the same logs on both RTLs, with the same four misses of 266 streams as in releases 1.8 and 1.9: the 24-block unaligned streams of seeds 17 (130.167), 23, 26 and 34 (130.056 each).

A scratch copy of the bench with the rate host ran these streams on seeds 1 to 8 at 909 and 833 ps on both RTLs, with the same logs on both:

.. list-table::
   :header-rows: 1

   * - stream
     - release 1.9 and 1.10 RTL
   * - one 64-block command of 4 KiB descriptors on 32-byte boundaries, off 256-byte boundaries (17 reads a block), measured from block 8 to block 60
     - 130.000 on seeds 1 to 4 and 6 to 8; 130.058 on seed 5 at both periods
   * - one 128-block command of 4 KiB descriptors on 256-byte boundaries
     - 130.000
   * - 64 one-block commands
     - 130.000
   * - the workload's four 64-block commands back to back
     - 130.000

This scratch copy is not the one of the release 1.9 record, whose seed 8 gave 130.037. Its seed 5 is a miss of the same kind, early in the command, and is listed in the README.

Layouts and respins
-------------------

Every build was synthesized and laid out again, and each respin was made again by ``flow/respin.tcl`` on its build's new final layout and checked as before (``make respin-checks``, ``make respin-views``). The exception lists and ``flow/released.sha256`` come from an earlier clean build of the same RTL and flow (commit 0151260, before the release run).

.. list-table::
   :header-rows: 1

   * - respin
     - spares of guard-continue, META_SHORT, revision
     - cells that change connections
     - reserve on the routed build: guard compare, insert select, ``guard_take`` select, command stop
     - worst setup at SS on the changed nets: guard-continue, META_SHORT
   * - ``pembroke_sgl_respin``
     - 9, 2, 2
     - 30
     - 185.5, 185.5, 389.2, 276.8 ps
     - 156.5, 415.1 ps
   * - ``pembroke_sgl_fast_respin``
     - 8, 2, 2
     - 37
     - 156.4, 156.4, 299.7, 253.2 ps
     - 116.7, 454.5 ps
   * - ``pembroke_sgl_compact_respin``
     - 8, 2, 2
     - 29
     - 157.0, 157.0, 310.6, 186.6 ps
     - 162.9, 363.9 ps
   * - ``pembroke_sgl_lp_respin``
     - 8, 2, 2
     - 35
     - 205.2, 205.2, 362.4, 230.0 ps
     - 189.1, 436.7 ps

``make respin-gates`` found no instance added, removed, moved or resized in any of the four, the front-end XOR found every respin's GDS equal to its build's on all 15 front-end layers, and equivalence with the patched RTL was proved for each at its period and file list. In the base's new layout, two inverters on ``guard_take`` serve both the scan chain and logic, so ``flow/respin.tcl`` gives their logic loads the inverse of the new select from a spare AO22 (``spare_74_4``, 16.6 um from ``rebuffer4393``), its ninth guard-continue spare. That net's worst setup is the 156.5 ps of the table.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of commit 0151260 with an empty home folder, from 21:59 UTC on 2026-12-25 to 00:15 the next day. It built the four builds and their four respins to GDS with the own scripts, the drop estimates, every respin check and the views of all eight by about 22:08, and ``make released-check`` found all eleven listed files equal to those that ``flow/released.sha256`` records. The unit tests passed, and the eight whole runs went three at a time at five threads each from about 22:17, 35 to 60 minutes each, the first three beside other runs of the machine. ``runs/signoff.csv`` is the file that these runs wrote.

::

   SIGNOFF PASS pembroke_sgl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_fast_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_compact_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_lp_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Each respin's one open item is ``goals: cells_added 2 (at most 0)``, its ``tool:`` row in ``tb/pending``, tried again in these runs with the same sign-off command (1.6d). The two spare TIEHI cells that the check counts are, in each respin, the two that gain their first connection: ``spare_52_7`` and ``spare_83_7`` in the base's respin, ``spare_39_7`` and ``spare_64_7`` in the grade's, ``spare_50_7`` and ``spare_66_7`` in the compact derivative's, ``spare_3_7`` and ``spare_18_7`` in the low-power derivative's, each at the same master, place and orientation in the build's and the respin's final DEFs. ``make power-split`` with ``--gated`` then passed on the low-power derivative's run (86.18 mW, 23.60 mW of it on the macro clock pins, each pin clocked only in the cycles of its access), and ``make power-split-bad`` failed on the base's free macro clocks, as it must.

Figures of the whole runs:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, ps
     - hold at FF, ps
     - power, mW (estimate)
     - cells synthesized
     - cells placed
     - cell area, um2
     - wire length, um
     - verdict
   * - ``pembroke_sgl``
     - +70.5
     - +8.4
     - 127.87
     - 42,283
     - 56,943
     - 9097.5
     - 459,791
     - PASS
   * - ``pembroke_sgl_fast``
     - +41.7
     - +9.7
     - 139.24
     - 42,491
     - 57,624
     - 9215.4
     - 458,141
     - PASS
   * - ``pembroke_sgl_compact``
     - +28.3
     - +8.4
     - 126.72
     - 42,283
     - 55,748
     - 8965.5
     - 447,639
     - PASS
   * - ``pembroke_sgl_lp``
     - +86.8
     - +10.1
     - 86.18
     - 42,342
     - 56,517
     - 9094.1
     - 471,096
     - PASS
   * - ``pembroke_sgl_respin``
     - +70.5
     - +8.4
     - 127.87
     - 42,254
     - 56,943
     - 9097.5
     - 460,049
     - OPEN
   * - ``pembroke_sgl_fast_respin``
     - +41.7
     - +9.7
     - 139.24
     - 42,312
     - 57,624
     - 9215.4
     - 458,377
     - OPEN
   * - ``pembroke_sgl_compact_respin``
     - +28.3
     - +8.5
     - 126.72
     - 42,254
     - 55,748
     - 8965.5
     - 447,792
     - OPEN
   * - ``pembroke_sgl_lp_respin``
     - +85.3
     - +10.1
     - 86.19
     - 42,221
     - 56,517
     - 9094.1
     - 471,328
     - OPEN

Every level's draw caught 30 of 30 mutants and 20 of 20 control mutants. Coverage was 99.87% of lines on every level, and 99.30% of branches on the four builds and 99.44% on the respins, whose patched RTL adds the late changes. Static IR drop stayed at or below 2.55% on VDD and VSS at every level (estimates), the highest being the compact derivative's VSS. The bench figures of every level are 130 cycles a block, 10 cycles of head of line and 130 cycles a block on the long streams.

Other runs of the release RTL
-----------------------------

- ``make bench-both`` ran every bench run of the base in Verilator and the simulator at 909 ps: all passed, with the same stimulus digest in both for each run.
- ``make eco-bench`` on the patched RTL and testbench of the base's respin at 909 ps, of the 1.2 GHz grade's at 833 ps and of the low-power derivative's at 909 ps passed every run, ``late_changes`` included, in Verilator and the simulator.
- ``make eco-bench-mutants`` on the base's patched RTL caught each hand-made mutant at 909 ps.
- The review draw (seed 7) caught 29 of 30 mutants and 16 of 20 control mutants. Besides mutants 18 and 93 of release 1.6 it left 104, 105 and 109, whose reasons are in runs/ mutants record and which the README lists.

CI (``.ci/run`` on a clean clone of 0151260 with an empty home folder) passed in 7.5 minutes.

Not run here
------------

- ``make model`` (the Murphi models) was not run for this release.
- ``make eco-bench-mutants`` ran on the base's respin only, not on the grade's or the low-power derivative's.
- The scratch runs of the rate and the workload seeds 4 to 42 are not in the sign-off's bench, which runs seeds 1 to 3.
