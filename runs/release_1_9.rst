Release 1.9: the oldest read's last bytes no longer wait behind other reads' beats
==================================================================================

Release 1.9 changes the RTL of every build, so the four builds and their respins are laid out and signed off again. Release 1.8 sent a staging line shared by several reads as one beat by holding a read's last bytes of the line while any R beat was on its way to the rings. The oldest read's last bytes could therefore wait for a later read that the host returns late, for as long as beats of other reads kept R busy, against the head-of-line budget of 10 cycles.

The testbench first
-------------------

``test=latency`` gained four commands without metadata and with the pass action, each with one data descriptor that starts off a 32-byte boundary: 4 x 4,096 bytes from host byte 0xFC of a 256-byte window, 24 x 512 from 0xE8, 2 x 4,096 from 0xF1 and 8 x 512 from 0x3B. The second read, which writes the rest of staging line 0, comes back 400 cycles after its AR handshake and every other read 40 cycles after its own, oldest first. The first read is then the oldest outstanding read while the beats of later reads stream on R to other lines. The run fails when the first read of any of the four is not measured (commit 53cbbcc).

The probes follow the interface note's contention rule (Host reads) more closely. A probe was dropped by any later R beat, and now only by a beat of another read that is written to the measured read's last staging line (its metadata word for a metadata read) within two cycles of the last beat. A data read is measured only once every line ahead of its first line has left the media port, and a metadata read once its block's data has left, since the budget holds only then.

On the RTL of release 1.8, at 909 and 833 ps alike:

.. list-table::
   :header-rows: 1

   * - first read of
     - cycles from its last R beat to the media port
   * - 4 x 4,096 bytes from 0xFC
     - 245
   * - 24 x 512 bytes from 0xE8
     - 245
   * - 2 x 4,096 bytes from 0xF1
     - 253
   * - 8 x 512 bytes from 0x3B (a first read of 7 beats)
     - 122
   * - three reads of the partial-line case, whose next read writes the same line 3 or 4 cycles after their last beat
     - 12, 13, 12

In the first four the bytes leave only once R falls idle. The last three had been dropped by the old rule.

Cause and fix in reseq
----------------------

A record that ended inside a staging line retired without an item whenever ``beat_busy`` was high, that is, whenever a beat of any read was in read_return's R port, lookup or rotator stage 1 register, and its bytes were carried to the next record's item. They left only when the next record had written the rest of the line or when the return path was empty.

read_return now gives the records of the data beats in its rotator stage 1 and lookup registers (``soon_valid``, ``soon_rec``), whose writes are presented in the next cycle and the one after. reseq carries the bytes only where the head of line loses nothing by it:

- a beat of the next record is written within two cycles of the record's last beat, which the interface note counts as contention
- two or more drain requests are queued ahead, so the line would wait for them anyway
- the next record's last beat has come and the record's own last beat was written two or more cycles before

Carried bytes wait only while a beat of the oldest record is written in the next two cycles or two requests are queued. Beats of other reads never hold a line (commit bb8bc7c). A line can therefore still be split where the bytes that have returned so far end, as in release 1.8, and the interface note (Media stream) now says so (commit c392cac).

Figures that had to hold
------------------------

With the new RTL, at 909 and 833 ps alike, the latency run gives 9 cycles at worst for data reads (8, 8, 8 and 9 for the four new commands), 9 or 10 for metadata reads and 10 to 13 for reads across a block end, as before. The workload run (seeds 1 to 3) and ``test=long_streams`` leave at 130.000 cycles a block.

Run by hand on scratch copies of the bench with the rate host, seeds 1 to 8 at 909 and 833 ps:

.. list-table::
   :header-rows: 1

   * - stream
     - release 1.9 RTL
   * - one 64-block command of 4 KiB descriptors on 32-byte boundaries, off 256-byte boundaries (17 reads a block), measured from block 8
     - 130.000 on seeds 1 to 7; 130.037 on seed 8, as on the release 1.8 RTL at 909 ps (one gap of 132 cycles after block 11)
   * - one 128-block command of 4 KiB descriptors on 256-byte boundaries
     - 130.000
   * - 64 one-block commands
     - 130.000
   * - the workload's four 64-block commands back to back
     - 130.000

The workload run on seeds 1 to 42 (14 runs of three seeds at 909 ps) misses on the same four of 266 streams as the release 1.8 RTL, with the same figures: the 24-block unaligned streams of seeds 17 (130.167), 23, 26 and 34 (130.056 each). The scratch copy of 17 reads a block is not the one that release 1.8 ran, and its seed 8 is a miss of the same kind as these, early in a command. Both are listed in the README.

Layouts and respins
-------------------

Synthesis of the base gives 42,588 cells against 42,106 in release 1.8, and the starting utilizations stay within the floorplan check's 0.5 points of 53% and 65%: 52.82% for the base, 52.93% for the 1.2 GHz grade, 52.65% for the low-power derivative and 64.78% for the compact derivative. Every build was laid out again from synthesis, and each respin was made again by ``flow/respin.tcl`` on its build's new final layout and checked as before (``make respin-checks``, ``make respin-views``). The exception lists and ``flow/released.sha256`` come from an earlier clean build of the same RTL and flow (commit 5eca1fb, before the release run).

.. list-table::
   :header-rows: 1

   * - respin
     - spares of guard-continue, META_SHORT, revision
     - cells that change connections
     - reserve on the routed build: guard compare, insert select, ``guard_take`` select, command stop
     - worst setup at SS on the changed nets: guard-continue, META_SHORT
   * - ``pembroke_sgl_respin``
     - 8, 2, 2
     - 37
     - 225.0, 225.0, 367.7, 248.7 ps
     - 171.5, 387.4 ps
   * - ``pembroke_sgl_fast_respin``
     - 8, 2, 2
     - 38
     - 177.8, 177.8, 302.2, 234.2 ps
     - 133.6, 368.3 ps
   * - ``pembroke_sgl_compact_respin``
     - 8, 2, 2
     - 37
     - 155.4, 155.4, 365.6, 230.0 ps
     - 159.0, 415.2 ps
   * - ``pembroke_sgl_lp_respin``
     - 8, 2, 2
     - 29
     - 201.7, 201.7, 337.6, 214.0 ps
     - 204.0, 471.0 ps

``make respin-gates`` found no instance added, removed, moved or resized in any of the four, the front-end XOR found every respin's GDS equal to its build's on all 15 front-end layers, and equivalence with the patched RTL was proved for each at its period and file list. In no new layout does an inverter on ``guard_take`` serve both the scan chain and logic, so ``flow/respin.tcl`` takes no inverse of the new select, and the 1.2 GHz grade's respin needs no spare AO22 for it as in releases 1.7 and 1.8 (last taken at commit cfd1f5d). The rule stays in the script for a layout that needs it.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of commit 5eca1fb from 18:47 UTC on 2026-12-22. It built the four builds and their four respins to GDS by 18:53, with the own scripts, the drop estimates, every respin check and the views of all eight, and ``make released-check`` found all eleven listed files equal to those that ``flow/released.sha256`` records. The unit tests passed, and the eight whole runs went three at a time at five threads each from about 19:01 to 20:52, 33 to 39 minutes each. ``runs/signoff.csv`` is the file that these runs wrote.

::

   SIGNOFF PASS pembroke_sgl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_fast_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_compact_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_lp_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Each respin's one open item is ``goals: cells_added 2 (at most 0)``, its ``tool:`` row in ``tb/pending``, tried again in these runs. The two spare TIEHI cells that the check counts are, in each respin, the two that gain their first connection: ``spare_38_7`` and ``spare_77_7`` in the base's respin, ``spare_41_7`` and ``spare_80_7`` in the grade's, ``spare_46_7`` and ``spare_53_7`` in the compact derivative's, ``spare_44_7`` and ``spare_86_7`` in the low-power derivative's, each at the same master, place and orientation in the build's and the respin's final DEFs. ``make power-split`` with ``--gated`` then passed on the low-power derivative's run (85.51 mW, 23.60 mW of it on the macro clock pins, each pin clocked only in the cycles of its access), and ``make power-split-bad`` failed on the base's free macro clocks, as it must.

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
     - +46.8
     - +9.3
     - 127.23
     - 42,588
     - 57,253
     - 9149.1
     - 467,616
     - PASS
   * - ``pembroke_sgl_fast``
     - +35.0
     - +7.6
     - 139.19
     - 42,418
     - 58,398
     - 9264.7
     - 454,110
     - PASS
   * - ``pembroke_sgl_compact``
     - +42.0
     - +9.6
     - 127.08
     - 42,588
     - 56,616
     - 9018.3
     - 453,224
     - PASS
   * - ``pembroke_sgl_lp``
     - +60.2
     - +9.2
     - 85.51
     - 42,082
     - 55,740
     - 9050.7
     - 468,627
     - PASS
   * - ``pembroke_sgl_respin``
     - +46.9
     - +9.3
     - 127.24
     - 42,484
     - 57,253
     - 9149.1
     - 467,796
     - OPEN
   * - ``pembroke_sgl_fast_respin``
     - +35.0
     - +7.6
     - 139.20
     - 42,618
     - 58,398
     - 9264.7
     - 454,334
     - OPEN
   * - ``pembroke_sgl_compact_respin``
     - +42.4
     - +9.6
     - 127.08
     - 42,484
     - 56,616
     - 9018.3
     - 453,405
     - OPEN
   * - ``pembroke_sgl_lp_respin``
     - +59.7
     - +7.1
     - 85.51
     - 42,397
     - 55,740
     - 9050.7
     - 468,879
     - OPEN

Every level's draw caught 30 of 30 mutants and 20 of 20 control mutants; coverage was 99.73% of lines and 99.16% of branches on the four builds and 99.87% and 99.44% on the respins, whose patched RTL adds the late changes. Static IR drop stayed below 1.73% on VDD and VSS at every level (estimates).

CI (``.ci/run`` on a clean clone of 5eca1fb with an empty home folder) passed in 7.8 minutes, beside the last two whole runs.


Not run here
------------

- The review draw (``--seed 7``) was not run on the release 1.9 RTL.
- ``make model`` (the Murphi models) and ``make eco-bench-mutants`` on the respins' patched RTL were not run for this release.
- The simulator ran the new latency run only on the release 1.8 RTL, where its stimulus digest matched Verilator's. On the release 1.9 RTL every bench run was in Verilator, as the sign-off runs it, and ``make bench-both`` was not run.
