Release 1.6: the testbench's open gaps closed on every build
============================================================

Release 1.6 changes the testbench and the checks around it, and nothing of the design: the RTL, the constraints, the layout scripts, the limits and the released builds stay those of release 1.5. What the bench now does is in runs/ mutants record (section Release 1.6), and the interface note gives the reset bounds that it checks (section Resets and the register access handshake).

What changed
------------

- Every reset test runs in both release orders, ``presetn`` before ``core_rst_n`` and after it, with a gap drawn across at least one ``pclk`` cycle either way, and the start of every run draws its order too. Each domain's reset still runs alone and in mid-traffic, each followed by an access in the first cycle after it on the command, descriptor and APB ports.
- The bench checks the note's bounds on CORE_IN_RESET and CORE_RESET_SEEN at the run's period (the 20 ns allowance is gone), and its summary counts resets after time 0 only, so both simulators count the same.
- The random runs draw SLVERR and DECERR on a beat of a data or metadata read while other tags' beats interleave with it. A planned failure lets the block fill its tags first, then every read in flight sends a beat before any other last beat, and a run fails unless all 30 data IDs witnessed a failure (rounds after the twelfth fail a data read until they have, up to 20 rounds). The random runs also draw guard, application tag and reference tag mismatches in both PI formats, and fail on a kind that they did not draw and see.
- ``make unit-tests`` (the read_return unit test, the bench on three hand-made mutants at 909 and 833 ps, the proofs of mutants 3 and 103, each with its bad copy) runs in CI and in ``make signoff``.
- ``eco/tb.patch`` is rebased onto the new bench, and ``make released-check`` covers the final DEFs of all eight levels.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of commit fc6f7a7, the release commit, with an empty home folder, alone on the machine, from 12:56 to 16:15 UTC, 199 minutes, without a stop. It built the four builds and their four respins to GDS with the own scripts, the drop estimates, every respin check and the views of all eight, and ``make released-check`` found all eleven listed files, the synthesized netlists of the base, the grade and the low-power derivative and the final DEFs of the eight levels, equal to those of the release 1.5 run. The unit tests then passed (the proofs of mutants 3 and 103 in 201 s and 62 s, both bad copies failing on the assertion that they must). The eight whole runs went three at a time at five threads each, from about 13:19: the three builds that started first took 52 to 56 minutes, the low-power derivative 58, the base's and the grade's respins 63, and the compact and low-power respins 56. The low-power power split with ``--gated`` and ``make power-split-bad`` followed and passed.

::

   SIGNOFF PASS pembroke_sgl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pembroke_sgl_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_fast_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_compact_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pembroke_sgl_lp_respin (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Each respin's one open item is ``goals: cells_added 2 (at most 0)``, its ``tool:`` row in ``tb/pending``.

Every figure that the whole runs record in ``runs/signoff.csv`` is that of release 1.5 (runs/ release 1.5 record), since the netlists and layouts are the same files, except the power at the workload, which rests on the bench's workload run. That run's stimulus digest is that of release 1.5, but the start of every run (its reset order and the refused first write) changed, and the cause of the move was not traced: 125.93 mW for the base (125.99 in release 1.5), 138.11 for the grade (138.18), 125.92 for the compact derivative (125.97) and 82.56 for the low-power derivative (82.70), the respins within 0.002 mW of their builds. The macros' share is 101.9, 111.3, 101.9 and 58.5 mW. Power rests on the macros' typical-only views and is an estimate.

The bench in the whole runs
---------------------------

Each level's bench, coverage and mutant checks, from the whole runs' reports. Run lengths are ``core_clk`` cycles as the sign-off command counts them; the simulation time is Verilator's own wall time for all runs of the level, which shared the machine with two other whole runs.

.. list-table::
   :header-rows: 1

   * - level
     - period
     - bench runs, ``core_clk`` cycles in all
     - simulation wall time (Verilator)
     - lines, branches covered
     - mutants caught, all and control
     - cycles a block, head of line
   * - ``pembroke_sgl``
     - 909 ps
     - 10, 446,320
     - 21.6 s
     - 99.86%, 99.14%
     - 30 of 30, 20 of 20
     - 130, 10
   * - ``pembroke_sgl_fast``
     - 833 ps
     - 10, 452,819
     - 22.5 s
     - 99.86%, 99.14%
     - 30 of 30, 20 of 20
     - 130, 10
   * - ``pembroke_sgl_compact``
     - 909 ps
     - 10, 446,320
     - 20.0 s
     - 99.86%, 99.14%
     - 30 of 30, 20 of 20
     - 130, 10
   * - ``pembroke_sgl_lp``
     - 909 ps
     - 10, 446,320
     - 22.3 s
     - 99.86%, 99.14%
     - 30 of 30, 20 of 20
     - 130, 10
   * - ``pembroke_sgl_respin``
     - 909 ps
     - 12, 622,414
     - 34.6 s
     - 99.86%, 99.28%
     - 30 of 30, 20 of 20
     - 130, 10
   * - ``pembroke_sgl_fast_respin``
     - 833 ps
     - 12, 620,219
     - 29.8 s
     - 99.86%, 99.28%
     - 30 of 30, 20 of 20
     - 130, 10
   * - ``pembroke_sgl_compact_respin``
     - 909 ps
     - 12, 622,414
     - 26.8 s
     - 99.86%, 99.28%
     - 30 of 30, 20 of 20
     - 130, 10
   * - ``pembroke_sgl_lp_respin``
     - 909 ps
     - 12, 622,414
     - 29.5 s
     - 99.86%, 99.28%
     - 30 of 30, 20 of 20
     - 130, 10

The base's runs, in ``core_clk`` cycles: workload 12,618, latency 6,075, formats 29,294, errors 43,207, lists 55,302, backpressure 74,399, core_reset 29,246, apb_reset 39,348, random seed 1 68,317 and seed 2 88,514. The respins add guard_continue (114,582 on the base's respin, 118,379 on the grade's) and meta_short (38,740 and 41,693). In every draw the proved-equivalent count was 0.

Every level's draw caught control mutant 97 (read_return's tag-16 compare of the failed bit stuck at 1) with test=random, seed=1, where release 1.5 left it alive on the grade's respin.

What the longer runs cost
-------------------------

The base's ten bench runs, built in Verilator on the base RTL at 909 ps (``make bench-both``), simulate 406 us in all with this release's bench and 316 us with the bench of release 1.5 (a worktree of 96e7a7d, the same command), both run after the release run, with the machine otherwise idle:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.5 bench
     - release 1.6 bench
   * - random, seeds 1 and 2
     - 35 and 46 us
     - 62 and 80 us
   * - core_reset, apb_reset
     - 13 and 23 us
     - 27 and 36 us
   * - workload, latency, formats, errors, lists, backpressure
     - 11, 5, 27, 39, 49, 68 us
     - 11, 6, 27, 39, 50, 68 us

The random runs grow with the rounds that wait for the block to fill its tags and with the extra rounds (seed 2 needed them on the base's, the compact and the low-power respins, where 29 data IDs had witnessed a failure after 12 rounds), the reset runs with the second release order. The digests of workload, latency, formats, errors, lists and backpressure are those of release 1.5, and the workload's 130 cycles a block and the head of line's 10 cycles did not move.

CI (``.ci/run`` on a clean clone with an empty home folder) took 8.8 minutes on fc6f7a7, against 5.8 minutes for release 1.5: the unit tests (the bench on three hand-made mutants at two periods, the two k-induction proofs of about 3.5 and 1 minutes and their bad copies) run beside the function and layout checks. In the release run each whole run took 52 to 63 minutes, against 32 to 43 minutes in the release run of release 1.5. The longer bench runs are repeated by the coverage run and by each mutant until it is caught, but how the whole run's time divides among its checks was not measured, since the checks run side by side and their reported times overlap.

Not run here
------------

``make model`` (the protocol models do not change), the review draw of mutants (run before the release run on the same bench, runs/ mutants record) and ``make eco-bench-mutants`` for the respins (run before the release run on the same commit's bench: on the base's, the grade's and the low-power derivative's patched RTL, all three hand-made mutants failed at least one run at each respin's period, mutant 97's copy by random seeds 1 and 2).
