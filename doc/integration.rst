Pembroke-SGL integration notes
==============================

``pembroke_sgl`` is delivered as one hard block with a planned core of 198 x 124 um. The final outline is fixed at RTL freeze and is the one in the LEF. The AXI read manager, command and descriptor ports are on the west edge, the media output and completion ports on the east edge facing the flash channel, and APB, clocks, resets and scan on the south edge. Port behaviour is specified in the interface note, and the architecture in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - functional
     - shift
     - notes
   * - ``core_clk``
     - 1.1 GHz
     - 100 MHz
     - enters at the southwest corner, where the controller's clock spine ends
   * - ``pclk``
     - 200 MHz
     - 100 MHz
     - asynchronous to ``core_clk``, any phase
   * - ``core_rst_n``
     - asynchronous, active low
     -
     - any pulse width
   * - ``presetn``
     - asynchronous, active low
     -
     - any pulse width

Both clocks arrive as their own pins and no port is on a divided clock. Every path between ``pclk`` and ``core_clk`` is inside the block and goes through its synchronizers, and the chip needs no timing relation between the two.

The block's target for ``core_clk`` insertion delay is 350 ps or less at every corner, to match the flash channel that receives the media output. The clock tree run measures it. The chip balances ``core_clk`` to the block's pin and to the channel's pin alike, and the media path then sees only the skew of the two trees.

Each reset is synchronized inside the block and releases on the second edge of its clock. While a reset is asserted, every valid and ready output of its domain is low. ``core_rst_n`` must be the same reset that the block's neighbours on the AXI, command, descriptor, completion and media interfaces use, because the block assumes that no transfer on those interfaces survives a core reset on either side. ``presetn`` resets only the APB side, and core traffic goes on through it.

Port timing
-----------

Budgets are the outside's share of the cycle, counted from the mean clock arrival at the block's port registers. The block keeps the rest less the setup uncertainty of 27 ps. The hold uncertainty is 8 ps, and the minimum input and output delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - inside
   * - ``axi_*``
     - ``core_clk``
     - 455 ps
     - 427 ps
   * - ``cmd_*``, ``desc_*``, ``cpl_*``
     - ``core_clk``
     - 365 ps
     - 517 ps
   * - ``media_*``
     - ``core_clk``
     - 320 ps
     - 562 ps
   * - ``apb_*``
     - ``pclk``
     - 2.0 ns
     - 2.973 ns

The AXI budget is the largest because the fabric is far, and the media budget the smallest because the channel abuts the east edge. Every port is timed with a BUFx4 driver of the kit's LVT library and a 4 fF load, and the AXI ports with an 8 fF load.

Descriptor order
----------------

The command logic that feeds the descriptor port must merge each command's data and metadata lists in the order of the interface note, section Descriptors. It sends the command's descriptors after its context, ordered by the block in which each descriptor starts, with a metadata descriptor ahead of a data descriptor that starts in the same block. Descriptors beyond the command's length go last.

The block relies on this order to keep its two 128-entry queues draining. A sender that streams one list whole before the other (for example 256 data descriptors before the first metadata descriptor) fills one queue with descriptors that cannot be used yet, and ``desc_ready`` stays low for good. Commands that have no metadata list send data descriptors only (the interface note gives the cases).

Firmware after a core reset
---------------------------

A core reset clears the LBA formats, CTRL, STATUS and the error log, and the block refuses commands until firmware enables it again. The registers are in the interface note, section Registers. Firmware runs this sequence:

1. Wait until BRIDGE_STATUS.CORE_IN_RESET reads 0. Until then, accesses to core registers end at once with PSLVERR and read data of zero.
2. Write 1 to BRIDGE_STATUS.CORE_RESET_SEEN to clear it.
3. Write LBAF0 to LBAF3.
4. Write CTRL with ENABLE set. ``cmd_ready`` can rise from then on.
5. Read BRIDGE_STATUS again. If CORE_RESET_SEEN is 1, the core was reset during the reload, and the sequence starts again.

A pclk reset clears CORE_RESET_SEEN as well. After a pclk reset, firmware therefore reads CTRL, and ENABLE at 0 means that the core needs the sequence above. An error log pop that a pclk reset cuts short is done at most once. Firmware reads ERRLOG_HEAD0 again before it pops again, and compares the command identifier.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - edge
     - use
   * - ``scan_en``
     - 1
     - south, west of APB
     - 1 in shift mode, 0 in functional mode
   * - ``scan_in``
     - 17
     - south, west of APB
     - chains 0 to 15 on ``core_clk``, chain 16 on ``pclk``
   * - ``scan_out``
     - 17
     - south, west of APB
     - chain outputs

In shift mode the tester drives both clocks at 100 MHz with ``scan_en`` at 1. The chain lengths and the inversions along each chain are in the chain list written with the layout. In functional mode ``scan_en`` must be tied or driven to 0.

Power
-----

The block's VDD and VSS pins are its M9 straps. It routes signals on M1 to M7 and uses M8 and M9 for its power grid. The macro powers used for the drop analysis are 3 mW for each of the eight 128x64 register files, 1.5 mW for each of the two 64x64 register files and 4 mW for each of the two 64x256 memories, 35 mW together. The logic's power is measured from the activity of the testbench's sustained workload run.

In a hierarchy the drops of the levels add, so the IR-drop limit is shared out between them. The block holds its static drop to 3% of the supply on each rail, counted from its M9 pins. The chip grid's drop from its supplies to those pins adds to it, and the chip must hold its own share to its limit less the block's 3%.

Hand-off views
--------------

Make builds every view from a clean checkout, for the base and for the respin. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block with the kit's cell layouts merged in (the kit ships no layout for the memory macros)
   * - LEF
     - outline, pins, routing obstructions on M1 to M7, power pins on M9
   * - Liberty
     - timing of the block at the slow and fast corners, written from the constraints without the port driving cells, so that the chip's drivers are not counted twice
   * - netlist
     - the final Verilog netlist, scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout, one file for each corner
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

The respin keeps the base's outline and pins. Its views are rebuilt the same way.
