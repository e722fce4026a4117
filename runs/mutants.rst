Mutants, review draw
====================

The sign-off command draws its mutants from a seed. A review draw with seed 7 (``signoff run signoff/pembroke_sgl.toml --only mutants --seed 7``) on the RTL of release 1.0 caught 27 of 30 mutants over all modules and 16 of 20 in control logic, and left seven survivors. We gave the testbench a check for each survivor that the ports or registers can show, and ran the same draw again.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - testbench
     - all modules
     - control logic
   * - mut_rel10_base
     - release 1.0
     - release 1.0
     - 27 of 30
     - 16 of 20
   * - mut_rel10_final
     - release 1.0
     - release 1.1
     - 28 of 30
     - 17 of 20
   * - mut_cur_final
     - release 1.1
     - release 1.1
     - 28 of 30
     - 17 of 20

The release 1.1 RTL drew the same mutants at new line numbers. In each group two more mutants were proved equivalent by the command itself.

Two survivors are now caught:

- Mutant 26 (``walker``, bit 17 of ``meta_left`` stuck at 0). test=lists sends 4,104 blocks with 32 bytes of metadata each (131,328 bytes) behind a data list that ends after block 9. The mutant hangs, and the bench's watchdog ends the run.
- Mutant 97 (``pi_engine``, the next value of ``tail_reached`` inverted out of reset). test=errors stops a command while its own metadata read is 2,000 cycles out, and then fails that read. The commands behind it bring 1,344 bytes of metadata, so the ring comes round to the failed read's words. The mutant leaves a stale error mark there, and a later command stops with status 0x04.

Five survivors stay. For four of them no stimulus at the ports or registers tells them from the design. Mutant 91 is a gap in the testbench, found by a directed simulation of the reset bound at both grades' clock periods, outside the sign-off draw. The reasons are worked out from the RTL and were not proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the testbench does not show it
   * - 3
     - ``read_issue``: bit 2 of ``tag_free_id`` stuck at 0 in its compare with NUM_TAGS
     - The compare changes only for IDs 30 and 31, the metadata tags, which then pass as data
       tags. The free-list write that follows them indexes bits 30 and 31 of a 30-bit vector. Those
       bits do not exist, so the free list stays as it is.
   * - 18
     - ``staging``: read clock of the even macro of lane 3 inverted
     - The macro then reads half a cycle early. The engine takes a different word only when the
       even macro is read in two cycles in a row and the word changes in between. Lines drain in
       ring order, so two reads of even lines in a row read the same line (the tail of one read and
       the head of the next). The staging hold keeps every write to a line out of the cycle in which
       that line is read, so both reads return the same word.
   * - 91
     - ``regs``: the core reset flag falls at the end of its 16-cycle hold without waiting for the
       bridge's acknowledge
     - Not a harmless survivor, but a gap in the testbench. The flag stays up for at least 16 core
       cycles after the core leaves reset, longer than a pclk cycle, so the bridge sees the reset
       whenever its own reset has ended first, and ends a pending access with PSLVERR. With the
       1.1 GHz ``core_clk`` the core takes its first request at least 19 core cycles (17.3 ns)
       after the flag rises, after the bridge has dropped any request from before the reset (three
       pclk and two core cycles, 16.8 ns). Only the end of the refusals moves, to at most 18
       ``core_clk`` and three ``pclk`` cycles after ``core_rst_n`` rises (31.4 ns), within the
       bound that the interface note gives in section Resets and the register access handshake.
       Two cases show the mutant. With the 1.2 GHz ``core_clk`` the 19 core cycles are 15.8 ns,
       and the core can take a write that the bridge has already ended with PSLVERR; test=core_reset
       at 833 ps fails on a copy of the RTL with this change made by hand, outside the sign-off
       draw. When ``presetn`` rises after ``core_rst_n``, the flag can fall before the bridge leaves
       its own reset, and no access is refused. The bench releases ``presetn`` first in every reset
       of both domains, and is locked, so the gap is listed in ``tb/pending``.
   * - 93
     - ``regs``: bit 3 of the flag hold count stuck at 1, which cuts the hold to 8 cycles
     - The flag still waits for the acknowledge, except when a reset comes while the acknowledge
       of the previous exchange is still up. The flag then stays up for 8 core cycles after the
       reset, which is longer than a pclk cycle, so the bridge sees it. While that acknowledge is
       up the bridge starts no access, so no request is pending. After a reset long enough for the
       acknowledge to arrive before the core leaves reset, accesses stop being refused 8 core cycles
       earlier, at most 10 ``core_clk`` cycles and three ``pclk`` cycles after ``core_rst_n`` rises
       (24.1 ns with the 1.1 GHz ``core_clk``, 23.3 ns with the 1.2 GHz ``core_clk``). After a
       shorter reset the acknowledge sets the time, as in the design. Either way the time stays
       within the bound that the interface note gives in section Resets and the register access
       handshake, 35.9 ns and 35.8 ns.
   * - 103
     - ``walker``: ``data_update`` also true in the cycle after a stop request
     - A stop request has length 0, so every count and address that the update moves stays as it
       is. The one exception is the wrap of ``data_bound`` from 0 to 256. ``data_bound`` lies
       between 1 and 256 once a data descriptor has been taken, and every stop comes after a take.

Release 1.6
-----------

Release 1.6 changes the testbench only: every reset runs in both release orders, a failed read's
beats are sent between other tags' beats with every tag in flight, the random runs draw PI
mismatches of every kind and format, and the reset bounds are those of the interface note
(section Resets and the register access handshake). The same review draw (seed 7) ran on the
release 1.5 RTL, before and after the change, on the base at 909 ps and on the 1.2 GHz grade at
833 ps (``signoff run signoff/pembroke_sgl.toml --only mutants --seed 7`` and the same for
``pembroke_sgl_fast``).

.. list-table::
   :header-rows: 1

   * - run
     - build
     - testbench
     - all modules
     - control logic
     - survivors
   * - base, before
     - base, 909 ps
     - release 1.5
     - 28 of 30
     - 17 of 20
     - 3, 18, 91, 93, 103
   * - grade, before
     - 1.2 GHz grade, 833 ps
     - release 1.5
     - 28 of 30
     - 18 of 20
     - 3, 18, 93, 103
   * - base, after
     - base, 909 ps
     - release 1.6
     - 28 of 30
     - 18 of 20
     - 3, 18, 93, 103
   * - grade, after
     - 1.2 GHz grade, 833 ps
     - release 1.6
     - 28 of 30
     - 18 of 20
     - 3, 18, 93, 103

In every run the command itself proved mutants 9 and 20 equivalent. After the change, mutant 91 is
caught at both periods by test=workload, the first run of the list: the start of every run now
releases the two domains in a drawn order, and a write in the first ``pclk`` cycle after the later
release must be refused.

What each of the earlier survivors got:

.. list-table::
   :header-rows: 1

   * - mutant
     - got
     - how
   * - 91 (``regs``, the flag falls without the acknowledge)
     - a test
     - Each reset test runs in both release orders with a gap of at least one ``pclk`` cycle
       either way, and checks the note's bounds on CORE_IN_RESET and CORE_RESET_SEEN. The
       seed-7 draw catches it at both periods, and ``make bench-mutants`` builds the bench on the
       sed case ``tests/cases/regs_flag_no_ack.sed`` and needs a failing run at 909 and 833 ps
       (caught by test=workload, errors, core_reset and apb_reset at both).
   * - 97 of the grade respin's sign-off draw (``read_return``, tag 16's compare of the failed bit
       stuck at 1)
     - a test, and the unit test
     - A planned read failure lets the block fill its tags first, then every read in flight sends
       a beat before any other read's last beat, and each random run fails unless all 30 data IDs
       have sent such a beat once. The sed case ``tests/cases/read_return_tag16_shared.sed`` makes
       the same change as the draw (the same digest), and random seeds 1 and 2 catch it at 909 and
       833 ps, on the base RTL and on each respin's patched RTL (``make bench-mutants``,
       ``eco-bench-mutants``). Each build's and each respin's sign-off draw catches mutant 97 with
       test=random, seed=1. The read_return unit test now sweeps all 30 data tags beside a failing
       partner and fails on this copy too; it runs in CI and ``make signoff``.
   * - 3 (``read_issue``, bit 2 of ``tag_free_id`` stuck at 0 in the compare with NUM_TAGS)
     - a proof
     - ``make mutant-proofs``: the unit and its mutant side by side from one reset with the same
       inputs, proved to give the same outputs by k-induction, with no assumption. The proof fails
       (``make mutant-proofs-bad``) on a nearby change that shows, with the metadata tag check
       failing in the base case.
   * - 103 (``walker``, ``data_update`` also in the cycle after a stop request)
     - a proof
     - As mutant 3, on ``walker``; the bad copy fails on the count check in the base case.
   * - 18 (``staging``, read clock of lane 3's even macro inverted)
     - a listed reason
     - The reason above stands, not proved. A k-induction proof on ``staging`` alone fails, since
       its inputs, left free, can read and write lines in an order that the block's other units
       never give it; with an assumption on that order the proof was undecided after 900 s.
       Neither proof is kept as a target. The reason rests on the drain order of ``reseq``.
       ``make mutant-proofs`` checks that the sed case still changes the RTL.
   * - 93 (``regs``, the flag hold cut to 8 cycles)
     - a listed reason
     - The reason above stands, not proved. Only the end of the refusals moves earlier, within the
       note's bound, which the bench checks. A sweep of 7,680 reset scenarios on the sed case, run
       by hand and not kept as a test, showed no other difference at the ports. ``make
       mutant-proofs`` checks that the sed case still changes the RTL.

The sign-off draws of all eight levels, with the release 1.6 testbench at each level's period,
caught 30 of 30 mutants and 20 of 20 control mutants each (``signoff run ... --only mutants`` per
level, run before the release run; the release run's figures are in runs/ release 1.6 record).

Release 1.7
-----------

The RTL of release 1.7 (the metadata head-of-line path and the pace of metadata reads) moves the sign-off's draw. On the first bench for it (commit e7627b9), CI's draw on the base caught 30 of 30 mutants and 18 of 20 control mutants, and left two alive:

- control mutant 91 (``reseq``, ``complete`` inverted in ``join_next``): a record takes the next record's bytes into its last line before its own last beat has come. The data still arrives right, but the streams of data descriptors off 32-byte boundaries leave at 146 cycles a block, and that bench no longer held those streams in the sign-off's workload run.
- control mutant 107 (``pi_engine``, ``fetch_last_slot`` stuck at 1): every block's fetch reads the ring twice, which costs a metadata read of 8 or 16 bytes a block one cycle of head of line, 10 instead of 9, within the 10 that the bench held.

Commit b0da75e holds those streams to 131 cycles a block in the workload run and metadata reads of 8 or 16 bytes a block to the 9 cycles of the interface note. On copies of the RTL with each change made by hand, the workload run then fails at 146.00 cycles a block and the latency run on 16 measures. The review draw (seed 7) was not run on the release 1.7 RTL.

The release run's draws, with the bench of b0da75e at each level's period, caught 30 of 30 mutants and 20 of 20 control mutants on all eight levels (runs/ release 1.7 record).

Release 1.8
-----------

The RTL of release 1.8 (reseq's carried lines and request queue, read_return's ``beat_busy``, the walker's cap on metadata reads) moves the sign-off's draw again. On the release RTL, the draw of every level caught 29 of 30 mutants and 20 of 20 control mutants (the function checks on a clone of commit 1d55354, and the release run). The survivor is mutant 29 (``reseq``, ``complete & !head_fixed.cmd_last`` held at 1 in ``carry_next``):

- ``carry_next`` is read only inside the branch where ``complete`` is already true, so that term changes nothing.
- A command's last record never ends inside a staging line. A command's data starts on a line and is a whole number of 512-byte or 4,096-byte blocks, and a command cut short ends in a stop record of no bytes. So ``head_fixed.cmd_last`` is never true where the carry could act.
- A copy of the RTL that prints every cycle in which a command's last record ends inside a line printed nothing in the ten sign-off runs of the time and in two more random seeds.

The reason is worked out from the RTL, not proved. The review draw (seed 7) was not run on the release 1.8 RTL.

Release 1.9
-----------

The RTL of release 1.9 (reseq's rule for holding a read's last bytes of a line, read_return's ``soon_valid`` and ``soon_rec`` in place of ``beat_busy``) moves the sign-off's draw again. On the release RTL, the draw of every level caught 30 of 30 mutants and 20 of 20 control mutants (the function checks of the base on the RTL and testbench of commit bb8bc7c, and the release run), so no survivor needs a reason. The review draw (seed 7) was not run on the release 1.9 RTL.

Release 1.10
------------

The RTL of release 1.10 (reseq's drain position and queued lines with their wrap bits) moves the sign-off's draw again. On the release RTL, the draw of every level caught 30 of 30 mutants and 20 of 20 control mutants (a whole run of the base on the RTL and testbench of commit 0151260, and the release run), so no survivor needs a reason.

The review draw (``signoff run signoff/pembroke_sgl.toml --only mutants --seed 7``) ran on the release 1.10 RTL and testbench (commit 0151260). It caught 29 of 30 mutants, with 3 more proved equivalent, and 16 of 20 control mutants, both above the limits of 85% and 70%. Survivors 18 and 93 are those of release 1.6, with the reasons above. Three survivors are new to the review draw, which last ran on the RTL of release 1.5:

- Mutant 105 (``walker``, ``!rd_stop`` held at 1 in ``data_update``). A stop record has ``rd_len`` 0, so every count and address that ``data_update`` moves changes by 0, and ``data_bound`` is never 0, so its reload does not fire. The mutant looks equivalent on every input. The reason is worked out from the RTL and not proved.
- Mutant 104 (``reseq``, ``update_valid`` inverted in ``last_update_valid``) and mutant 109 (``reseq``, ``soon_rec[0] == head_index`` inverted in ``head_soon``). Both change only when a read's last bytes of a line are carried or when carried bytes leave, so every byte still leaves in order and whole, and only the split of a line into beats and its time at the media port change. The latency run did not see either within its measured reads. No run has a head-of-line case whose outcome depends on these two terms, and both are listed in the README as gaps of the testbench.
