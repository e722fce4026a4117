Flow checks on bad inputs
=========================

Each layout stage ends with its own checks, and the flow fails when the constraints leave an
endpoint untimed, when a constraint names nothing, when a macro is out of place or overlaps
another, or when a supply pin is left unconnected. ``scripts/check_floorplan.py`` holds the
floorplan and the placed design to the floorplan and scan targets. We ran each check once on
an input that was wrong on purpose, to see it fail.

Stage checks
------------

The stage checks were run on the floorplan and grid databases of the real design, each with one
fault put in by a scratch script in the build folder.

.. list-table::
   :header-rows: 1

   * - fault put in
     - what the flow printed
     - exit
   * - ``media_ready`` misspelt in a copy of the functional SDC
     - ``constraints: get_ports media_redy matches nothing``
     - 1
   * - output delays of the media port removed from a copy of the SDC
     - ``checks: the constraints leave paths untimed``, with ``media_data[*]``, ``media_end``,
       ``media_last`` and ``media_valid`` listed
     - 1
   * - one descriptor queue macro moved onto the other
     - ``checks: macros u_desc_queue.g_list\[1\].u_sram.u_macro and
       u_desc_queue.g_list\[0\].u_sram.u_macro overlap``
     - 1
   * - the VDD pin of one cell disconnected
     - ``checks: supply pin _045749_/VDD is not connected``
     - 1

A name that matches nothing only gives a warning in OpenSTA, so the flow checks every name and
pattern of the queries in the SDC while it is read, and stops at the first that matches
nothing.

Floorplan check
---------------

``tests/cases/check_floorplan_bad.def`` is a small hand-written design with a square die, two
macros of one pair both in R0 with a 10 um gap, ``cmd_valid`` on the east edge, a scan input on
M8, ``core_clk`` away from the corner, no power grid, only SLVT cells, no spares and a chain
that ends nowhere. The check was run with both design arguments on that file:

::

   FAIL utilization: 4.9% of the core at the floorplan, target 53%
   FAIL outline: 100.00 x 100.00 um, 1.000:1
   FAIL macro u_meta_staging.u_even.u_macro: 10.00 um from u_meta_staging.u_odd.u_macro (N, N)
   FAIL pin cmd_valid: east edge on M4, wanted west on M4
   FAIL keep-outs: 1 cells within 2 um of a macro
   FAIL spare share: 0 spares, 0.00% of instances
   check_floorplan: 16 failed

It ended with exit code 1. The same check passes on the placed design (see the placement
record).

What the bad input does not reach: the spare-square rule passed there, since the case has too
little logic to make a square count, and the signal-layer rule passed, since it reads the
flow's settings rather than the design.
