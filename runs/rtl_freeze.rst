RTL freeze
==========

The RTL is frozen at commit 28d966c. The last changes before it came from the runs: the
metadata tail's wrap bit and the staging head hold from the first integrated bench runs, the
17-bit completion count from the testbench's questions, and the registered guard compare from the
respin margin check (96.1 ps before, 222 ps after on the command stop paths).

At the freeze all ten bench runs pass, coverage is 99.86% of lines and 99.14% of branches in the
whole run (the bar is 90%), mutants pass both draws with one survivor (a join choice in reseq that the interface note
leaves free), and the whole sign-off run passes rtl and equiv on a layout built from it
(signoff_final). Coverage runs in CI from this commit on. A later RTL change needs a reason from a
report, a review or a failing test.

The outline that the floorplan gives at 53% starting utilization and 1.6:1 is 198.72 um by
124.2 um, 24,681 um2 of die.
