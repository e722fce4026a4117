Setup repair at placement
=========================

The first placements ran global placement (timing-driven), spares, chain stitching,
``repair_design`` and legalization, and timed the result at SS in functional mode with scan
flops, clock gates, the 5% derates and 27 ps of setup uncertainty, on ideal clocks. With the RTL
of that landing, seven endpoints missed:

::

   u_reseq.next_held[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  858.6  908.1  -49.6 (VIOLATED)
   u_reseq.next_held[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  859.2  903.8  -44.5 (VIOLATED)
   u_reseq.next_held[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  859.2  876.0  -16.8 (VIOLATED)

All seven start at ``u_reseq.third_index`` and run through 15 cells. The index is decoded into
a select of the 64-entry record table, and four nets on the way drive 10 to 44 pins
(``_069584_`` 107.6 ps at fanout 14, ``rebuffer3477`` 90.0 ps at fanout 44, ``_071250_`` 88.9 ps
at fanout 13). The logic depth is reasonable for the period; the time is lost in cells that
are too small for their loads. ``repair_design`` only mends slew and capacitance, so nothing
had sized them for timing.

We added one ``repair_timing -setup`` after ``repair_design``. It took the same run from -49.6 ps
to +2.5 ps, mostly by splitting the high-fanout nets of the select. The placed database was
otherwise unchanged, and the run took 15 s longer. The repair also padded 53 hold endpoints at
the inputs of a descriptor queue macro (102 buffers), which the macros need at every corner
anyway.

.. list-table::
   :header-rows: 1

   * - figure
     - without setup repair
     - with setup repair
   * - WNS (ps)
     - -49.6
     - +2.5
   * - TNS (ps)
     - -148.0
     - 0
   * - failing endpoints
     - 7
     - 0
   * - cells (taps excluded)
     - 47,329
     - 47,574
   * - SLVT share
     - 11.8%
     - 12.3%
   * - hold WNS at FF, ideal clocks (ps)
     - -14.1
     - -14.1

Later landings of the RTL moved the worst path, first to the CRC-64 update and then to the
walker's metadata length (see the table of runs), and the flow has kept setup repair at
placement since. The picture shows the placement of the last run in the table, with the power
grid left out.

.. image:: placed.png

Not checked at this stage: timing with a clock tree, hold after the tree, routing and DRC.
Figures behind the macros rest on their typical-only views with a 10% derate, so paths to and
from the macros are estimates.
