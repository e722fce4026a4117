Release 1.8: staging lines shared by several reads, and metadata reads of at most 128 bytes
==========================================================================================

Release 1.8 changes the RTL of every build, so the four builds and their respins are laid out and signed off again. Data descriptors of 16 KiB or more that start or end off a 32-byte boundary missed the rate of 130 cycles a block, and release 1.7 had held them only to 131 and listed the miss. This release mends it in ``reseq`` and, for long commands with 256-byte metadata descriptors, in the walker.

The testbench first
-------------------

The workload run holds every stream that R does not bound to 130 cycles a block again, and ``block_cycles`` is the worst of them all. The bound of 131, its figure ``unaligned_block_cycles`` and ``make bench-unaligned`` went (commit f7d7e89). Each seed also runs two byte-address streams (24 blocks of 16 to 32 KiB data descriptors at any host byte address, with lengths off 256-byte multiples, once with 256-byte metadata descriptors and once with one 8-byte descriptor a block) and a short-read stream (40 blocks, each descriptor ending in a one-beat read of 1 to 30 bytes, so that 7 or 8 staging lines of the stream hold bytes of three reads and one of four).

On the RTL of release 1.7, at 909 and 833 ps alike (cycles a block, failures in bold):

.. list-table::
   :header-rows: 1

   * - stream
     - seed 1
     - seed 2
     - seed 3
   * - short-read
     - **130.206**
     - **130.206**
     - **130.235**
   * - byte-address, one 8-byte metadata descriptor a block
     - **130.056**
     - **130.056**
     - 130.000
   * - byte-address, 256-byte metadata descriptors
     - 130.000
     - 130.000
     - 130.000
   * - unaligned, both metadata layouts
     - 130.000
     - 130.000
     - **130.056**
   * - mixed, and the 64-block commands
     - 130.000
     - 130.000
     - 130.000

Cause and fix in reseq
----------------------

When the oldest record ended inside a staging line, reseq joined the next record's bytes into that line only if the next record alone had already written the rest of it. Otherwise the written bytes left as a partial beat and the rest as a second beat. Where a descriptor ends with a short read, a line holds bytes of three or four reads, and the next read's beat is often still on its way. A record whose bytes had all gone in a join still took a cycle to retire. At this rate the media port has no spare cycle for either.

- A record that ends inside a line retires without an item while an R beat is between the R register and its write (``beat_busy`` from read_return), and its bytes of the line are carried to the next record's item. The line then leaves as one beat, whatever number of reads it holds. When no beat is in flight, the bytes leave as a partial beat at once, as before, so the head-of-line path is unchanged.
- Drain requests wait in a queue of four, so that the drain runs ahead while the engine holds its items at each block's metadata beat, and a later cycle that retires a record without an item costs no media beat.
- A queued line behind the oldest record, and a line with carried bytes, stay reserved in staging until they are read.

After the change (commit ccf458a), every stream of the table leaves at 130.000 cycles a block at both periods, and the head-of-line figures of the latency run are those of release 1.7: data reads 9 cycles, metadata reads 9 or 10, reads across a block end 10 to 13.

Metadata reads of 256 bytes
---------------------------

A probe run by hand on commands of 96 blocks, measured from block 12, found a second cause. With 16 to 32 KiB data descriptors at any byte address and 256-byte metadata descriptors, 21 of 42 seeds left at 130.012 to 130.062 cycles a block, and the lost cycles came near blocks 28 and 60. A trace of seed 1 shows the media port waiting for data for one cycle in block 28, right after a 256-byte metadata read had taken R for 32 cycles. With one 8-byte metadata descriptor a block the same commands held 130. The walker now ends a metadata read after 128 bytes (16 beats), and all 42 seeds leave at 130.000 (commit 2c3be6e). ``test=long_streams``, with both metadata layouts on three seeds, is now one of the runs of every level.

Figures that had to hold
------------------------

Run by hand on scratch copies of the bench with the rate host, at 909 ps:

.. list-table::
   :header-rows: 1

   * - stream
     - release 1.7 RTL
     - release 1.8 RTL
   * - one 64-block command of 4 KiB descriptors on 32-byte boundaries, off 256-byte boundaries (17 reads a block), 8 seeds
     - 130.019 to 130.038 on 7 of 8 seeds
     - 130.000
   * - one 128-block command of 4 KiB descriptors on 256-byte boundaries, 8 seeds
     - 130.000
     - 130.000
   * - 64 one-block commands, 8 seeds
     - 130.000
     - 130.000
   * - the workload's 64-block commands back to back
     - 130.000
     - 130.000

The latency run gives the same figures on both RTLs.

Misses left on seeds run by hand
--------------------------------

The workload run on seeds 1 to 42 (14 runs of three seeds, at 909 ps, on the release RTL) passes on 10 runs. Four streams of 266 miss, all of them 24-block unaligned streams: seeds 17 (130.167), 23, 26 and 34 (130.056 each). Their cycles are lost in blocks 5 to 7, and every later block takes 130. Traced on seed 17, the media port waits for data in block 5, after a 9-beat metadata read, while staging holds only a few lines ahead of it: so early in a command, R has not yet built the lead that steady state gives. Commands of 96 blocks with the same descriptors, measured from block 12, held 130 on all 42 seeds. These misses are listed in the README.

The sign-off's mutant draw
--------------------------

The draw of the function checks on the release RTL (``signoff run ... --only lock,design,bench,coverage,mutants``) caught 29 of 30 mutants and 20 of 20 control mutants. The survivor, 29, holds ``complete & !head_fixed.cmd_last`` at 1 in ``carry_next``. ``carry_next`` is used only where ``complete`` is already true, and a command's last record never ends inside a staging line: a command's data starts on a line and is a whole number of 512-byte blocks, and a command cut short ends in a stop record of no bytes. A copy of the RTL that prints every cycle in which a command's last record ends inside a line printed nothing in the ten runs that the sign-off had before ``test=long_streams`` joined them, and in two more random seeds, on the RTL of commit ccf458a. The mutant is therefore equal to the design, not proved.

Layouts and respins
-------------------

Synthesis of the base now gives 42,106 cells against 41,649 in release 1.7, and the starting utilizations come back within the floorplan check's 0.5 points of 53% and 65%: 52.65% for the base, 52.86% for the 1.2 GHz grade, 52.71% for the low-power derivative and 64.58% for the compact derivative. Their rows in ``tb/pending`` went. Every build was laid out again from synthesis, and each respin was made again by ``flow/respin.tcl`` on its build's new final layout and checked as before (``make respin-checks``, ``make respin-views``). The 1.2 GHz grade's respin still takes the select's inverse from a spare AO22. The figures are those of the release run's builds:

.. list-table::
   :header-rows: 1

   * - respin
     - spares of guard-continue, META_SHORT, revision
     - cells that change connections
     - reserve on the routed build: guard compare, insert select, ``guard_take`` select, command stop
     - worst setup at SS on the changed nets: guard-continue, META_SHORT
   * - ``pembroke_sgl_respin``
     - 8, 2, 2
     - 34
     - 180.3, 180.3, 358.5, 226.7 ps
     - 175.2, 394.3 ps
   * - ``pembroke_sgl_fast_respin``
     - 9, 2, 2
     - 35
     - 120.3, 120.3, 301.7, 206.0 ps
     - 84.3, 382.1 ps
   * - ``pembroke_sgl_compact_respin``
     - 8, 2, 2
     - 34
     - 135.7, 135.7, 335.5, 193.0 ps
     - 153.9, 366.9 ps
   * - ``pembroke_sgl_lp_respin``
     - 8, 2, 2
     - 30
     - 206.0, 206.0, 378.4, 248.9 ps
     - 200.9, 422.2 ps

``make respin-gates`` found no instance added, removed, moved or resized in any of the four, the front-end XOR found every respin's GDS equal to its build's on all 15 front-end layers, and equivalence with the patched RTL was proved for each at its period and file list. The exception lists and ``flow/released.sha256`` come from an earlier clean build of the same RTL and flow (commit 2844fcf), in which the base's and the grade's final DEFs were the same at 3 and 7 threads.

The release run
---------------

A first ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 2844fcf gave SIGNOFF PASS for the four builds, with the setup, hold, power and cell figures that the run below gives too, but every respin's whole run failed its design check on ``bench/runs: 13 runs (at most 12)``: each respin's bench adds guard-continue and META_SHORT to the base's runs, which ``test=long_streams`` had brought to eleven. Commit cfd1f5d runs guard-continue and META_SHORT one after the other as ``+test=late_changes`` (both pass at 909 and 833 ps). The machine of that run was replaced before its reports were kept, so the release run below was made again from scratch on the release commit.

``make signoff THREADS=8`` ran on a clean checkout of commit cfd1f5d, with the session's home folder, from 09:13 UTC on 2026-12-22. It built the four builds and their four respins to GDS by 09:23, with the own scripts, the drop estimates, every respin check and the views of all eight, and ``make released-check`` found all eleven listed files equal to those that ``flow/released.sha256`` records from the build of commit 2844fcf. The unit tests passed, and the eight whole runs went three at a time at five threads each from about 09:29 to 11:11, 34 to 40 minutes each. They were started without ``--record``, so each failed ``record`` alone and on the same two lines, besides the respins' open ``cells_added``::

   FAIL  record       15 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_long_block_cycles
           fail measured: 1 recorded figures were not measured: bench_unaligned_block_cycles

The eight whole runs ran again in the same build folder with ``SIGNOFF_ARGS=--record``, four at a time at four threads each, from 11:31. The fast grade's and the low-power derivative's respin runs were killed by the kernel for lack of memory, with four whole runs side by side on 47 GB, and ran again two side by side at seven threads each from 14:13. ``runs/signoff.csv`` is the file that these runs wrote.

::

   SIGNOFF PASS pembroke_sgl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_compact_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_fast_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_lp_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Each respin's one open item is ``goals: cells_added 2 (at most 0)``, its ``tool:`` row in ``tb/pending``, tried again in these runs. The two spare TIEHI cells that the check counts are, in each respin, the two that gain their first connection: ``spare_44_7`` and ``spare_5_7`` in the base's and the grade's respins, ``spare_123_7`` and ``spare_14_7`` in the compact derivative's, ``spare_22_7`` and ``spare_4_7`` in the low-power derivative's, each at the same master, place and orientation in the build's and the respin's final DEFs. ``make power-split`` with ``--gated`` then passed on the low-power derivative's run (85.96 mW, 23.60 mW of it on the macro clock pins, each pin clocked only in the cycles of its access), and ``make power-split-bad`` failed on the base's free macro clocks, as it must.

Figures of the whole runs with ``--record``:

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
     - +62.3
     - +9.6
     - 127.27
     - 42,106
     - 56,109
     - 9038
     - 471,130
     - PASS
   * - ``pembroke_sgl_fast``
     - +26.8
     - +9.7
     - 139.62
     - 42,478
     - 56,023
     - 9064
     - 466,370
     - PASS
   * - ``pembroke_sgl_compact``
     - +23.4
     - +9.7
     - 127.52
     - 42,106
     - 57,080
     - 9125.4
     - 466,540
     - PASS
   * - ``pembroke_sgl_lp``
     - +57.5
     - +9.4
     - 85.96
     - 42,132
     - 55,959
     - 9042.5
     - 464,320
     - PASS
   * - ``pembroke_sgl_respin``
     - +62.3
     - +9.6
     - 127.27
     - 42,604
     - 56,109
     - 9038
     - 471,390
     - OPEN
   * - ``pembroke_sgl_fast_respin``
     - +26.4
     - +9.7
     - 139.63
     - 42,397
     - 56,023
     - 9064
     - 466,660
     - OPEN
   * - ``pembroke_sgl_compact_respin``
     - +24.8
     - +9.7
     - 127.52
     - 42,604
     - 57,080
     - 9125.4
     - 466,740
     - OPEN
   * - ``pembroke_sgl_lp_respin``
     - +57.2
     - +9.4
     - 85.96
     - 42,067
     - 55,959
     - 9042.5
     - 464,550
     - OPEN


Every level's draw caught 29 of 30 mutants and 20 of 20 control mutants; coverage was 99.73% of lines and 99.16% of branches on the four builds and 99.87% and 99.44% on the respins, whose patched RTL adds the late changes.

Not run here
------------

- The review draw (``--seed 7``) was not run on the release 1.8 RTL.
- ``make model`` (the Murphi models) and ``make eco-bench-mutants`` on the respins' patched RTL were not run for this release.
