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
     - 1.1 GHz, or 1.2 GHz in the 1.2 GHz grade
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

A pclk reset clears CORE_RESET_SEEN as well. After a pclk reset, firmware therefore reads CTRL, and ENABLE at 0 means that the core needs the sequence above. An error log pop that a pclk reset cuts short is done at most once. Firmware reads ERRLOG_HEAD0 and ERRLOG_HEAD1 again before it pops again and compares them with the entry it read. When the next entry equals it in identifier, status and block, firmware cannot tell whether the cut pop was done.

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

``make views`` writes the views of one revision from its final database and GDS. The make variable ``VIEWS_FROM`` names the folder that holds them (the flow's final folder by default), and ``VIEWS_DIR`` the folder that gets the views (``build/views/base`` by default), so the base and the respin are written by the same rule. The database and GDS are copied first, and every view is written from the copies. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pembroke_sgl.gds``
     - the final GDS, with the kit's cell layouts merged in (the kit ships no layout for the memory macros)
   * - ``pembroke_sgl.lef``
     - the outline, the 1,139 signal pins on their edges (M4 on the west and east edges, M5 on the south edge), VDD and VSS on the M9 straps, and obstructions over the whole outline on M1 to M9
   * - ``pembroke_sgl_ss.lib``, ``pembroke_sgl_tt.lib``, ``pembroke_sgl_ff.lib``
     - timing models of the ``func`` mode at the slow, typical and fast corners
   * - ``pembroke_sgl.v``
     - the final netlist without fillers and taps, scan chains stitched
   * - ``pembroke_sgl_ss.spef``, ``pembroke_sgl_tt.spef``, ``pembroke_sgl_ff.spef``
     - the parasitics of the final layout, one file for each corner
   * - ``pembroke_sgl_func_ss.sdc``, ``pembroke_sgl_func_tt.sdc``, ``pembroke_sgl_func_ff.sdc``
     - the constraints of the ``func`` mode at the slow, typical and fast corners, each standing alone
   * - ``pembroke_sgl_shift_ss.sdc``, ``pembroke_sgl_shift_tt.sdc``, ``pembroke_sgl_shift_ff.sdc``
     - the same for the ``shift`` mode

The abstract closes every layer from M1 to M9 over the whole outline, so the chip routes nothing across the block and reaches VDD and VSS on the M9 straps from above. In a trial top with the block placed on the routing tracks (``place_macro``), the router reached pins on the west, east and south edges and left no violation. At an origin off the tracks it found no access to the pins. Joining a chip grid to the M9 pins was not tried.

Each timing model is written in a session that has only its own corner's libraries loaded. A trial with the slow and fast corners loaded together gave a fast model with the slow corner's minimum period for ``core_clk`` (839.7 ps for 476.3 ps), and a model that mixes corners in its arcs would hide hold misses at the chip. The models are written from a copy of the functional constraints without ``set_driving_cell``, so the chip's driver is counted once, through the input transition at the pin, and not again inside the arcs. They include the block's derates. The 15 AXI outputs that are tied to constants have no arc. The 22 inputs without a check are ``scan_en``, which the ``func`` mode holds at 0, and 21 command, descriptor and response bits that the block does not read.

The kit has one extraction rule file, without corners or temperature. The three SPEF files are therefore the same extraction under three names, and nothing in them differs between corners. Only the cell libraries make the wire delays differ from corner to corner.

The SDC files are written from the mode's constraints read on the final database after the clock tree, one session for each mode with all three corners loaded. The constraints then pick the same reference registers as in the database's own timing, and each corner's file takes that corner's figures from the session. The files source nothing and name no file. Clock periods, uncertainties, derates, loads and port delays are numbers, and the clocks stay propagated, because the netlist carries the tree. The driving cells name their cell and pin but no library, because a library name belongs to one corner.

The constraints count every port delay from a reference pin, the clock pin of the register whose arrival lies nearest the mean at all three corners (``u_read_issue.stg_head_q[11]$_SDFF_PP0_/CLK`` for ``core_clk`` and ``u_apb_bridge.reg_wdata[19]$_DFF_P_/CLK`` for ``pclk`` in the base). The files have no reference pin. Each delay holds instead the clock arrival at that pin at its own corner, taken as OpenSTA applies it:

- The late arrival is added to the maximum input delays and taken off the minimum output delays.
- The early arrival is added to the minimum input delays and taken off the maximum output delays.

Against a reference pin, OpenSTA also credits an output path with the pessimism of the clock path that its launching register shares with the reference register. A number cannot follow the launching register, so each output delay carries the credit of its port's worst path. It is found as the port's worst slack less its worst slack with the credit turned off (``sta_crpr_enabled``), and on the layout of the RTL freeze (runs/ signoff_final) it reached 30.6 ps at SS, 23.3 ps at TT and 19.5 ps at FF. Without it the outputs lost as much slack alone, and at FF the worst setup slack of the ``func`` mode fell from 240.7 ps to 225.9 ps there. The credit makes the worst slack at every port the database's. A path from an input to an output that is not its port's worst can still show up to the reference pin's spread of early and late arrival more slack alone (19.5 ps for ``pclk`` at SS in the base).

Each file notes, as comments, the mean clock insertion at the registers of both clocks at its corner, and the reference pins with their early and late arrivals.

The worst slacks below come from ``make views`` on the base in the release run of release 1.1 (runs/ release 1.1 record). In the sessions on the views alone, every endpoint of a port path also kept its worst slack within 0.001 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack on the database (ps)
     - setup slack alone (ps)
     - hold slack on the database (ps)
     - hold slack alone (ps)
   * - ``func``
     - SS
     - 36.61
     - 36.61
     - 24.91
     - 24.92
   * - ``func``
     - TT
     - 188.81
     - 188.81
     - 15.61
     - 15.61
   * - ``func``
     - FF
     - 259.62
     - 259.62
     - 10.01
     - 10.01
   * - ``shift``
     - SS
     - 885.04
     - 885.04
     - 24.91
     - 24.92
   * - ``shift``
     - TT
     - 891.62
     - 891.62
     - 15.61
     - 15.61
   * - ``shift``
     - FF
     - 893.15
     - 893.15
     - 10.01
     - 10.01

The rule ends with ``scripts/check_views.py``, which fails the target when a view is missing or wrong. It checks that the GDS equals the final one, that every port of the netlist is a LEF pin on its edge and layer, that VDD and VSS are on M9 alone and M1 to M9 are obstructed, that each model has every port as a pin with the kit's voltage and temperature for its corner and a mean clock-to-output and a ``core_clk`` minimum period that fall from SS to TT to FF, and that the three SPEF files are one extraction listing every port. For each SDC it checks that there is one for every mode and corner, that it names no file, library or reference pin, that its clocks are propagated, that it notes each clock's mean insertion as the session measured it, and that it gives every port a delay. Each SDC is also read in a fresh session with the netlist and with the libraries and SPEF of its own corner alone. That session must raise no warning. Its worst setup and hold slack must equal those of the final database at that corner within 0.5 ps, over all paths, over the paths from the inputs and over the paths to the outputs, and so must the worst slack at every endpoint of a port path.

Using the views at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this part come from the release run of release 1.1 (runs/ release 1.1 record): its ``make views`` on the base and its whole sign-off run of the base.

- Port budgets. The budgets of the port timing table count from the mean clock arrival at the block's port registers, and the SDC files hold them with the reference registers' arrivals at each corner folded in. In the timing models every check and arc counts from the block's clock pin and includes the block's own tree, so the chip adds only its own arrival at ``core_clk`` and ``pclk``. The chip's side of each path must fit the outside share of its port.
- ``core_clk`` insertion. The flash channel receives the media output, and the chip balances ``core_clk`` to the block's pin and the channel's pin alike. The channel's tree must therefore reach its capture registers with the block's mean arrival at each corner, given below, and what it misses by counts against the 320 ps of the media ports. The sign-off run itself read a mean arrival of 272.3 ps at SS at the port registers, and the project's clock tree check in that run a latest arrival, derates included, of 302.3 ps at SS and 206.0 ps at FF.
- IR drop. The block's share is 3% of the supply on each rail, counted from its M9 pins, and the chip holds its own grid to its limit less that share. The sign-off run measured 1.16% on VDD and 1.01% on VSS, with each macro counted at its Liberty power at the workload plus the specification's figure. This is an estimate, since the macros' views are typical only.
- Resets. ``core_rst_n`` and ``presetn`` are asserted asynchronously and released at any time, because the block synchronizes the release. The views bound each reset's path from the pin to its synchronizers by one ``core_clk`` period (909 ps), with clock latency ignored and no hold check. The timing models show that bound as a setup check of ``core_rst_n`` against ``core_clk`` and of ``presetn`` against ``pclk``. ``core_rst_n`` must stay common with the neighbours, as the section on clocks and resets requires.
- Estimates. The macros have a typical view only, and the slow and fast models use it with the derates of the constraints. The paths of every port were listed once at the slow corner on the same database, and none starts or ends at a macro, so the ports' arcs and checks do not rest on the macro views. The figures that do are the timing of the block's internal paths to and from the macros, the arrivals at the macros' clock pins, the power and the IR drop. These are estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` mean arrival at the registers (ps)
     - ``pclk`` mean arrival (ps)
   * - SS
     - 270.1
     - 79.7
   * - TT
     - 211.8
     - 59.9
   * - FF
     - 181.5
     - 49.2

The respin keeps the base's outline, pins, placement and clock tree, and ``make signoff`` writes its views by the same rule into ``build/views/respin``. They passed the same checks in the release run. The late changes rewire cells inside the protection engine and the registers alone, and no port's buffer or net.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is a second hard block of the same RTL, laid out again for ``core_clk`` at 833 ps. Its outline, pins, supply straps and port budgets in ps are the base's, so the chip can take either grade at the same place. ``make signoff`` writes its views by the same rule into ``build/views/fast``, and the views check also compares its LEF with the base's: the same size and every pin with the same direction, use, layer and rectangle, to 1 nm.

What changes for the chip is the clock and what follows from it:

- ``core_clk`` runs at 1.2 GHz (833 ps). ``pclk`` and scan shift stay at 200 MHz and 100 MHz.
- The reset paths and the crossings are bounded by one ``core_clk`` period of 833 ps.
- The host read latency that keeps 130 cycles a block is 220 cycles, 183 ns at 1.2 GHz against 200 ns at 1.1 GHz.
- The macro power for the drop count is scaled to the clock: 3.3 mW for each 128x64 register file, 1.65 mW for each 64x64 register file and 4.4 mW for each 64x256 memory.
- The grade's own clock tree sets the arrivals that the chip balances to, given below.

The grade's views passed the same checks in the release run of release 1.3 (runs/ release 1.3 record), and its LEF passed the comparison with the base's: 198.72 by 124.2 um and all 1,141 pins as in the base's LEF. Since release 1.3 the grade's clock tree has its quadrants balanced (two pad buffers behind the northeast tap), so its arrivals differ from those of release 1.2. Its SDC files count the ``core_clk`` port delays from ``u_read_issue.araddr_q[0]$_DFFE_PP_/CLK`` and the ``pclk`` ones from ``u_apb_reset_sync.stage1$_DFF_PN0_/CLK``, the registers whose arrivals lie nearest the mean. The project's clock tree check in that run read a latest arrival, derates included, of 313.8 ps at SS and 217.7 ps at FF, within the 350 ps target, and a skew of 20.0 ps at SS and 23.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack on the database and alone (ps)
     - hold slack on the database and alone (ps)
     - ``core_clk`` mean arrival at the registers (ps)
     - ``pclk`` mean arrival (ps)
   * - ``func``
     - SS
     - 43.30
     - 28.10
     - 278.2
     - 83.4
   * - ``func``
     - TT
     - 157.20
     - 16.26
     - 218.6
     - 62.9
   * - ``func``
     - FF
     - 201.78
     - 10.22
     - 187.6
     - 51.9
   * - ``shift``
     - SS
     - 759.40
     - 28.10
     - 278.2
     - 83.4
   * - ``shift``
     - TT
     - 781.35
     - 16.26
     - 218.6
     - 62.9
   * - ``shift``
     - FF
     - 790.30
     - 10.22
     - 187.6
     - 51.9

The slacks are the router's timing on the final database, which the views repeat to the hundredth of a ps. The grade's whole sign-off run in the release run of release 1.3 measures +53.8 ps of setup at SS with its own extraction.

The compact derivative
----------------------

The compact derivative is a third hard block of the base's netlist, laid out in 179.712 by 112.32 um (20,185 um2 against 24,681 um2) for a floorplan that gives the block less room. Its clocks, port budgets, modes, supply straps and targets are the base's. Its pins are on the base's edges and layers and in the base's order along each edge, at positions of its own, so its LEF is not the base's. ``make signoff`` writes its views by the same rule into ``build/views/compact``, and the views check compares its LEF with the base's by edge, layer and order.

For the chip this means:

- The block's place in the floorplan is 179.712 by 112.32 um, with the command, descriptor and AR pins in the north half of the west edge, R in the south half, media and completion on the east edge from 2.1 to 75.6 um, and clocks, resets, scan and APB on the south edge from 2.1 to 48.5 um (die coordinates).
- Every signal that enters or leaves the block sees the base's budgets, and the block's timing models are its own.
- The static drop of the block is counted within its 3% share as for the base. The sign-off run of release 1.3 measured 1.28% on VDD and 1.29% on VSS, an estimate, since the macros' views are typical only.

The derivative's views passed the same checks in the release run of release 1.3, and its LEF keeps all 1,139 signal pins on the base's edges and layers in the base's order. Its SDC files count the ``core_clk`` port delays from ``u_read_issue.u_tag_table.g_entry[16].g_used.value[10]$_DFF_P_/CLK`` and the ``pclk`` ones from ``u_apb_bridge.reg_addr[0]$_DFF_P_/CLK``. The project's clock tree check read a latest arrival, derates included, of 294.1 ps at SS and 198.9 ps at FF, and a skew of 24.0 ps at SS and 19.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack on the database and alone (ps)
     - hold slack on the database and alone (ps)
     - ``core_clk`` mean arrival at the registers (ps)
     - ``pclk`` mean arrival (ps)
   * - ``func``
     - SS
     - 39.55
     - 26.76
     - 259.2
     - 73.7
   * - ``func``
     - TT
     - 189.89
     - 16.47
     - 203.2
     - 55.4
   * - ``func``
     - FF
     - 253.38
     - 9.96
     - 173.9
     - 45.6
   * - ``shift``
     - SS
     - 885.90
     - 26.76
     - 259.2
     - 73.7
   * - ``shift``
     - TT
     - 892.91
     - 16.47
     - 203.2
     - 55.4
   * - ``shift``
     - FF
     - 894.98
     - 9.96
     - 173.9
     - 45.6

The derivative's whole sign-off run in the release run of release 1.3 measures +52.3 ps of setup at SS and +9.5 ps of hold at FF with its own extraction.


The low-power derivative
------------------------

The low-power derivative is a fourth hard block, of the base's function with each macro clock pin behind a clock gate that its access enables, synthesized and laid out again in the base's outline. Its outline, pins, supply straps, clocks, port budgets, modes and targets are the base's, so the chip can take it at the base's place. ``make signoff`` writes its views by the same rule into ``build/views/lp``, and the views check compares its LEF with the base's as for the 1.2 GHz grade: the same size and every pin with the same direction, use, layer and rectangle.

For the chip the derivative differs from the base only in its power and its timing models:

- It draws less at the same workload, since the macros are clocked only in their access cycles. The macro powers for the drop count stay those of the specification (35 mW in all).
- Its own clock tree sets the arrivals that the chip balances to, given below.
- Nothing of the gating is visible at the pins. Scan shift, the reset behaviour and the register map are the base's.

In the views of run lp-1, which the release run of release 1.4 wrote again from the same layout, the SDC files count the ``core_clk`` port delays from ``u_reseq.g_entry[9].fixed_q[0]$_DFF_P_/CLK`` and the ``pclk`` ones from ``u_apb_bridge.rdata_q[0]$_DFF_P_/CLK``. The project's clock tree check read a latest arrival, derates included, of 305.1 ps at SS and 205.8 ps at FF, and a skew of 19.1 ps at SS and 18.3 ps at FF, macro clock pins included.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack on the database and alone (ps)
     - hold slack on the database and alone (ps)
     - ``core_clk`` mean arrival at the registers (ps)
     - ``pclk`` mean arrival (ps)
   * - ``func``
     - SS
     - 67.53
     - 20.43
     - 273.3
     - 82.8
   * - ``func``
     - TT
     - 196.09
     - 15.42
     - 213.8
     - 62.3
   * - ``func``
     - FF
     - 260.01
     - 10.04
     - 182.9
     - 51.3
   * - ``shift``
     - SS
     - 835.27
     - 20.43
     - 273.3
     - 82.8
   * - ``shift``
     - TT
     - 858.22
     - 15.42
     - 213.8
     - 62.3
   * - ``shift``
     - FF
     - 867.80
     - 10.04
     - 182.9
     - 51.3

