Respin trial and ECO
====================

This record is release 1.0's respin. Release 1.1 redid the respin on a new base, and its trial is in runs/ release 1.1 record.

The respin is the ECO stage ``make respin`` (``flow/respin.tcl``) on the base's final database.
It reconnects spare cells and routes again only the nets whose pins change; no instance is
added, removed, moved or resized, and the clock tree is not touched. The run below (respin-1)
is the routed trial of both late changes on the base of commit 198c32f, which the design
review asked for before the base is frozen (row R2-5).

Run respin-1
------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - respin
   * - spare cells taken, guard-continue
     - 0
     - 15 (limit 30)
   * - spare cells taken, META_SHORT
     - 0
     - 2 (limit 30)
   * - cells whose connections change
     -
     - 70, 17 of them spares
   * - nets routed again
     -
     - 56
   * - router markers, antenna faults
     - 0, 0
     - 0, 0
   * - setup, SS (flow timing)
     - +20.9 ps
     - +20.8 ps
   * - hold, FF (flow timing)
     - +8.9 ps
     - +8.9 ps
   * - worst setup through a changed net, SS
     -
     - +52.0 ps (``respin_guard_stop_select_n``)
   * - worst hold through a changed net, FF
     -
     - +61.7 ps (``respin_status_next``)

The spares lie 2 to 13 um from the cells that they serve. ``make respin-gates`` counts the
gates of each change from the DEF files of both revisions, and ``make respin-xor`` compares
the front-end layers (the kit's layer map ahead of M1, and the threshold-voltage layers) of
both GDS files: all 15 layers are equal. ``make respin-equiv`` proves the synthesized patched
RTL equal to the patched RTL, and the respin's netlist equal to that synthesis (both exit code
0). The proof pairs registers by name, so it reads a copy of the respin's netlist in which the
reused ``check_stop`` flop carries the patched RTL's name ``poisoned``; without that copy the
checker found no relation between the registers and gave no answer. ``make respin-checks-bad``
shows both own checks fail on a bad input: a change given a 31st gate, and a GDS with one cell
moved by a site (16 differing shapes on eight layers).

The first trial had one NAND2 for the stop select of both the result and its load enable. That
NAND2 drove ten result pins and the enable with a 185 ps slew, and the enable path kept 18.2 ps
of setup:

::

   11   13.4  184.6   99.3  811.8 ^ spare_16_1/Y (NAND2x1_ASAP7_75t_L)
    2    2.0   53.4   30.3  842.1 v spare_55_1/Y (NAND2x1_ASAP7_75t_L)
   ...
                             18.2   slack (MET)

A NAND2 of its own for the enable (G14) gives 55.2 ps.

Trials of the failing block's guard
-----------------------------------

The review of the respin's plan (row R3-1) found that a block whose only fault is a tag keeps a
valid guard. Two ways of giving that block a failing guard were made on the same base, proved
with the patched RTL changed to match, and timed:

.. list-table::
   :header-rows: 1

   * - way
     - worst setup, SS
     - path
   * - invert bit 0 from the block's own compare
     - -146.4 ps
     - CRC-64 state to the compare (870 ps), three spares, then the whole insert path into ``media_beat``
   * - select the computed guard in a block whose tags fail
     - -179.4 ps
     - the reference tag compare (1,002 ps), four spares, then the ``guard_mask`` select

Neither closes, and the base has no registered select term that a spare could drive in their
place. The respin keeps the plan's behaviour, and the deviation stands in the specification
(Respin behaviour) for the customer to accept.

Not run here: the sign-off run of the respin, which has a record of its own once run.
