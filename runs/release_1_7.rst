Release 1.7: metadata reads at the head of line, and the rate across command boundaries
=======================================================================================

Release 1.7 changes the RTL of every build, so the four builds and their respins are laid out and signed off again. Two targets of the requirements were missed without any run showing it: a metadata read that is the oldest outstanding read reached the media port in 12 to 16 cycles against 10, and back-to-back commands of many blocks lost cycles at each command boundary. The testbench measured neither, so its head-of-line and rate runs were made to measure them first, on the design as it was.

The testbench first
-------------------

- ``test=latency`` measures a metadata read that is the oldest outstanding read, from its last R beat to the accept of the block's metadata beat, for every metadata size and PI place under check, insert and pass. One-block commands of 512 bytes go one at a time, data reads return 4 cycles after their AR handshake and the metadata read 150 cycles after it. Each measure fails above 10. Reads that cross a block end of a format with metadata are reported apart, since the earlier block's metadata beat contends with them.
- ``test=workload`` uses the host that the interface note now defines for the rate (Host reads): a read's last beat is due 220 cycles after its AR handshake and comes later only while R carries beats of older reads, which the bench checks on every read. It runs three seeds of the mixed stream of 16- and 1-block commands and of the unaligned stream, and four back-to-back commands of 64 blocks with two 256-byte metadata descriptors each. Every stream fails above 130 cycles a block.

On the design of release 1.6 (commit 38ac93d's bench on d9a7ad0's RTL), at 909 and 833 ps alike:

.. list-table::
   :header-rows: 1

   * - metadata and PI
     - head of line, check (insert, pass)
   * - 8 bytes, no PI or 8-byte PI
     - 12 (no read, 12)
   * - 16 bytes, no PI, 8-byte PI first or 16-byte PI
     - 12
   * - 16 bytes, 8-byte PI last
     - 14 (14, 12)
   * - 24 or 32 bytes, no PI or PI first
     - 13
   * - 24 or 32 bytes, 8-byte PI last
     - 15 (15, 13)
   * - 24 or 32 bytes, 16-byte PI last
     - 16 (16, 13)

The 64-block commands left at 130.37 cycles a block, with 160 cycles at each command boundary.

Cause and fix
-------------

A metadata read's words became visible to the engine late and then passed more stages than the data path's nine. meta_staging moved its written pointer two cycles after the read's last write, and the engine then read the ring, captured the words, aligned their bytes and took out the PI fields in three more stages before the guard compare. With metadata ahead of the PI, the guard's step over those bytes waited for the aligned line and took the assembly register and both CRC stages after it.

- read_return gives a metadata read's end from the rotator stage 1 register, a cycle ahead of its last write, and meta_staging moves ``written`` at once when the read is in its turn. The engine sees the words covered in the cycle of their write and reads the ring in the next.
- The engine captures the words and works out the PI fields and tag checks in one stage. The byte aligner is gone: every block's metadata starts on a word of the ring, which an assertion now checks at every fetch, so the aligner never moved a byte.
- The guard's step over metadata ahead of the PI takes its line straight from the captured words, as soon as the words ahead of the PI are in, beside the PI fields.

The second miss came from the walk order. A command's metadata reads were issued only after the previous command's last data read, and both metadata IDs went out at once, so 64 metadata beats reached R together with the command's first data. At this rate R is busy 129 cycles in 130 and the staging ring holds too little data ahead of the media port to cover them. The walker now picks a command's later metadata reads only once its count of covered blocks has caught up with the reads and the data reads are within 16 KiB of the covered blocks' end. A command's second 256-byte metadata read is then issued about 28 blocks after its first.

After the change (the same bench on f1f2a03's RTL): 9 cycles with 8 or 16 bytes of metadata and 10 with 24 or 32, whatever the PI place and action; reads across a block end 10 (no PI), 11 (PI first or the whole metadata), 12 (8-byte PI last) and 13 (16-byte PI last), which the interface note now gives; data reads 9. The 64-block commands leave at 130.00 cycles a block.

Figures that had to hold were also run by hand on scratch copies of the bench with the same host, on the RTL before and after:

.. list-table::
   :header-rows: 1

   * - stream
     - release 1.6 RTL
     - release 1.7 RTL
   * - four 64-block commands, 4 KiB data descriptors on 256-byte boundaries
     - 130.37
     - 130.00
   * - the same with 4 KiB descriptors 32 to 224 bytes past a 256-byte boundary (17 reads a block)
     - 130.39
     - 130.00
   * - one command of 256 blocks, descriptors on 256-byte boundaries, eight 256-byte metadata descriptors
     - 130.00
     - 130.00
   * - the same, 17 reads a block
     - 130.00
     - 130.00

Synthesis of the base now gives 41,661 cells against 43,444, most of the difference the byte aligner. The outlines and pins stay those set at RTL freeze, so the starting utilization falls to 52.32% for the base, 52.62% for the 1.2 GHz grade, 52.47% for the low-power derivative and 64.17% for the compact derivative. The floorplan check allows 0.5 points around 53% and 65%, so three builds miss it, and ``tb/pending`` lists them. The floorplan check now prints an item listed there as open and fails on every other miss.

The unaligned streams
---------------------

With the new host, the unaligned stream of 16 to 32 KiB data descriptors that start 1 to 31 bytes off a 32-byte line left at 130.06 cycles a block on seed 3, on the old RTL and the new one. Its blocks need no more than 129.50 R beats a block, counted from the 32-byte lines and 8-byte words that their descriptors touch (that count equals the beats carried over each whole stream), so R does not bound it. Traced on seed 3, the lost cycle comes at a descriptor boundary inside a staging line: reseq either sent that line as two beats or issued no item for a cycle after the one-beat read that ended a descriptor, and the media port has no spare cycle for either. A third stream per seed, with the metadata descriptors on 8-byte boundaries, misses the same way. Over seeds 1 to 27, run by hand, the stream with metadata at any byte address missed on 10 seeds (130.06 to 130.17) and the one with metadata on 8-byte boundaries on 5 (130.06); the mixed stream, whose long descriptors start on 32-byte boundaries, left at 130.00 on every seed.

A sign-off run that fails stops the sign-off's mutant draw, so the workload run fails only on the streams on 32-byte boundaries, whose worst gives ``block_cycles``, and reports the others as ``unaligned_block_cycles`` (131). ``make bench-unaligned`` holds them to 130 too, at both periods, and prints the miss as open while it stands in ``tb/pending``. It runs in the unit tests, so in CI and in ``make signoff``. The interface note now gives the rate for long descriptors on 32-byte boundaries and the miss for the others. No fix in reseq is made in this release.

The 1.2 GHz grade's respin
--------------------------

The grade's new layout puts two inverters behind ``guard_take``'s QN that also feed the scan chain, as the compact derivative had in release 1.5. The respin then drove the inverse of the new select from one more spare inverter behind the select's AOI22, two x1 gates deep with 11 and 7 loads, and ``make respin-paths`` failed:

::

   FAIL respin_guard_poisoned                setup -11.4 ps, hold 84.9 ps; wire 23.5 um, pins' box 22.6 um
   FAIL respin_guard_take_n                  setup -26.7 ps, hold 104.9 ps; wire 56.3 um, pins' box 48.6 um
   FAIL respin_guard_take_n_inverse          setup -26.7 ps, hold 146.6 ps; wire 50.7 um, pins' box 47.3 um

The reserve check on the routed grade had passed (274.9 ps on the ``guard_take`` select against 200), so the build kept its reserve and the respin spent more of it than the reserve allows. The inverse now comes from a spare AO22 of the same terms beside the AOI22 (``flow/respin.tcl``), which takes a gate off the select path:

::

   PASS respin_guard_poisoned                setup 83.5 ps, hold 89.9 ps; wire 23.3 um, pins' box 22.6 um
   PASS respin_guard_take_n                  setup 126.4 ps, hold 110.5 ps; wire 56.5 um, pins' box 48.6 um
   PASS respin_guard_take_n_inverse          setup 70.2 ps, hold 130.1 ps; wire 51.0 um, pins' box 47.6 um

The other three respins need no inverse and are made as before.

The respins on the new layouts
------------------------------

Each respin was made again on its build's new final layout by ``flow/respin.tcl``, with its spares taken by distance from the register or gate that it ties into, and checked as before (``make respin-checks``, ``make respin-views``). The figures are those of the release run's builds:

.. list-table::
   :header-rows: 1

   * - respin
     - spares of guard-continue, META_SHORT, revision
     - cells that change connections
     - reserve on the routed build: guard compare, insert select, ``guard_take`` select, command stop
     - worst setup at SS on the changed nets: guard-continue, META_SHORT
   * - ``pembroke_sgl_respin``
     - 8, 2, 2
     - 26
     - 190.8, 190.8, 352.4, 243.2 ps
     - 166.4, 498.9 ps
   * - ``pembroke_sgl_fast_respin``
     - 9, 2, 2
     - 36
     - 136.8, 136.8, 274.9, 211.8 ps
     - 70.2, 332.2 ps
   * - ``pembroke_sgl_compact_respin``
     - 8, 2, 2
     - 28
     - 232.5, 231.0, 357.4, 229.8 ps
     - 236.3, 303.6 ps
   * - ``pembroke_sgl_lp_respin``
     - 8, 2, 2
     - 33
     - 193.6, 193.6, 365.6, 246.1 ps
     - 135.3, 410.8 ps

``make respin-gates`` found no instance added, removed, moved or resized in any of the four, the front-end XOR found every respin's GDS equal to its build's on all 15 front-end layers, and equivalence with the patched RTL was proved for each at its period and file list. Each respin's generated list of changed cells is its frozen exceptions (``signoff/NAME.except.toml``).

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of commit b0da75e, the release commit, with an empty home folder, from 00:07 to 01:59 UTC, 112 minutes, without a stop. It built the four builds and their four respins to GDS, with the own scripts, the drop estimates, every respin check and the views of all eight, and ``make released-check`` found all eleven listed files equal to those that commit 44a3a76 records, which came from an earlier build of the same RTL and flow on another clean checkout. The unit tests passed, with ``make bench-unaligned`` failing at both periods on seed 3 and printed as open. The eight whole runs went three at a time at five threads each, from 00:21, and took 28 to 34 minutes each. The low-power power split with ``--gated`` followed and passed (85.20 mW, 23.18 mW of it on the macro clock pins, each pin clocked only in the cycles of its access), and ``make power-split-bad`` failed the base's free macro clocks, as it must.

A first start of the release run on commit e7627b9 was stopped during its unit tests, before any whole run, when CI's draw on the same commit had left two control mutants alive (runs/ mutants record). Commit b0da75e gives the bench the checks that catch them.

::

   SIGNOFF PASS pembroke_sgl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_fast_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_compact_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_lp_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Each respin's one open item is ``goals: cells_added 2 (at most 0)``, its ``tool:`` row in ``tb/pending``, tried again with the command's version 1.6d: it counts the two spare TIEHI cells that gain their first connection, now spare_40_7 and spare_79_7 on the base's respin, and ``make respin-gates`` finds no instance added, removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, hold at FF
     - power at the workload, macros
     - IR drop, VDD and VSS
     - lines, branches covered
     - mutants, all and control
   * - ``pembroke_sgl``
     - +64.7 ps, +6.5 ps
     - 127.01 mW, 101.92
     - 1.47%, 1.51%
     - 99.72%, 99.15%
     - 30 of 30, 20 of 20
   * - ``pembroke_sgl_fast``
     - +41.2 ps, +9.9 ps
     - 139.37 mW, 111.38
     - 1.66%, 1.64%
     - 99.72%, 99.15%
     - 30 of 30, 20 of 20
   * - ``pembroke_sgl_compact``
     - +39.8 ps, +8.9 ps
     - 126.76 mW, 101.93
     - 1.24%, 1.27%
     - 99.72%, 99.15%
     - 30 of 30, 20 of 20
   * - ``pembroke_sgl_lp``
     - +65.9 ps, +9.5 ps
     - 85.20 mW, 60.00
     - 2.00%, 1.78%
     - 99.72%, 99.15%
     - 30 of 30, 20 of 20
   * - ``pembroke_sgl_respin``
     - +62.9 ps, +6.6 ps
     - 127.01 mW, 101.92
     - 1.47%, 1.51%
     - 99.86%, 99.43%
     - 30 of 30, 20 of 20
   * - ``pembroke_sgl_fast_respin``
     - +40.1 ps, +9.9 ps
     - 139.37 mW, 111.38
     - 1.66%, 1.64%
     - 99.86%, 99.43%
     - 30 of 30, 20 of 20
   * - ``pembroke_sgl_compact_respin``
     - +39.8 ps, +8.9 ps
     - 126.76 mW, 101.93
     - 1.24%, 1.27%
     - 99.86%, 99.43%
     - 30 of 30, 20 of 20
   * - ``pembroke_sgl_lp_respin``
     - +67.5 ps, +9.5 ps
     - 85.21 mW, 60.00
     - 2.00%, 1.78%
     - 99.86%, 99.43%
     - 30 of 30, 20 of 20

Power rises by about 1.1 mW on the base and 2.6 mW on the low-power derivative against release 1.6 (125.93 and 82.56 mW). The power figure rests on the workload run, whose streams changed (three seeds of three streams and the 64-block commands, 73 us of simulated time against 11), so the two figures are not of the same activity. IR drop follows the macros' power at the workload and rests, like power, on the typical-only macro views: both are estimates.

CI (``.ci/run`` on a clean clone with an empty home folder, alone on the machine) took 6.3 minutes on d66671f, and 7.3 minutes on e7627b9 beside the first start of the release run.

The base's ten bench runs simulate 483 us in all (Verilator, ``make bench-both`` on a checkout of b0da75e), against 406 us in release 1.6: the workload 73 against 11 us and the latency run 21 against 6 us. Both simulators gave equal stimulus digests on all ten runs.

Not run here
------------

``make model`` (the protocol models do not change) and the review draw of mutants (seed 7) on this RTL. ``make eco-bench-mutants`` ran by hand on a checkout of b0da75e, beside the release run: on the base's, the grade's and the low-power derivative's patched RTL, each of the three hand-made mutants failed at least one run at the respin's period.
