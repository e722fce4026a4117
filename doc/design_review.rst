Pembroke-SGL design review
==========================

The plan was reviewed before design work by working concrete cases through it in three readings: ordinary operation, then limits, errors and mode changes, then budgets. Rows DR-1 to DR-15 come from that review. A second review of the fixed plan gave rows R2-1 to R2-6, and three of its fixes replace parts of earlier ones (DR-2, DR-6 and DR-7). The respin's plan (specification, Late changes, and interface note, Respin) had a review of its own, which gave rows R3-1 to R3-6. Release 1.1 reopened the base for the provision that row R3-1 asked for and for the revision field of row R3-5, and the provision and the new respin plan had one more review, by a reviewer who had no part in them and worked cases through the requirements and the plan. It gave rows R4-1 to R4-7. Release 1.3's compact derivative had its floorplan plan (specification, Compact derivative) reviewed before its first layout, by a reviewer who had no part in the plan and was given the requirements and the plan alone, working cases of macro fit, pins, the trunk, the drop and the spares. It gave rows R5-1 to R5-7. Release 1.4's low-power derivative had its plan (specification, Low-power derivative) reviewed before its first RTL change, by a reviewer who had no part in the plan and was given the requirements and the plan alone, working a read after an idle cycle, a write after a stall, reset in mid-traffic, scan shift, the enable path at SS, the clock tree and the power arithmetic. It gave rows R6-1 to R6-5, and a second reading of the fixed plan by another such reviewer gave rows R6-6 to R6-10. The fixes are in the specification and the interface note.

Testbench runs are named by their test (test=workload, test=latency, test=formats, test=errors, test=lists, test=backpressure, test=core_reset, test=apb_reset and test=random with seeds 1 and 2). Layout runs have a record in runs/. The status column gives the result of the cover's latest run; bench runs are those of the ten-run testbench on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - cover
     - status
   * - DR-1
     - serious
     - An insert command whose metadata size equals the PI size gets no metadata list from the host. Its data reads waited for a metadata read that never came, and the next command's metadata descriptor was taken into this command, which shifted every later command by one.
     - The host sends a metadata list unless the action is insert and the metadata size equals the PI size, and the engine then builds the whole metadata (interface note, Descriptors).
     - test=formats: an insert command without a metadata list, followed by a check command.
     - passes (test=formats)
   * - DR-2
     - serious
     - Both lists share one port with 128-entry queues. 256 data descriptors sent ahead of the first metadata descriptor fill the data queue and the metadata descriptor never enters. 300 small metadata descriptors sent first hang the port the same way.
     - The two lists of a command follow its context, merged in walk order. R2-2 restates the order.
     - test=lists: more than 256 descriptors in each list, in both interleavings. test=backpressure: the same lists with the media port stalled.
     - passes (test=lists, test=backpressure)
   * - DR-3
     - serious
     - Reads split at block ends need 17 reads a 4 KiB block, 29.2 tags at 220 cycles of latency, and back-to-back one-block commands add a metadata read a block. With 28 tags a block then takes 135 cycles.
     - Reads split only at 256-byte host boundaries and descriptor ends, metadata reads have separate IDs (30 and 31), and NUM_TAGS is 28 to 30. 4 KiB descriptors that start off a 256-byte boundary still need 17 reads a block, which only NUM_TAGS = 30 covers (specification, Read tags).
     - test=workload at 220 cycles of latency with long and with one-block commands: block_cycles at most 130.
     - passes: block_cycles 130 (test=workload at commit 9aacfc3)
   * - DR-4
     - serious
     - A record's lines drained only after its last beat, and the last of its eight lines left 16 cycles after the last beat.
     - Each record counts its bytes written, its lines drain as they are written, and only the last line waits for the last beat.
     - test=latency: hol_cycles at most 10.
     - passes: hol_cycles 10 (test=latency at commit 9aacfc3)
   * - DR-5
     - serious
     - A 100-byte descriptor ends inside a line whose rest comes from the next read. When that read returns 180 cycles later, the last bytes of the head read wait as long.
     - The oldest line may leave as a partial beat with byte enables on the written bytes. The CRC still takes whole lines.
     - test=latency: a short unaligned descriptor followed by a late read.
     - passes (test=latency)
   * - DR-6
     - serious
     - A guard mismatch stopped the command without ``media_end``, and a short list left the failing block with no beat to carry the abort. The next command's data was then framed as part of the stopped one.
     - The command closes with one beat carrying ``media_last``, ``media_abort`` and ``media_end``, with no byte enables when the block has no data, and ``media_end`` marks the last beat of each command. R2-1 moves read errors out of the stop records.
     - test=errors: guard, application tag and reference tag mismatch mid-command, RRESP error, short data list and short metadata list, each followed by a good command.
     - passes (test=errors)
   * - DR-7
     - serious
     - A 4-cycle core reset during an APB write went unseen on the pclk side, which completed the access as OKAY, and the core did the write again after the reset.
     - Each side of the register access handshake has a reset flag that the other side acknowledges, and a pending access ends with PSLVERR. R2-6 changes the handshake itself.
     - test=core_reset and test=apb_reset: short resets during an APB write and during a read.
     - passes (test=core_reset, test=apb_reset)
   * - DR-8
     - serious
     - Metadata reads had no host boundary rule, and a 1 KiB metadata descriptor at 0x1F80 gave a burst across the 4 KB boundary.
     - Metadata reads keep to 256-byte host boundaries and descriptor ends, as data reads do.
     - AXI protocol assertion on each AR, in all runs. test=lists: a metadata descriptor across a 4 KB boundary.
     - passes (test=lists, AR assertions in every run)
   * - DR-9
     - serious
     - A core reset alone cleared the formats and reopened ``cmd_ready``, and a command in the first cycle after the reset was written without its PI.
     - ``cmd_ready`` stays low after a core reset until firmware sets ENABLE, and CORE_RESET_SEEN on the pclk side tells firmware to reload the formats.
     - test=core_reset: a core reset in mid-traffic and a command in the first cycle after it.
     - passes (test=core_reset)
   * - DR-10
     - minor
     - The clock trunk was planned on M7 alone, which is vertical in the kit.
     - East-west runs on M6, north-south runs on M7.
     - Clock tree run record.
     - passes: trunk and H-tree on M6 and M7 with double spacing (runs/ clock tree record)
   * - DR-11
     - minor
     - Macro channels of 15 um leave 11 um of rows inside the 2 um halos, which get no tap cells.
     - Channels and gaps of at least 18 um (specification, Macro placement).
     - Placement judged by the tap rule of the sign-off command's early run.
     - passes: tap rule of the early run (runs/ early sign-off record)
   * - DR-12
     - minor
     - A synchronous reset does not reach flops behind a closed clock gate.
     - Every clock gate is forced on while its domain is in reset.
     - test=core_reset: a core reset while ``media_ready`` is held low.
     - passes (test=core_reset)
   * - DR-13
     - minor
     - With synchronous resets only, ``axi_arvalid`` and other valids stayed high for two or three cycles into a reset.
     - Reset synchronizers assert at once, and their outputs gate the valid and ready outputs.
     - Assertion in all runs that no valid is high while its reset is asserted, exercised by test=core_reset and test=apb_reset.
     - passes (assertion in every run)
   * - DR-14
     - minor
     - The byte mask of a read's last beat needs the read's end, which the tag entry did not hold. Popping the error log on a read could lose an entry to a pclk reset.
     - Tag entries hold the start and end offsets. The log is popped by a write.
     - test=lists: reads of 1 to 256 bytes at every host alignment. test=apb_reset: a pclk reset between the read and the pop.
     - passes (test=lists, test=apb_reset)
   * - DR-15
     - minor
     - The insertion estimate of about 320 ps at SS leaves 30 ps under the 350 ps limit.
     - Clock gates only at the last level and SLVT trunk buffers (specification, Clock insertion).
     - Clock tree run record with the insertion at each corner.
     - passes: 304.5 ps at SS and 206.7 ps at FF with 37.3 and 29.4 ps of skew (runs/ clock tree record)
   * - R2-1
     - serious
     - An RRESP error on a read in the middle of the reseq ring put its stop record at the tail, where the walker had got to. The failed beat's bytes, and those of every read in between, left as good data before the stop.
     - The error stays with its read record, and reseq stops the command when it reaches the failed beat. Metadata words touched by a failed beat are marked, and the engine stops at the first block whose metadata holds a marked word. Stop records at the tail serve only short lists (specification, Errors and stops).
     - test=errors: RRESP errors on data and metadata reads that return out of order, with no byte of a failed beat leaving in a block without ``media_abort``.
     - passes (test=errors); two faults found by it were fixed in the metadata ring handling
   * - R2-2
     - serious
     - The merge rule said both that a descriptor follows every descriptor of the other list that covers an earlier block, and that a block's metadata descriptors precede its data descriptors. One reading put the metadata descriptors of every block that a long data descriptor spans ahead of it. With one metadata descriptor a block and a data descriptor over more than 256 blocks, the metadata ring and queue filled before the data descriptor could enter, and the port hung.
     - Descriptors are ordered by the block in which each starts, with metadata ahead of data in the same block (interface note, Descriptors).
     - test=lists: a long data descriptor against many small metadata descriptors, and the reverse, in the specified order.
     - passes (test=lists)
   * - R2-3
     - serious
     - With the PI in the last bytes of metadata longer than the PI, the guard left out the metadata bytes ahead of the PI. Insert then wrote guards that a check elsewhere rejects, and check failed good blocks.
     - The guard covers the data and the metadata bytes ahead of the PI, added by a CRC step with a byte count after the block's last line.
     - test=formats: PI last with 16, 24 and 32 bytes of metadata, with check and with insert.
     - passes (test=formats)
   * - R2-4
     - serious
     - A partial beat let reseq read a staging line while a beat of the next read wrote the same macro word in the same cycle, and the two-port macros leave the read data undefined then.
     - Staging compares the read line with the lines written in the same cycle and holds the read one cycle on a match. The wrapper model returns X on such a collision.
     - test=latency: a short descriptor whose line is completed by the next read's first beat. The X fails any run that misses the hold, test=random (seeds 1 and 2) included.
     - passes (test=latency); the record ring models also check that no word is read and written at once
   * - R2-5
     - serious
     - The base kept no setup margin on the paths that the respin's guard change touches, the tightest at the east end. A metal-only respin can neither resize nor move cells, so it could not close.
     - The guard compare, insert select and command stop paths close in the base with 120 ps of extra margin for an INV and an AO22 from spares and their wires (specification, Late changes). A trial of both changes is routed and timed before the base is frozen.
     - The project's own margin check (scripts, respin margin), and a routed and timed trial of both changes on the base's database (``make respin``, runs/ respin record).
     - passes: margin check 178.2 ps on the compare and insert select and 121.2 ps on the stop on the routed base; in the routed trial every path through a changed net has 52 ps of setup or more at SS
   * - R2-6
     - serious
     - Resetting one side of the toggle handshake changed its toggle, which the other side could take for a new access or for a good response.
     - A four-phase level handshake whose reset values are its idle phase, and a reset flag on each side that the other side acknowledges before the handshake is used.
     - test=core_reset and test=apb_reset with a random phase between ``core_clk`` and ``pclk`` and short resets at each phase of the handshake.
     - passes (test=core_reset, test=apb_reset)
   * - R3-1
     - serious
     - A tag mismatch alone on block k: the respin writes block k with the host's metadata, whose guard is valid, and without ``media_abort``. A later read of that LBA that checks the guard but not that tag passes, although the requirement wants every block that the base does not write to fail a later guard check.
     - Release 1.0 had none: both ways of giving block k a failing guard on that base missed setup, by 146.4 ps and 179.4 ps at SS (runs/ respin record), since the base had no registered select term that a spare could drive. Release 1.1 gives the base one, ``guard_take``, into the guard byte select and bit 0 of the guard, and the respin drives it from the registered tag flags and ``poisoned`` with two spares (specification, Base provisions and Change plan). Block k then leaves with its computed guard, low bit inverted.
     - The respin's testbench: test=guard_continue checks at the ports that every block from the failing one on fails a later guard check, over all 36 failing-block cases, in both simulators; ``make respin-checks`` and the routed trial respin-2 (runs/ release 1.1 record); the respin's whole sign-off run in the release run of 1.1.
     - closed: all 12 runs of the respin's testbench pass in both simulators; respin-2 proves the respin equal to its RTL with 152.2 ps of setup on every changed path
   * - R3-2
     - minor
     - The plan's timing took 2 to 6 fF on spares that drive 10 to 12 pins, and the load enable went through three spares in series, which leaves some 20 to 40 ps where the plan said 60 ps.
     - The routed trial replaces the estimates. The load enable had 18.2 ps of setup with one NAND2 driving ten result pins and the enable, and takes a NAND2 of its own (G14), which gives 55.2 ps.
     - ``make respin``: slack through each changed net (specification, Change plan); the respin's sign-off run.
     - passes: 52.0 ps of setup or more at SS on every changed path; the respin's whole sign-off run passes slack (runs/ signoff_release)
   * - R3-3
     - minor
     - Moving A of ``_076636_`` onto the ``poisoned`` flop's output makes a new one-cell path into ``check_last_failed``, whose hold the base's figure does not bound.
     - Hold measured on every changed net in the routed trial.
     - ``make respin`` at FF; the respin's sign-off run.
     - passes: 61.7 ps of hold or more at FF on every changed path; the respin's whole sign-off run passes slack (runs/ signoff_release)
   * - R3-4
     - minor
     - A guard-continue command pushes a log entry without being stopped, and the documents set LOG_OVERFLOW only for a stopped command that finds the log full.
     - A command that pushes an entry and finds the log full sets LOG_OVERFLOW (interface note, Registers and Error log; specification, Error log).
     - The respin's testbench.
     - documents fixed
   * - R3-5
     - minor
     - Both revisions read the same ID, so firmware cannot tell whether a mismatch aborts or continues.
     - ID bits 3:0 are a revision field, each bit from a kept tie cell of its own, which the layout keeps whole. The respin moves the read pins of bits 0 and 1 to two spares, so the base reads 0x50530001 and the respin 0x50530002 (interface note, Registers and Revision).
     - Both testbenches check the field at the start of every run (REVISION 1 in the base, 2 in the respin); ``make respin-equiv`` proves the respin's field equal to the patched RTL's.
     - closed: every run of both testbenches passes in both simulators, and the respin is proved equal in run respin-2
   * - R3-6
     - minor
     - The base provisions promised a spare flop for the sticky bit, which uses ``status_q[1]``, and a sentence on ``_076368_`` stood under the wrong cut.
     - Both corrected (specification, Late changes).
     - None.
     - documents fixed
   * - R4-1
     - serious
     - The plan cut ``guard_take`` at the net of that name. In the routed base that name sat on a net of the opposite polarity behind repair's buffers, or was gone. With the cut there, a tag-only failing block kept the host's valid guard, and every good block of a check or pass command lost its guard.
     - The respin cuts registers at their QN pin and moves every load of the tree that repair put behind it, so each pin keeps its polarity (specification, Change plan). ``guard_take`` is driven by an AOI22 giving ``~(poisoned | tag_bad)`` on QN's loads.
     - ``make respin-equiv``: the respin's netlist against the synthesis of the patched RTL (run respin-2); the respin's testbench.
     - passes: proved equal in run respin-2
   * - R4-2
     - serious
     - The plan tied the net ``check_stop`` alone, but the flop's QN also drove ``item_ready`` directly, so a command hung at the block after its first fault. In another build the named net carried ``~check_stop``.
     - A TIEHI takes every load of the QN tree, so ``check_stop`` reads 0 everywhere, and a spare INV on QN gives ``poisoned``.
     - ``make respin-equiv`` (run respin-2); the respin's testbench, test=guard_continue.
     - passes: proved equal in run respin-2
   * - R4-3
     - serious
     - Moving a whole buffer tree moved a buffer that fed a scan input as well as the guard select, which put the scan chain behind the respin's spare.
     - A buffer that also feeds the scan chain stays on the register and its logic loads move instead; an inverter that feeds both stops the script. ``make respin-checks`` shifts every chain of the respin's netlist.
     - ``make respin-scan`` (run respin-2).
     - passes: all 17 chains shift in run respin-2
   * - R4-4
     - serious
     - Kept names did not survive the layout: remapping merged ``check_last_next`` into the reset gate of its register, and the plan still named nets that the RTL no longer kept.
     - The layout keeps the respin's nets and the revision field's tie cells out of repair from global placement on (``keep_respin_nets``), and the respin script stops on a missing net. The plan lists the nets of the RTL.
     - ``make respin`` on every base build; the respin's whole sign-off run.
     - passes: every net found in run respin-2
   * - R4-5
     - minor
     - The spare TIELO cells tie their own groups' inputs, so none is free for the respin.
     - Each low comes from a spare INV on a spare TIEHI, and the counts are redone (12 spares).
     - ``make respin-gates`` (run respin-2).
     - passes: 8, 2 and 2 spares
   * - R4-6
     - minor
     - The plan said the tag flags load well before the guard byte leaves. A metadata step can come in the first cycle in which they are valid.
     - The plan now says that the select gains its time from depth alone, and that no path here is a multicycle path.
     - The respin margin check and the routed trial.
     - documents fixed
   * - R4-7
     - minor
     - The ID register's reset value was given for the base alone, so a check of the respin against the reset column fails.
     - The Registers table gives both values.
     - The respin's testbench reads 0x50530002.
     - documents fixed
   * - R5-1
     - serious
     - The plan put the base plan's 2,300 um2 of engine cells in 3,200 um2 of rows and called the 72% average. That figure is from before the cells grow, and the engine is in fact 3,612 um2 at the floorplan (make synth-units). With the base's growth of 1.32 it needs about 4,830 um2 at the end, 85% of all the rows east of the metadata pair. A placement density above the final average would have let the placer pack it there before it grows.
     - The plan sizes every region from the base's per-unit cells at the floorplan times the growth, and places at a density of 0.70, 1.1 times the average at placement, so that the engine spills into the middle region before it grows (specification, Compact derivative, Units).
     - The placement runs of the derivative, judged by their congestion map and region densities (runs/ compact floorplan).
     - passes: compact-1 placed at 55 to 80% in every 10 um bin off the macro edges, the east ends at 67 to 77% (25 um bins), no overflow at global route and no routing marker
   * - R5-2
     - serious
     - The east strip beside the south staging row is 16 um to the core edge, which leaves 14 um of rows after the halo. The plan did not say which width the strip rule counts, and one site of rounding to the east would leave under 14 um.
     - The rule counts from the macro to the core edge, 16 um with 14 um of rows after the halo, as the base's west band does (specification, Macro placement, corrected there too). The tap cell script drops only row pieces under 13 um. The floorplan check now holds every gap between facing macro edges to at most 4 um or at least 18 um, and every strip to a core edge to at least 16 um.
     - make check-floorplan on the derivative; the check fails with a 30 um channel setting or a 30 um tap limit on the base's floorplan.
     - passes: strips of 16.00 um
   * - R5-3
     - serious
     - One spare group in each 12.5 um square gives about 79 groups, 707 spares, 1.16% of the instances against the 2% rule. The plan also counted about 30 squares of 25 um with logic, where 34 hold rows.
     - The plan now gives the count that the 2% rule needs (about 137 groups, one in about every 9.5 um square of logic), which the spare script reaches by splitting the square, and 34 squares.
     - make check-floorplan on the placed and finished derivative (spare share and spare squares).
     - passes: 1,566 spares, 2.57% of the finished instances, and all 34 squares of logic served (compact-1, after the spare count took the growth)
   * - R5-4
     - minor
     - The metadata pair is 34.72 um wide, not 34.7, so the rounded positions overlapped the south staging row by 0.02 um, and the positions were not on the track grid.
     - The plan gives the positions that the floorplan script computes, with the y rounded to the M4 track toward the inside of the core.
     - The floorplan of the derivative: the macros abut with no overlap, and the check passes.
     - passes: positions as planned
   * - R5-5
     - minor
     - The drop was scaled by the die's ratio (1.22), but the logic's current falls on 1.37 times fewer rows. The estimate is about 1.6% and 1.4%, not 1.4% and 1.2%.
     - The plan scales by the logic's rows and compares the estimate with the block's 3% share in the integration notes.
     - The drop estimate at placement and the sign-off's drop analysis.
     - passes: 1.28% on VDD and 1.29% on VSS in the sign-off run so-compact-1 (estimate at placement 1.45% and 2.28%)
   * - R5-6
     - minor
     - The northwest tap lies 12.5 um inside a descriptor queue, so it moves about 14.5 um when it is legalized and the longest wire is about 227 um, not 212.7 um.
     - The plan gives the legalized wire length and the insertion estimate that follows (about 315 ps against 350 ps). The clock tree run records the tap positions.
     - The clock tree run of the derivative and make clock-tree.
     - passes: the northwest tap moved 14.6 um east into the descriptor channel; insertion 294.1 ps and skew 24.0 ps at SS (compact-1)
   * - R5-7
     - minor
     - The plan gave pin shares per track where the base's Pins section used two-track slots on two layers. The base's section also named M6 and M7 for pins and gave whole edges as spans, which the layout does not use.
     - Both sections give the layout's layers (M4 on the west and east edges, M5 on the south edge), its spans and shares of two-track slots.
     - make check-floorplan (pin sides and layers) and the derivative's views check (edges, layers and order against the base).
     - documents fixed
   * - R6-1
     - serious
     - The plan put a BUFx12f behind each ICGx1 to drive the macro pin. At SS the gate into the buffer takes 31 to 33 ps and the buffer into the 25 fF pin 34 to 35 ps, about 65 ps where the plan had 45, which takes the insertion estimate to about 340 ps against 350. The buffer also put a cell below the gate, against the rule that gates sit at the last level.
     - Each gate drives its pin directly and the clock tree stage sizes it to ICGx8DC (33 to 36 ps into 25 fF at SS). The base's macro clock buffers are not built.
     - The derivative's clock tree run and make clock-tree (insertion and skew at SS and FF, macro pins included).
     - passes: insertion 305.1 ps and skew 19.1 ps at SS, 205.8 ps and 18.3 ps at FF, 22 macro pins included (lp-1)
   * - R6-2
     - serious
     - The plan changed four files of the base's file list and the list itself (a package, a port on each wrapper and on staging). The base, the 1.2 GHz grade, the compact derivative and the respin are built from those files, and their netlists staying the same was asserted, not checked.
     - The derivative's file list names wrappers of its own (rtl/lp/) with the base's module names and ports, and no file of the base's list changes. make released-check compares the rebuilt netlists and final DEFs with those of the release 1.3 run.
     - make released-check in make signoff.
     - passes: the base, the 1.2 GHz grade, the compact derivative and the respin rebuilt equal to release 1.3 in the release run of release 1.4
   * - R6-3
     - minor
     - Only the staging wrappers would have received scan_en, so 6 of the 22 gates would have had an undriven or tied test enable, against the plan's own statement.
     - With no base file changed, no gate receives scan_en. All 22 test enables are tied low, and the plan gives the reason (no flop behind the gates, and the macros act on the same edges as the base's in shift mode).
     - make lp-scan-shift on the placed and routed derivative, and the sign-off's shift mode timing.
     - passes: all 17 chains shift in the placed and routed netlists (lp-1)
   * - R6-4
     - minor
     - The plan did not say how the power run would see the gated clock nets. A pin without simulated activity would be charged every cycle, as the base's are, and the split would again show 65.10 mW.
     - The sign-off's power run simulates the final netlist, clock pins included. The split script prints each macro clock pin's toggle share beside its enable's share.
     - The derivative's whole sign-off run and scripts/power_split.py on it.
     - passes: the macro clock pins draw 21.78 mW, each with edges in exactly its enable's share of cycles (so-lp-1)
   * - R6-5
     - minor
     - The plan said that in reset every enable is low and the macros keep their words. A beat that the lane write register holds in the cycle in which the core reset asserts is still written, since that register resets on the next edge. The staging read enable takes the asynchronous reset, which can shorten that cycle's read clock pulse.
     - The plan states both cases. Neither changes a result, since the logic writes every line before reading it after reset and the shortened read's data is thrown away.
     - test=core_reset on the derivative's RTL and netlists (the sign-off's bench and gate-level runs).
     - passes: test=core_reset on the RTL and on both netlists (so-lp-1)
   * - R6-6
     - serious
     - Spare flops hang on core_clk leaves after global placement, and the 22 gate outputs are new leaves in the staging channels. A spare flop behind a staging read gate, whose test enable is low, would be clocked in shift only when the shifted read enable is 1, and its chain would drop bits.
     - No change: the spare script connects each spare flop to the core_clk or pclk net itself, never to a gate's output. The plan now says so and names the check that would fail.
     - make lp-scan-shift and make lp-scan-shift-routed (every chain of the placed and routed derivative).
     - passes: all 17 chains shift in the placed and routed netlists (lp-1)
   * - R6-7
     - minor
     - The enable setup and the gates' clock power were those of ICGx1. ICGx8DC needs its enable 60 to 92 ps ahead at SS (LVT), so about 154 ps remain on the tightest enable, not 195 ps, and the 22 gates take about 0.17 mW, not 0.04 mW. The base slack and the pin load rest on the macro's typical view and were not marked as estimates.
     - The plan gives the ICGx8DC figures and marks both as estimates.
     - The derivative's whole sign-off run (clock-gating checks at every corner, power).
     - documents fixed
   * - R6-8
     - serious
     - The sizing of the macro gates goes into the shared clock tree script, so "the base is built from the same sources" was wrong, and nothing showed that the shared step leaves the released builds alone.
     - The plan says which shared step changed and why it finds nothing to act on in the released builds, and make released-check holds their rebuilt netlists and final DEFs to the release 1.3 hashes.
     - make released-check in make signoff.
     - passes: make released-check in the release run of release 1.4
   * - R6-9
     - serious
     - The plan did not say what make released-check compares against on a clean checkout, where no netlist or DEF is committed, and a check that cannot run must fail.
     - The hashes of the release 1.3 run's netlists and final DEFs are committed (flow/released.sha256), and make signoff rebuilds the files before the check. A missing file fails it, and make released-check-bad shows it failing on a changed hash. Constraint or sign-off setting changes that leave the netlist and DEF alone are judged by the released builds' own whole runs in the same make signoff.
     - make released-check and make released-check-bad.
     - passes: make released-check in the release run of release 1.4, and make released-check-bad fails as it must
   * - R6-10
     - serious
     - An enable tied high, or any enable wider than the access, changes no output, so every testbench run passes and its mutant is replaced as proved. Eight staging read clocks left free would add 13.1 mW and still pass at 95.8 mW.
     - scripts/power_split.py --gated fails when a macro clock pin has edges in more cycles than its enable is high (0.5% tolerance), and make signoff runs it on the derivative's whole run. It fails on the base's release 1.3 run, whose pins toggle every cycle.
     - make lp-power-split in make signoff, and make power-split-bad.
     - passes on so-lp-1 and in the release run of release 1.4, and fails on the base's run as it must
