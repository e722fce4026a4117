Equivalence of the placed netlist
=================================

The synthesized netlist was proved equal to the RTL from the first synthesis on (exit 0 in
20 to 30 s, registers free, ``scan_en`` held at 0, macros compared at their pins). The placed
netlist differs from it by the scan flop swap, the stitched chains, the spare cells and the
buffers and sizes of placement repair, all made by the flow's own scripts, so it needs a proof
of its own.

The first placed netlist, proved directly against the RTL's reference with the synthesis stages
as hints, passed in 36 s. A later one, from the same scripts and a later RTL, did not:

::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
   name the reset, which may be core_rst_n=0, presetn=0

Naming both resets (held 4 cycles) gave the same verdict after 26 minutes, when the search used
up its share of the budget. The hints describe the path from the RTL to the synthesized netlist,
not the changes that placement repair made after it, so the search has little to hold on to.

We split the proof in two. The placed netlist against the synthesized netlist, both with the
scan outputs taken off, passed in 28 s on the same database that had been undecided:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
   registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The synthesized netlist of that run had already passed against the RTL, so the two proofs
together carry the placed netlist back to the RTL. ``make equiv-synth`` and
``make equiv-placed`` run the two steps.

.. list-table::
   :header-rows: 1

   * - proof
     - verdict
     - time
   * - placed netlist against the RTL
     - undecided (exit 2)
     - 4 min
   * - the same, resets named
     - undecided (exit 2)
     - 26 min
   * - synthesized netlist against the RTL
     - equal (exit 0)
     - 25 s
   * - placed netlist against the synthesized netlist
     - equal (exit 0)
     - 28 s

Not checked by these proofs: scan shift (``scan_en`` is held at 0, so the chains are not
compared), glitches and clock-domain crossings (``control_rule: off``), and the macros' insides.
The chains are checked for order, clocks and ends by the floorplan check, not by simulation.
