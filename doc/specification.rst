Pembroke-SGL specification
==========================

Pembroke-SGL is the write-path walker of the NVMe controller's end-to-end protection. For each write command it takes a command context and the command's keyed SGL descriptors, reads the host data and metadata over AXI4, puts the out-of-order completions back in order, checks or inserts the protection information (PI), and sends the extended-LBA stream to the flash channel. The read direction is handled by a separate block, and the controller carries one of each.

The design is one flat block, ``pembroke_sgl``, in ASAP7 at 1.1 GHz, with about 50,000 cells and 12 SRAM macros. The base design tapes out first. A metal-only respin with two late changes follows on the base's placed cells, and both revisions ship.

What is seen at the ports and registers is specified in the interface note, and the signals between units in the units note. Port budgets and the hand-off views are in the integration notes. Figures below that the testbench or the layout will measure are marked as targets. Figures that rest on the macros' typical-only timing views are estimates.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - pin
     - logic
   * - ``core_clk``
     - 1.1 GHz, 909 ps
     - 100 MHz
     - south edge at the southwest corner, where the controller's clock spine ends
     - every unit but ``apb_bridge``
   * - ``pclk``
     - 200 MHz, 5 ns, asynchronous to ``core_clk``
     - 100 MHz
     - south edge
     - ``apb_bridge``

There are two modes. In ``func`` the clock gates work and ``scan_en`` is 0. In ``shift`` the tester drives both clocks at 100 MHz and holds ``scan_en`` at 1. Timing must close in both modes at the SS corner (0.63 V, 100 C) and at the fast corner.

Resets are handled as follows:

- ``core_rst_n`` and ``presetn`` are asynchronous and active low. Each passes through a two-flop reset synchronizer made of the kit's asynchronous set/reset flop, which asserts at once and releases on the second clock edge. These flops are not in the scan chains.
- The other flops have a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.
- The synchronizer's output also gates the valid and ready outputs of its domain. They fall with the pin, and no port accepts a transfer while the logic behind it is in reset.
- A clock gate's enable is forced on while its domain is in reset, to let the synchronous reset reach flops behind a closed gate.

What each reset alone clears and keeps is listed in the interface note, section Resets and the register access handshake. A core reset clears all core state, including the configuration, and the block's neighbours on the AXI, command, descriptor, completion and media interfaces share ``core_rst_n``, so no transfer survives it. ``cmd_ready`` then stays low until firmware writes ENABLE again. A pclk reset clears only the APB bridge, and traffic on the other ports goes on.

Register accesses cross from ``pclk`` to ``core_clk`` by a four-phase level handshake (request up, acknowledge up, request down, acknowledge down). The reset value of both levels is the idle phase. Resetting either side therefore cannot produce an edge that looks like a new access or a good response. Each side also has a reset flag that its own reset raises and that stays up until the other side has acknowledged it, and the handshake is not used before that. An access pending at a core reset therefore ends with PSLVERR, and the first access after a pclk reset waits for the acknowledgement. Each crossing signal passes a two-flop synchronizer, and the payload is sampled only after the request has been synchronized.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - macros
   * - ``cmd_intake``
     - command FIFO of four, format lookup at acceptance
     -
   * - ``desc_queue``
     - data and metadata descriptor queues, 128 each, two descriptors a word
     - 2 x 64x256 single-port
   * - ``walker``
     - walks both lists a block at a time and picks the next read
     -
   * - ``read_issue``, ``tag_table``
     - tags, staging and metadata space, reseq records, AR channel
     -
   * - ``read_return``, ``rotator``
     - RID lookup, byte masks, RRESP errors, two-stage 256-bit byte rotator
     -
   * - ``staging``
     - 8 KiB ring of 256 lines of 32 bytes, four 64-bit lanes, even and odd lines in separate macros
     - 8 x 128x64 two-port
   * - ``meta_staging``
     - 1 KiB ring of 128 words of 8 bytes, even and odd words in separate macros
     - 2 x 64x64 two-port
   * - ``reseq``
     - ring of 64 read and stop records in issue order, drains lines in order
     -
   * - ``pi_engine``
     - CRC-16 and CRC-64 over 256 bits a cycle, tag checks, PI insert, metadata interleave
     -
   * - ``cpl_gen``
     - one completion per command, error log entries
     -
   * - ``regs``, ``apb_bridge``
     - registers and error log in the core domain, APB protocol in the pclk domain
     -

A command context enters ``cmd_intake`` and its LBA format is looked up in the LBAF registers as it is accepted. The walker and the engine each read the entry, and it is freed when both have taken it.

The walker takes one command at a time and walks the data list and the metadata list in lockstep. From the remaining bytes of both current descriptors and of the block, it decides in one cycle which list advances and what the next read is. Data reads carry at most 256 bytes and never cross a 256-byte host boundary or a descriptor's end. They may cross a block end, because the staging ring is contiguous and the rotation is set for each read. Metadata reads follow the same boundary rules with 8-byte beats (``axi_arsize`` = 3), carry at most 128 bytes, cover many blocks each, and run ahead of the data as far as the metadata ring allows. The cap of 128 bytes keeps a metadata read from holding data beats off R for more than 16 cycles, which the data in staging ahead of the media port covers. When the command has a metadata list, a data read for block b is issued only after the metadata reads covering block b.

``read_issue`` gives each read a tag (data IDs 0 to NUM_TAGS-1, metadata IDs 30 and 31), reserves its staging or metadata bytes and, for a data read, pushes a record into ``reseq``. A completion therefore always has a place. The rotation of a data read is (staging offset - host address) mod 32. A beat can fall across two lines, and since these are an even and an odd line in separate macros, both are written in the same cycle with their byte masks. A metadata beat lands in at most one even and one odd metadata word and is likewise written in one cycle. A tag is freed once the read's last beat has passed the lookup, and a finished read that waits for an older one holds no tag.

``reseq`` keeps the records in issue order. Because beats of one ID arrive in order, each record only counts the bytes written so far, and the oldest record's lines drain as soon as they are written. Only its last line waits for the last beat. When the oldest line holds the end of the oldest read and the rest of the line belongs to a read that has not returned, the written bytes leave as a partial beat and the rest follows later. The CRC works on whole lines, and partial beats change only the framing on the media port.

``pi_engine`` counts each block's data bytes, runs the guard over whole lines and sends the lines as media beats. After the block's last data byte it reads the block's metadata from ``meta_staging``, checks or inserts the PI and sends the metadata beat. ``cpl_gen`` then turns each command's result into a completion. Signal-level detail of every unit is in the units note.

Descriptor order
~~~~~~~~~~~~~~~~

Both lists of a command share one port and follow the command's context. The sender orders them by the block in which each descriptor's first byte falls, counting data bytes for the data list and metadata bytes for the metadata list. Within one block a metadata descriptor goes before a data descriptor, each list keeps its own order, and descriptors beyond the command's length come last. The exact rule is in the interface note, section Descriptors.

This order keeps both 128-entry queues draining whatever the list lengths. When a descriptor waits at the port because a queue is full, every queued descriptor starts in the same block as the waiting one or earlier. All data and metadata of the earlier blocks has then been queued. In a full queue only the last descriptor can reach past that block, and the walker can finish the others, which makes room. Sending one list whole before the other fills a queue with descriptors that the walker cannot use yet, and the port hangs.

Errors and stops
~~~~~~~~~~~~~~~~

A guard, application tag or reference tag mismatch stops the command at the failing block. Read errors and short lists stop it at the point in the stream where the failure lies:

- An RRESP error stays with its read. The record notes the failure and the count of bytes written before the failed beat, ``reseq`` drains the good bytes and then passes a stop. The command therefore stops when the stream reaches the failed beat, whichever order the reads return in.
- A failed metadata beat marks the metadata words that it, or any later beat of the same read, touches. The engine stops at the first block whose metadata holds a marked word. The marks are cleared as the ring space is freed.
- A data list or metadata list that ends short of the command puts a stop record at the tail of the reseq ring. Stop records serve only this case.

Blocks before the failing block leave whole and good, and no later block leaves. The closing beat carries ``media_last``, ``media_abort`` and ``media_end``. The closing beat, the failing block of each cause and the status codes are in the interface note, section Stops.

In the respin a PI mismatch does not stop the command (section Late changes).

Guard coverage
~~~~~~~~~~~~~~

With the PI in the last bytes of the metadata, the guard covers the block's data and the metadata bytes ahead of the PI, which are 8, 16 or 24 bytes for the formats that have any. The engine adds them with one CRC step that takes a byte count, after the block's last data line. With the PI in the first bytes, the guard covers the data alone. The CRC definitions are in the interface note, section LBA formats.

Staging read and write on one word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partial beat lets ``reseq`` read a line that a later beat may be writing in the same cycle, and the two-port macros do not define the read data in that case. The staging unit compares the requested line with the even and odd lines written in that cycle and holds the read for one cycle when one of them matches. The wrapper's model returns X on a read of a word written in the same cycle, which makes a missed hold visible in the testbench.

Budgets
-------

Throughput
~~~~~~~~~~

A 4,096-byte block with 8 bytes of metadata needs 128 data beats and one metadata beat on R, 128 staging reads and 129 media beats. A data descriptor off 32-byte boundaries adds at most two R beats, and a staging line that holds the bytes of several reads still takes one staging read and one media beat. At one block every 130 cycles (target, measured by test=workload) R and the media port are busy 129 cycles in 130, and the spare cycle lets the guard reach the metadata beat. That is 4,096 bytes of host data every 130 cycles, or 34.7 GB/s at 1.1 GHz.

The figure holds in steady state with 8-byte PI and no metadata bytes ahead of it, the media port always ready, a host read latency of 220 cycles that grows only while R carries beats of older reads, and data descriptors as in the next section. Other formats are not held to it. For example, 32 bytes of metadata take four metadata beats on R, and R alone then needs 132 cycles a block.

Read tags
~~~~~~~~~

We define the host read latency as the cycles from the AR handshake to the read's last R beat, and the testbench's host model uses the same definition. A tag is held one cycle longer than that before the handshake (the AR register) and two cycles after it (the R register and the lookup), 223 cycles at 220 cycles of latency. A data descriptor takes one read for each 256-byte window of host addresses that it touches once the metadata reads run ahead of the data, and one that starts or ends off a 256-byte boundary can add a read. The data tags needed are the reads per block times 223 divided by 130:

.. list-table::
   :header-rows: 1

   * - data descriptors
     - reads per block
     - tags at 220 cycles
   * - 4 KiB long, on 256-byte boundaries
     - 16
     - 27.4
   * - long, with one added read in about 33 blocks
     - 16.03
     - 27.5
   * - 4 KiB long, 32-byte aligned, off 256-byte boundaries
     - 17
     - 29.2

The ID space has 32 IDs and the metadata reads take two, so at most 30 data tags fit. NUM_TAGS below 28 misses the first two rows. NUM_TAGS is set at first synthesis within 28 to 30, to come nearest the planned 50,000 cells. The first synthesis gave 43,207, 43,097 and 43,353 cells at 28, 29 and 30 tags, so NUM_TAGS is 30 (runs/ synthesis record), and the planned size is about 6,000 cells high.

At 28 tags the block keeps the rate up to 28 x 130 / 223 = 16.32 reads a block, for example with descriptors of 16 KiB or more at any byte alignment (16.25 reads). The last row then takes 17 x 223 / 28 = 135 cycles a block, or holds 130 cycles only up to 211 cycles of latency. Only NUM_TAGS = 30 covers it. The throughput target therefore applies to data descriptors on 256-byte boundaries or of at least 16 KiB at any byte alignment and of any length, and to 32-byte aligned 4 KiB descriptors only when NUM_TAGS is 30.

Metadata reads have two separate tags. Back-to-back one-block commands need one metadata read a block, which is 223 / 130 = 1.7 tags. Two tags allow one metadata read every 112 cycles, which limits back-to-back one-block commands of 512-byte blocks to one command every 112 cycles. That case is not a target.

Staging space
~~~~~~~~~~~~~

Staging bytes are reserved when a read is issued and freed when its record retires, that is, once all its lines have drained and its last beat has come. A line that waits to be read, or that holds bytes of retired reads for the next read's beat, stays reserved until it is read. Reads under tags hold at most NUM_TAGS x 256 bytes, 7,168 bytes at 28 tags. Reads whose tag is free but whose last lines have not drained add the 10 cycles of the head-of-line path at 31.5 bytes a cycle (4,096 / 130), or 315 bytes. About 7.3 KiB (7,483 bytes) of the 8 KiB ring is then in use, which leaves 22 lines. At 30 tags the figure is 7,995 bytes and 6 lines are left. When the ring is full the walker waits for space, which lowers the rate but does not stall the stream.

The metadata ring of 1 KiB holds the metadata of 128 blocks at 8 bytes or 32 blocks at 32 bytes, far more than needed. The staging ring holds at most 16 blocks (of 512 bytes), whose metadata takes at most 512 bytes.

The command FIFO of four entries is enough for one-block commands at the target rate. The walker takes a command about 231 cycles (1 + 220 + 10) before the engine reaches it, which at 130 cycles a command is two commands in flight and one waiting.

Head of line
~~~~~~~~~~~~

The last R beat of the oldest outstanding read must reach the media port within 10 cycles when nothing else contends (target, measured by test=latency). Its path has nine stages:

1. R port register
2. tag lookup
3. rotator stage 1
4. rotator stage 2
5. lane write register, the macro write
6. line-written pointer and read address
7. macro read and lane select
8. engine register
9. media register

One cycle is spare, and the staging hold on a read and write of one word can take it. The budget holds only because the record's earlier lines have already drained and a partly written last line may leave as a partial beat.

When the oldest outstanding read is a metadata read, its last beat leads to the block's metadata beat, which has nine stages as well:

1. R port register
2. tag lookup
3. rotator stage 1, whose register passes the read's end to the ring
4. rotator stage 2, in which the ring's written pointer takes the read's end
5. lane write register, the macro write, in whose cycle the engine sees the pointer and starts the fetch
6. metadata macro read
7. word capture
8. PI fields and tag checks, and the guard's step over metadata ahead of the PI
9. guard compare and the metadata beat, into the media register

Metadata of 24 or 32 bytes takes a second macro read and so the spare cycle. The step over metadata ahead of the PI starts from the captured words, so it adds no cycle.

Walker decision
~~~~~~~~~~~~~~~

The walker's decision compares the remaining bytes of both current descriptors and of the block, the 256-byte boundary and the next address, with 64-bit adders, in one cycle. It is the longest control path. Of the 909 ps cycle, 882 ps remain after the 27 ps setup uncertainty for clock-to-output, logic and setup, and the 5% derate takes its share of that. SLVT cells may be used on this path.

Size
~~~~

The plan counted about 50,000 cells. Synthesis of the frozen RTL of release 1.0 (commit 28d966c) at
NUM_TAGS = 30 gave 43,195 cells with the 12 macros, and the planned size was corrected to that
count. The RTL of release 1.1 (commit a8242be), with the respin's provisions, gives 43,456. The
split below is from a build of that RTL that keeps the units as modules and still optimises
across their borders (``make synth-units``), with the same total.

.. list-table::
   :header-rows: 1

   * - part
     - planned cells
     - synthesized cells
   * - ``pi_engine`` (CRC-16, CRC-64, PI check and insert)
     - 12,000
     - 14,886
   * - ``reseq``
     -
     - 7,317
   * - ``read_return`` with the rotator
     - 6,000
     - 5,195
   * - ``desc_queue``
     -
     - 4,899
   * - ``walker``
     -
     - 3,638
   * - ``read_issue`` with the tag table
     - 8,000
     - 1,863
   * - ``cmd_intake``
     -
     - 1,569
   * - ``regs``
     -
     - 1,048
   * - ``meta_staging``, ``staging``, ``cpl_gen``, ``apb_bridge``, synchronizers
     -
     - 1,630
   * - top level (ports, ties, macros)
     -
     - 1,411
   * - total
     - 50,000
     - 43,456

The parts without a planned figure were planned together at 24,000 cells. Nothing is padded
or cut to reach the planned count.

Clock insertion
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage, SS corner
     - ps
   * - input buffer
     - 25
   * - trunk and H-tree with repeaters
     - 80
   * - three levels of leaf buffers
     - 120
   * - local wire
     - 50
   * - clock gate
     - 45
   * - total, estimated
     - 320

The target is 350 ps of insertion delay, to match the flash channel that receives our output, and 80 ps of skew, at every corner and with the macros' clock pins included (both measured in the clock tree run). The estimate leaves 30 ps. To keep it, clock gates sit only at the last level and the trunk uses SLVT buffers.

Memories
--------

Each macro sits behind a wrapper with a behavioural model written by us, because the kit's models are stubs or have other ports. The wrappers expand byte write enables to the macros' bit masks.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - count
     - size (um)
     - area (um2)
     - use
   * - ``sram_2p_128x64``
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - 8 x 280.9 = 2,247.2
     - staging, lane k of even or odd lines
   * - ``sram_2p_64x64``
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 2 x 234.1 = 468.2
     - metadata ring, even or odd words
   * - ``sram_1p_64x256``
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - 2 x 1,556.1 = 3,112.2
     - descriptor queue, one per list
   * - total
     -
     - 12
     -
     - 5,827.5
     -

All macro signal pins are on the left edge on M4, and the power pins are M4 stripes across each macro. The kit gives the macros a typical timing view only (0.7 V, 25 C). Paths to or from a macro are therefore timed with a 10% derate, and each figure that rests on these paths (the staging write and read in the head-of-line path, the macro clock pins in the skew) is an estimate.

Floorplan
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - standard cells after scan
     - 7,200 um2
     - about 50,000 cells at 0.144 um2 on average
   * - macros
     - 5,830 um2
     - table above
   * - core area at 53% starting utilization
     - 24,580 um2
     - 13,030 / 0.53
   * - outline at 1.6:1, long side east-west
     - 198 x 124 um
     - 24,552 um2, 53.1%, ratio 1.60
   * - area outside the macros
     - 18,720 um2
     - cells at 38% there, before halos and channels

The outline is set again from the measured cell area at the first placement and is locked at RTL freeze. Positions below are in um from the core's southwest corner.

Macro placement
~~~~~~~~~~~~~~~

Macros go in facing pairs. Since the pins are on the left edge, the left macro of a pair is mirrored (MY) and the right one stays R0, and both pin edges face a shared channel. A channel must be at least 18 um wide, because the kit keeps rows 2 um away from a macro and a row shorter than 14 um gets no tap cells. The same rule holds for every other gap. Between two macro groups a gap is either at most 4 um (no rows) or at least 18 um, and a strip of rows between a macro and the core edge is at least 16 um. Two pairs abut back to back, where the edges carry no pins.

.. list-table::
   :header-rows: 1

   * - group
     - macros, west to east
     - size (um)
     - lower left (um)
   * - descriptor queues
     - 2 x 64x256: MY, channel, R0
     - 33.25 + 18 + 33.25 = 84.5 x 46.8
     - (18.0, 77.2), on the north edge
   * - staging lanes 0 and 1
     - 4 x 128x64: MY, channel, R0, MY, channel, R0
     - 2 x (8.36 + 18 + 8.36) = 69.4 x 33.6
     - (128.6, 90.4), on the north and east edges
   * - staging lanes 2 and 3
     - as lanes 0 and 1
     - 69.4 x 33.6
     - (128.6, 0.0), on the south and east edges
   * - metadata ring
     - 2 x 64x64: MY, channel, R0
     - 8.36 + 18 + 8.36 = 34.7 x 28.0
     - (93.9, 48.0), west of the engine

The gaps that result are 26 um between the descriptor pair and the north staging row, 1.2 um between the descriptor pair and the metadata pair, and 56.8 um between the two staging rows. The strip west of the descriptor pair is 16 um wide, 14 um of rows after the halo.

Units
~~~~~

The placement follows the data flow from the west edge to the east edge:

- The west band (x 0 to 15) holds the port registers for the command, descriptors and AR in its north half and R in its south half. About 650 scan flops of 0.36 um2 take 240 um2, 13% of the band.
- The descriptor queues sit in the northwest with ``desc_queue`` in their channel, and the walker, ``read_issue`` and ``tag_table`` south of them.
- ``read_return`` runs from the southwest toward the centre, and the rotator lies along the middle height, so its output reaches both staging rows in one stage. The rotator and the 64-bit CRC trees are bound by wire, because most bits cross every lane.
- The staging lanes fill the east end along the north and south edges. Their channels (four of 14 x 33.6 um of rows) take the lane write and read logic.
- ``reseq``, ``pi_engine`` and the media and completion registers sit between the staging rows against the east edge, in 69.4 x 52.8 um of rows. About 2,300 um2 of cells there gives 63% locally, above the average, and the rows west of the metadata pair take what does not fit.
- ``regs`` and ``apb_bridge`` sit in the south middle, near the APB pins.

Pins
~~~~

Pins on the west and east edges are on M4, and pins on the south edge on M5, at a pitch of two tracks, which gives 10.4 slots a um. M6 and M7 stay free for the router. (The plan had allowed M6 and M7 for pins too. The layout never needed them.) The spans are those of the layout, in um from the core's south or west edge.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - span (um)
     - pins a um, share of slots
   * - west, north half
     - command, descriptors, AR
     - 390
     - 62.0 to 121.0
     - 6.6, 64%
   * - west, south half
     - R
     - 266
     - 1.0 to 60.0
     - 4.5, 43%
   * - east
     - media, completion
     - 359
     - 35.6 to 86.4, between the staging rows
     - 7.1, 68%
   * - south
     - clocks and resets, scan, APB
     - 2, 35, 87
     - 1 to 5, 10 to 45, 55 to 117.1
     - 1.4 for APB, 13%

``core_clk`` and ``core_rst_n`` sit at the west end of the south edge. Power pins are on M9 (section Power).

Cells and layers
~~~~~~~~~~~~~~~~

We use LVT cells throughout and SLVT only on paths that need it, with a target of at most 25% of the cells in SLVT. Signals are routed on M1 to M7, and M8 and M9 carry power.

Clock tree
----------

``core_clk`` enters at the southwest corner, while the staging macros and the engine are at the east end. The insertion and skew targets therefore have to be met over a long trunk. We route the trunk ourselves from the pin to the core's centre at (99, 62), on M6 for east-west runs and M7 for north-south runs, with double spacing (64 nm). The rule was planned at double width too, but M6 and M7 allow wire widths of 32, 160 and 288 nm only, so the trunk runs at the single width of 32 nm. A trunk wire with its spacing blocks three tracks. From the centre an H-tree reaches four quadrant taps at (49.5, 31), (148.5, 31), (49.5, 93) and (148.5, 93), each 80.5 um away. The longest wire from the pin to a tap is therefore 161 + 80.5 = 241.5 um. Below each tap the tree builder drives the registers and the macros' clock pins, bounded by the skew target so that it does not trade skew for slack. The builder balances each tap's tree on its own, so the quadrants are then brought to one latency: while the mean arrival of one quadrant's sinks lies 14 ps (a pad buffer's delay) or more before the latest quadrant's, a pad buffer goes in behind that quadrant's tap.

``pclk`` gets its own small tree in the south, around ``apb_bridge``.

Power
-----

Cell rails are on M1 and M2, and the grid has straps on M8 (east-west) and M9 (north-south). The block's supply pins are the M9 straps. Via stacks reach down to the M2 rails and to the macros' M4 stripes. The strap pitch is chosen in the grid script to meet the drop target.

The static IR drop target is 3% of the supply on each rail (21 mV at the typical 0.7 V), counting each macro at its specified power:

.. list-table::
   :header-rows: 1

   * - macro
     - power each
     - total
   * - ``fakeregfile_128x64``
     - 3 mW
     - 24 mW
   * - ``fakeregfile_64x64``
     - 1.5 mW
     - 3 mW
   * - ``fakeram7_64x256``
     - 4 mW
     - 8 mW
   * - all macros
     -
     - 35 mW, 50 mA at 0.7 V

The logic's power comes from the activity of test=workload. The drop is a target, measured by the sign-off power run. The share of the limit in a hierarchy is given in the integration notes.

Test
----

Flops are swapped to scan flops after the floorplan. The kit's stock don't-use list bars the scan flops (SDF*) and clock gates (ICG*), so the flow sets its own list. After global placement the flops are stitched by location into 16 chains on ``core_clk`` and one on ``pclk``. The reset synchronizers and the first stage of each synchronizer stay out of the chains, and no chain ends on a synchronizer's first stage. ``scan_en`` gets a buffer tree of its own and drives the test enable of each clock gate, which lets gated flops shift. ASAP7 scan flops have only an inverted output. What a chain returns, and the ports, are in the interface note, section Scan.

Spare cells
-----------

Spares are placed after global placement, with their inputs tied:

- at least 2% of instances, which is 1,000 at 50,000 cells
- in every 25 um square of logic area, at least one spare flop and eight spare gates
- the gates are NAND2, NOR2, AOI22, AO22 (used as the multiplexer, since the kit has none), INV, TIEHI and TIELO
- spare flops hang on ``core_clk`` leaves (``pclk`` leaves in the APB area) and are in the scan chains

The logic area of about 18,720 um2 holds 30 squares of 25 um, and one flop and eight gates per square would give 270 spares. The 2% rule is the larger. The spares are placed at global placement, but the rule holds for the finished layout, whose instances are about 1.2 times as many (clock tree, hold and repair buffers), so the placing script counts the share against 1.2 times the instances at placement. In the base that needs about 136 groups of one flop and eight gates, which one group in each 12.5 um square (a quarter of the 25 um square) gives. The script may cut 10 um squares where 12.5 um squares give too few groups, since either size leaves a whole square inside each 25 um square of the rule.

Late changes
------------

Two changes wait on firmware qualification at the customer. The base tapes out without them, and the respin adds both:

1. On a guard or tag mismatch the base stops the command at the failing block. The respin instead keeps writing the command's remaining blocks with the guard's low bit inverted, so that later reads of them fail the guard check. This touches the guard compare, the PI insert select and the command stop in ``pi_engine``, the tightest logic at the east end.
2. The respin adds a sticky status bit, readable over APB, that is set when the metadata list ends short of the command's metadata length.

Each change must use 30 gates or fewer, all from spare cells. The respin adds, removes and moves no instance, the clock tree stays frozen, and the front-end layers of both GDS files must XOR clean. The respin is done when it closes on the base's placed cells alone, and it is proved equivalent to the patched RTL. The base's RTL and scripts stay as they are, and make still rebuilds the base. The respin is a script on the base's database, with its RTL change as a patch.

Release 1.1 reopened the base's RTL once, for the provisions below that let the respin give the failing block a failing guard (design review, row R3-1), and froze it again at commit a8242be. Since then the respin also changes the revision field of the ID register, so that firmware can tell the two revisions apart (interface note, Revision). It is a third change of its own.

Base provisions
~~~~~~~~~~~~~~~

The base provides for the changes as follows:

- The guard compare, the PI insert select and the command stop are plain logic in ``pi_engine``, with spares around them.
- The guard byte select has a kept term. Each byte of the metadata beat takes the computed guard where ``guard_mask | (guard_place & guard_take)`` holds, and ``guard_take`` is also XORed into bit 0 of both CRC states on their way into the guard bytes. ``guard_take`` is a register that holds 0 in the base. It gives the respin a select term for the failing block that comes from registers: the respin drives it from the registered tag flags (``tag_bad``, below) and ``poisoned``, never from the compare. The tag flags load on the same edge as the compare's inputs, and a metadata step can come in the first cycle in which they are valid. The select gains its time from depth alone: ``tag_bad`` is one gate on three registers, where the guard compare is a 64-bit compare followed by the check logic. No path here is a multicycle path.
- The combinational nets that the respin reconnects carry the ``dont_touch`` attribute in the RTL, so synthesis gives each of them gates of its own and keeps its name: ``tag_bad`` (``cmd_check & (apptag_bad | reftag_bad)``), ``check_step`` (a metadata step under the check action), ``step_fail`` (a failed check in the metadata step), ``load_clear`` (``cmd_load``), ``check_stop_next`` and ``check_last_next`` (the D terms of the two check registers), ``beat_fail`` (the beat's failed flag), ``result_load`` (the result register's load enable) and ``status_next`` (each STATUS bit's next value ahead of the reset). The layout keeps them out of repair, since remapping would merge them into their readers. Each drives one or two pins. ``load_clear`` enters ``check_stop_next`` although a failed step on a block before the last never meets a command load, so that the respin can read it there.
- The result register sits behind a clock gate. A load and a correction never meet, so the correction selects the register's data and ``result_load`` reaches only the gate's enable. Before this, ``result_load`` was a select into all 44 bits and held the command stop paths to 101.2 ps of slack against the 120 ps reserve below.
- The two registers that the respin reuses or overrides, ``check_stop`` and ``guard_take``, are cut at their QN pin. Repair may put buffers and inverters behind them, and the respin moves that whole tree.
- The paths through the changes close in the base with extra setup margin for the spares and their wires. For one spare gate the reserve is that of release 1.0: an AO22 takes about 56 ps at 5.8 fF from the kit's SS Liberty, two 25 um detours add about 4 ps of wire delay and about 15 ps on the drivers that now carry them, and with the 5% derate that is 119 ps, so we reserve 120 ps on the guard compare, insert select and command stop endpoints. On the ``guard_take`` select the respin puts two spares in place of the register's clock-to-output: a spare INV on the ``check_stop`` register's QN and then the AOI22, or ``tag_bad``'s own gate and the AOI22. The AOI22 drives the first level of the register's tree, some 26 pins and 20 fF once the buffer that feeds the scan chain stays behind, and takes about 90 ps there. With the INV's 38 ps and three detours (57 ps) the INV branch comes to 185 ps, or 194 ps with the derate, so the ``guard_take`` paths keep 200 ps. Repair sees each reserve as a maximum delay of the period less the reserve on exactly those paths (``flow/reserve.tcl``), and the own respin margin check holds the routed base to them. The routed trial below measures the changed paths.
- ``meta_short`` exists as a signal in the walker. It has no load in the base, and the base keeps its net through synthesis to give the respin a source. The layout removes the unloaded inverter that drives the net, so the respin inverts the flop's output with a spare INV.
- STATUS has free bits, and its read path to ``apb_prdata`` is kept live on every bit. The sticky bit then needs no new crossing. The flop of STATUS bit 1 (``status_q[1]``) sits on the ungated ``core_clk``, so the sticky bit needs no spare flop.
- Each bit of the ID register's revision field comes from a kept tie cell of its own (``g_revision[i].u_tie``). Repair would give a second pin of a tie net a tie cell of its own, which the respin would miss, so the layout keeps these cells and nets whole. The respin moves the read pins of bits 0 and 1 to spare cells of the other value.

Respin behaviour
~~~~~~~~~~~~~~~~

What the respin does at the ports and registers is given in the interface note, section Respin. We chose it for what firmware needs from it and for the few gates and paths that it touches:

- The failing block and every later block leave with a guard that fails a later guard check. Where a tag of the failing block fails, ``guard_take`` selects its computed guard with the low bit inverted. Where only its guard fails, the block keeps the host's metadata, whose guard fails already. Selecting on the guard compare as well would put the compare ahead of the select, which missed setup by 146.4 ps in release 1.0's routed trial, and it is not needed.
- Every later block takes the guard that it computes, with bit 0 of the last guard byte inverted, through the same term, since ``poisoned`` drives it too. The inversion comes from registers, never from the compare, and a later block with a bad guard of its own still leaves with a guard that fails.
- The completion and the error log give the first mismatch and the failing block's index, as in the base, so firmware finds the first bad LBA where it always has. The result register holds them to the end of the command. A later stop does not replace them, because the first failure in stream order names the status.
- META_SHORT takes STATUS bit 1, next to LOG_OVERFLOW and under the same W1C rule, where a set wins over a clear in the same cycle.
- The ID register reads REVISION 2.

The respin's RTL is the base's with the patch ``eco/rtl.patch``, which ``make eco-rtl`` applies to a copy in ``build/eco/rtl``. In ``pi_engine`` the check stop is gone. A new flag ``poisoned`` is set by a failed check and cleared by reset and by the next command's load, and in the layout it takes the flop of ``check_stop``. A check command loads the result at each metadata step as if the block were its last. The first failed check then corrects the result in the next cycle, in the way the base corrects a failure on the last block, and ``poisoned`` holds it from there. The base's ``guard_take`` register is left without loads, and ``guard_poison`` (``poisoned | tag_bad``) takes its place in the guard select and the inversion.

Change plan
~~~~~~~~~~~

The respin's layout script ``flow/respin.tcl`` (``make respin``) makes each cut by name, so it serves any build of this RTL. Two kinds of cut are used:

- A register's output. Every pin that the register's QN reaches, through the buffers and inverters that repair put behind it, moves to the spare, but for the scan chain's pin. The whole tree then carries the spare's value in the polarity that each pin had.
- A kept net. The net drives one or two pins and is kept out of repair in the base (``keep_respin_nets`` in the flow), so its name and its pins are those of the RTL. "Takes the loads" means that those pins move to the spare's output, and the net keeps its driver as a source for the spares.

Guard-continue takes 8 spare cells and no spare flop. The ``check_stop`` flop becomes ``poisoned``, so its QN reads ``~poisoned``.

.. list-table::
   :header-rows: 1

   * - cell
     - inputs
     - drives
     - function
   * - G1 TIEHI
     -
     - every load of QN of ``check_stop``
     - ``check_stop`` reads 0 in ``stop_now``, the engine state, ``item_ready``, the stop status and ``blocks_before``
   * - G2 INV
     - G1
     - the loads of ``beat_fail``
     - a failed check no longer sets the beat's ``failed`` or ``end_cmd``; every spare TIELO ties its own group's inputs, so the low comes from G1
   * - G3 INV
     - QN of ``check_stop``
     - G4, G8
     - ``poisoned``
   * - G4 NOR2
     - ``step_fail``, G3
     - G5
     - ``~(step_fail | poisoned)``
   * - G5 NOR2
     - G4, ``load_clear``
     - the loads of ``check_stop_next``
     - next value of ``poisoned``, ahead of the reset
   * - G6 AO22
     - ``step_fail`` with QN of ``check_stop``; the other pair on the spare's tie
     - the loads of ``check_last_next``
     - the result correction follows the first failed check on any block
   * - G7 AO22
     - ``result_load`` with QN of ``check_stop``, ``check_step`` with QN of ``check_stop``
     - the loads of ``result_load`` (the result clock gate's enable)
     - the result loads at every check step until the first failure, and holds from there
   * - G8 AOI22
     - ``tag_bad`` on both inputs of one pair, G3 on both of the other
     - every load of QN of ``guard_take``
     - ``~(poisoned | tag_bad)``, so that the whole tree behind the register selects the computed guard and inverts its low bit

META_SHORT takes 2 spare cells:

.. list-table::
   :header-rows: 1

   * - cell
     - inputs
     - drives
     - function
   * - S1 INV, near the walker
     - QN of ``u_walker.meta_short``
     - S2
     - ``meta_short``
   * - S2 AO22, near ``status_q[1]``
     - ``status_next[1]`` on one pair, S1 on the other
     - the loads of ``u_regs.status_next[1]``
     - the set term of STATUS bit 1, ahead of the reset

The revision field takes 2 spare cells. R1, a TIEHI, takes the loads of bit 1's tie cell, and R2, an INV on R1, those of bit 0's. The three changes together take 12 spare cells: two TIEHI, one AOI22, three AO22, two NOR2 and four INV.

The routed trial of the three changes (``make respin`` on the base of release 1.1, run respin-2 in runs/) gives the worst slack through each net that a spare drives, from the router's timing with extracted wires, setup at SS and hold at FF. G1, G2, R1 and R2 drive constants.

.. list-table::
   :header-rows: 1

   * - spare
     - path
     - setup (ps)
     - hold (ps)
   * - G3, G8
     - ``poisoned`` and ``tag_bad`` into the ``guard_take`` tree, to the media beat
     - 152.2
     - 92.6, 80.5
   * - G4, G5
     - ``step_fail``, ``poisoned`` and ``load_clear`` to ``poisoned``
     - 195.6, 189.8
     - 92.6
   * - G6
     - ``step_fail`` to ``check_last_failed``
     - 221.3
     - 59.7
   * - G7
     - ``result_load`` and ``check_step`` to the result clock gate
     - 219.1
     - 103.9
   * - S1, S2
     - ``meta_short`` and STATUS bit 1's next value to ``status_q[1]``
     - 625.1, 290.4
     - 46.4

The ``guard_take`` paths have 303.9 ps in the base, so the respin's two spares there take 151.7 ps of the 200 ps reserve. The whole respin has +36.6 ps of setup at SS and +10.0 ps of hold at FF in the same timing, the same as the base, so no path that the changes touch comes near the worst. The sign-off run of the respin gives the final figures (runs/ release 1.1 record).

``make respin-checks`` counts 8, 2 and 2 spare cells and no instance added, removed, moved or resized, finds the front-end layers of both GDS files equal, proves the synthesized patched RTL equal to the patched RTL and the respin's netlist equal to that synthesis (with the reused flop given the patched RTL's name ``poisoned``), and shifts all 17 scan chains of the respin's netlist.

Respins of the derived builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 the 1.2 GHz grade and both derivatives have a respin of their own, so that a controller built on any of them can take the late changes. Each is made exactly as the base's: the same script on the build's own final database (``make fast-respin``, ``make compact-respin``, ``make lp-respin``, each in ``build/GRADE/respin``), the same three changes from the build's own spares, and the same rules and checks. Their sign-off names are ``pembroke_sgl_fast_respin``, ``pembroke_sgl_compact_respin`` and ``pembroke_sgl_lp_respin``, with their build's locked limits and period.

The patches ``eco/rtl.patch`` and ``eco/tb.patch`` apply unchanged to a copy of each build's sources. The grade's copy is synthesized at 833 ps, and the low-power derivative's copy takes its own macro wrappers from its file list. The compact derivative has the base's netlist, so its respin is proved against the base's patched RTL and its synthesis. Each respin's testbench runs at its build's period.

The script finds every edit point by its RTL name or by a query, never by a netlist name, since each synthesis names its cells afresh. The cells whose connections a respin changes differ from build to build, so the script writes them out, and the respin's sign-off configuration includes that list as its frozen exceptions (``signoff/NAME.except.toml``, generated). ``make respin-except`` fails when the committed list is not the last run's.

One case is new in the derived builds. In the compact derivative, two inverters in series behind ``guard_take``'s QN feed both the scan chain and logic. They stay on the chain, and their logic loads move to the inverse of the new select, which one more spare INV gives. Guard-continue there takes 9 spares. The base, the grade and the low-power derivative have no such inverter.

Each respin also gets three checks that the base's respin now runs too. ``make respin-paths`` gives the worst setup at SS and hold at FF through every net that the respin adds, on its extracted wires, with the routed length against the pins' box. A net that no timed path crosses passes only when a tie cell, or an inverter on a tie cell, drives it. ``make respin-clock-tree`` holds the frozen tree to the clock tree limits, and ``make respin-views`` writes the respin's views, whose LEF must equal its build's pin for pin.

1.2 GHz grade
-------------

A controller that runs ``core_clk`` at 1.2 GHz takes a faster grade of the base. The grade has the base's RTL of release 1.1 (commit a8242be), macros, outline, pins, layers, power grid limits, scan chains and spare cell rules, and is laid out again for ``core_clk`` at 833 ps at SS. Everything that the block presents to its neighbours stays as it is: the port budgets in ps, the uncertainty, ``pclk`` at 200 MHz, scan shift at 100 MHz, and the insertion, skew, SLVT and IR limits. Its abstract has every pin of the base's at the same place, layer and shape, so that the chip can take either grade.

Both targets in cycles hold at either grade, since no stage of the pipeline changes. In ns they become:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz
     - 1.2 GHz
   * - ``core_clk`` period
     - 909 ps
     - 833 ps
   * - host read latency that 130 cycles a block holds (220 cycles)
     - 200 ns
     - 183 ns
   * - host data rate at 130 cycles a block
     - 34.7 GB/s
     - 37.8 GB/s
   * - head-of-line latency (10 cycles)
     - 9.1 ns
     - 8.3 ns
   * - macro power for the drop count (128x64, 64x64, 64x256)
     - 3, 1.5 and 4 mW
     - 3.3, 1.65 and 4.4 mW

A host that takes longer than 183 ns to return a read costs the 1.2 GHz grade its rate sooner than the base, because the tags cover 220 cycles in either grade.

The grade's build differs from the base's only in the period and in the power that the drop estimate at placement counts. Synthesis runs again at 833 ps, since the adders and compare trees that it builds depend on the clock, and every later stage takes the same scripts and settings. The constraints read the period from the grade, so both grades use one SDC per mode. The respin reserves of ``flow/reserve.tcl`` hold in the grade too, as 120 ps and 200 ps of slack at 833 ps, and the own respin margin check measures the grade against them. The grade's respin is described under Late changes (Respins of the derived builds).

The walker decision keeps its one cycle. Of the 833 ps, 806 ps remain after the setup uncertainty. In the grade's first layout the worst path was again the walker's count update. Since its clock tree has its quadrants balanced, the worst setup path at SS is the input ``desc_valid`` into the descriptor queue's count, at +53.8 ps in the release run of release 1.3 (runs/ 1.2 GHz grade record).

Compact derivative
------------------

A controller whose floorplan gives the block less room takes a compact derivative of the base. It has the base's RTL of release 1.1 (commit a8242be) and the base's netlist, synthesized for ``core_clk`` at 909 ps with the same settings, and every limit of the base except the die area: the same clocks, port budgets, modes, scan, insertion and skew, SLVT share, layers, drop target, spare rules and cycle targets. The same 12 macros are placed in a new arrangement, and the pins keep their edges and their order along each edge at new positions. Its abstract is its own. The derivative keeps every respin provision of the base (the spares, the kept nets, the tie cells of the revision field and the reserves), measured on its own layout. Its respin is described under Late changes (Respins of the derived builds).

Outline
~~~~~~~

The outline is set from the frozen netlist at the floorplan (base floorplan of release 1.1: 6,913.0 um2 of cells and 5,827.5 um2 of macros, 12,740.5 um2 in all).

.. list-table::
   :header-rows: 1

   * - item
     - base
     - compact
   * - starting utilization
     - 53%
     - 65%
   * - core area needed
     - 24,040 um2
     - 19,601 um2
   * - die on the row (0.27 um) and site (0.054 um) grid, 1.6:1
     - 198.72 x 124.2 um
     - 179.712 x 112.32 um (416 rows, 3,328 sites)
   * - die area
     - 24,681 um2
     - 20,185 um2, 18.2% less
   * - core, with 1.08 um margins
     - 196.56 x 122.04 um
     - 177.552 x 110.16 um, 19,559 um2
   * - utilization at the floorplan
     - 53.1%
     - 65.1%

The next row up (417 rows, 180.144 um wide) would give 20,282 um2, over the 20,190 um2 limit.

Macro placement
~~~~~~~~~~~~~~~

The rules of the base hold: facing pairs with 18 um channels, gaps between groups of at most 4 um or at least 18 um, at least 16 um between a macro and a core edge that it does not touch (14 um of rows after the 2 um halo, the tap limit), and back-to-back pairs where the edges carry no pins. At 65% the north edge has 177.6 um for the descriptor pair (84.5 um), the north staging row (69.44 um) and the west band. With a 16 um band the gap between the descriptor pair and the staging row would be 7.6 um, which the gap rule forbids, so the two groups abut back to back and the band takes the rest (23.6 um). The south staging row moves 16 um off the east edge, so that a strip of rows along the east edge reaches from the south edge to the north staging row. The metadata pair abuts the south staging row back to back on its west, on the south edge.

Positions are the lower left corners in um from the core's southwest corner. The y of a macro is rounded to the M4 track (0.048 um) toward the inside of the core, as in the base.

.. list-table::
   :header-rows: 1

   * - group
     - macros, west to east
     - size (um)
     - lower left (um)
   * - descriptor queues
     - 2 x 64x256: MY, channel, R0
     - 84.5 x 46.8
     - (23.612, 63.336), on the north edge, abutting the north staging row
   * - staging lanes 0 and 1
     - 4 x 128x64: MY, channel, R0, MY, channel, R0
     - 69.44 x 33.6
     - (108.112, 76.536), on the north and east edges
   * - staging lanes 2 and 3
     - as lanes 0 and 1
     - 69.44 x 33.6
     - (92.112, 0.024), on the south edge, 16 um from the east edge
   * - metadata ring
     - 2 x 64x64: MY, channel, R0
     - 34.72 x 28.0
     - (57.392, 0.024), on the south edge, abutting the south staging row

The gaps that result are 42.9 um between the two staging rows (base 56.8 um), 35.3 um between the metadata pair and the descriptor pair, and 29.7 um between the descriptor pair and the south staging row where they overlap in x.

Units
~~~~~

The data flow runs west to east as in the base. The engine is the largest part of the logic: at the floorplan ``pi_engine`` has 2,249 um2 of cells and ``reseq`` 1,363 um2, more than half of the 6,913 um2 (make synth-units on the frozen RTL). The base's cells grew by a factor of 1.32 from the floorplan to the finished layout (scan, repair, the clock tree, hold buffers and spares), and the table applies the same factor to each unit.

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - units
     - cells at the end (um2)
     - fill at the end
   * - east: between the staging rows, the east strip, the staging channels and the rows south of the descriptor pair's east end
     - 5,660
     - ``pi_engine``, ``reseq``, ``cpl_gen``, lane logic
     - 4,830
     - 85%
   * - middle, between the metadata and descriptor pairs (34.7 x 31.3 um)
     - 1,090
     - the walker, the rotator, engine logic that spills west
     - 650 and the spill
     - 60% before the spill
   * - west band (21.6 x 110.2 um) and southwest below the descriptor pair (33.8 x 61.3 um)
     - 4,450
     - port registers, ``read_return``, ``read_issue`` with the tag table, ``cmd_intake``, ``regs``, ``apb_bridge``
     - 2,960
     - 67%
   * - descriptor and metadata channels
     - 1,100
     - ``desc_queue``, ``meta_staging``
     - 1,200
     - at the limit, spills into the band and the middle
   * - the rest (clock tree, hold buffers and spares outside the units)
     -
     -
     - 1,090, spread
     -
   * - total
     - 12,300
     -
     - 9,120
     - 74%

The engine alone would fill the east rows to 85%. The placement therefore spreads the logic before it grows: global placement runs at a target density of 0.70, 1.1 times the average at placement (7,770 um2 of scanned cells in 12,300 um2 of rows, 63%), so that the engine moves about 600 um2 into the middle region. The east then ends near 75%, the middle near 70% and the west near 67%. Each placement is judged by its congestion map and the density of its regions before a run goes on. If the east still overflows, the next step is to give the engine more rows (the metadata pair moves into the middle region), not a higher density.

Pins
~~~~

Pins keep the base's edges and order along each edge, and the base's layers: the layout puts every pin on the west and east edges on M4 and every pin on the south edge on M5, and leaves M6 and M7 to the router. The shares count slots at a pitch of two tracks, 10.4 a um on M4 or M5, for both layouts.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - span (um from the core's south or west edge)
     - pins a um, share of slots (base)
   * - west, north half
     - command, descriptors, AR
     - 390
     - 56.08 to 109.16
     - 7.3, 71% (6.6, 64%)
   * - west, south half
     - R
     - 266
     - 1.0 to 54.08
     - 5.0, 48% (4.5, 43%)
   * - east
     - media, completion
     - 359
     - 1.0 to 74.56, the east strip and the rows between the staging rows
     - 4.9, 47% (7.1, 68%)
   * - south
     - clocks and resets, scan, APB
     - 2, 35, 87
     - 1 to 5, 8 to 26, 29 to 47.39 (10 um short of the metadata pair)
     - 4.7 for APB, 45% (1.4, 13%)

The east pins now span the east strip as well, which takes their density below the base's. The command, descriptor and AR half of the west edge is the densest, at 71% against the base's 68% on its east edge, and its routing is judged at global route. No pin faces a macro edge.

Clock tree
~~~~~~~~~~

The trunk and H-tree follow the base's rule from the core's size. The centre is at (88.8, 55.1) and the taps at (44.4, 27.5), (133.2, 27.5), (44.4, 82.6) and (133.2, 82.6), each 71.9 um from the centre. The trunk runs north on M7 from the clock pin to the middle height and east on M6 below the descriptor pair and above the metadata pair, so no trunk wire runs under a macro's halo. Three taps fall on macros or halos, as in the base, and are legalized to the nearest rows: the northwest tap lies 12.5 um inside the west descriptor queue and moves about 14.5 um, to the descriptor channel or the rows below the pair, and the northeast and southeast taps move less. The longest wire from the pin to a tap is then about 140.8 + 71.9 + 14.5 = 227 um, against 241.5 um in the base, and the trunk's share of the insertion estimate falls from 80 to about 75 ps (315 ps in all, against the 350 ps target). The clock tree run gives the legalized positions, the insertion and the skew.

Power
~~~~~

The grid keeps the base's straps and pitches (M8 and M9 every 5.4 um alternating, the macro grid's M5 and M7 straps), since the drop depends on the strap pitch and the distance to the supply, not on the outline. The power is the same 125.9 mW at the workload, 35 mW of it in the macros at the specification's powers. The macros keep their size and straps, and the logic's 90.9 mW falls on 12,300 um2 of rows instead of about 16,800 um2, 1.37 times the current a um2. The base dropped 1.16% on VDD and 1.01% on VSS (release 1.1 run), so the estimate for the derivative is about 1.6% and 1.4%, under the block's 3% share (integration notes, Power). The drop estimate at placement and the sign-off's drop analysis measure it.

Spare cells
~~~~~~~~~~~

The rules and the placing script are the base's. The core is 8 by 5 squares of 25 um, counting the part squares at its north and east edges, and 34 of them hold rows. The 2% rule sets the count, about 1,230 of 61,000 instances, which is about 137 groups of a flop and eight gates. The script splits the 25 um square until the groups reach that share, which here means one group in about every 9.5 um square of logic. The floorplan check then requires a spare flop and eight spare gates in every 25 um square that holds logic, the east part column included.

Build
~~~~~

The derivative is built with ``GRADE=compact``. It reads the base's netlist and its equivalence proof, and the layout scripts take the settings of ``flow/grade_compact.tcl`` (outline, macro arrangement, pin spans and placement density). The base's and the 1.2 GHz grade's layouts do not change.

Low-power derivative
--------------------

A controller with a tighter power budget takes a low-power derivative of the base. It has the base's function, interfaces, outline, pins and macros at 1.1 GHz, and every limit of the base, with its power at the sustained workload (test=workload) at 100 mW or less, at least 20% under the base's 126.0 mW. Its abstract has every pin of the base's at the same place, layer and shape. The derivative keeps every respin provision of the base (spares, kept nets, the tie cells of the revision field and the reserves), measured on its own layout. Its respin is described under Late changes (Respins of the derived builds).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The split below is that of the base's power run in the release run of release 1.3, made by ``scripts/power_split.py`` from the run's instance table and activity. Every figure rests on the macros' typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - macro clock pins (22 pins, 1.345 pJ an edge each, every cycle)
     - 65.10
   * - macro other pins
     - 0.21
   * - macro leakage
     - 1.55
   * - macro power of the specification (Power section, 35 mW in all)
     - 35.00
   * - clock network (trunk, tree, clock gates, macro clock buffers)
     - 5.34
   * - registers
     - 9.06
   * - combinational logic and buffers
     - 9.72
   * - total
     - 125.99

The specification's 35 mW of macro power is fixed, and the logic takes 24.1 mW in all, so the 26 mW that the goal asks for can only come from the macro clock pins. Each two-port register file has a read and a write clock pin, and each descriptor queue has one, all on the free-running ``core_clk``. The macros are accessed in part of the cycles only. In the same workload the enables are high in these shares of the cycles:

.. list-table::
   :header-rows: 1

   * - macros
     - clock pins
     - enable high
     - clock pin power now
     - clocked only when enabled
   * - staging, 8
     - read, write
     - read 44.8%, write 44.8% to 50.7% by lane
     - 47.34
     - 21.69
   * - metadata ring, 2
     - read, write
     - 0.7%
     - 11.84
     - 0.08
   * - descriptor queues, 2
     - one
     - 0.2%
     - 5.92
     - 0.01
   * - total
     -
     -
     - 65.10
     - 21.78

Clocking each pin only in the cycles of its access saves 43.3 mW. The 22 clock gates, sized to ICGx8DC, take about 0.17 mW at their clock pins, which toggle every cycle, and the base's 12 macro clock buffers are no longer built, so the estimate for the derivative is 126.0 - 43.3 = 82.7 mW, with 17 mW of margin under the goal. No other change to the RTL or the layout is planned. Should the first layout miss the goal, the next measure comes from that layout's own split. The first layout (run lp-1) measured 82.70 mW, with the macro clock pins at 21.78 mW as estimated (runs/ lp-1 record).

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro clock pin gets a clock gate of its own (``clock_gate``, the kit's ICG), inside the macro's wrapper, whose enable is exactly the access enable that the macro pin already receives:

.. list-table::
   :header-rows: 1

   * - wrapper
     - gate
     - enable
     - where the enable comes from
   * - ``sram_2p_128x64`` (staging)
     - write clock
     - ``wr_en``
     - the lane write register in read_return (``stg_wr_even`` or ``stg_wr_odd`` and the line's byte enables), through an OR of the lane's eight byte enables and an AND
   * - ``sram_2p_128x64`` (staging)
     - read clock
     - ``rd_en``
     - reseq's read request (``stg_rd_valid``), the line's parity, the compare against the line written in the same cycle, and the core reset
   * - ``sram_2p_64x64`` (metadata)
     - write clock
     - ``wr_en``
     - the metadata write register in read_return, through an OR of the word's byte enables and an AND
   * - ``sram_2p_64x64`` (metadata)
     - read clock
     - ``rd_en``
     - the engine's fetch register (``fetch_rd``)
   * - ``sram_1p_64x256`` (descriptor queue)
     - clock
     - ``en``
     - the queue's ``mem_en`` register

The derivative's RTL differs from the base's only in these three wrappers, and the file list chooses them: ``design_lp.json`` names the derivative's wrappers (``rtl/lp/``) where ``design.json`` names the base's, with the same module names and ports. No file of the base's file list changes. The layout scripts are shared, and the one step that the gates need (sizing a gate that drives a single macro pin) finds no such gate in the base, the 1.2 GHz grade or the compact derivative. ``make released-check`` holds the synthesized netlists and final DEFs that ``make signoff`` rebuilds for those builds and the respin to the hashes of the release 1.3 run, which are kept in ``flow/released.sha256``.

These points were settled before the RTL:

- Read after a stopped read clock. The macros' outputs change only on a read clock edge with the read enable high, so with the enable low they hold the last word read. A gated read clock stops exactly in those cycles, so the read data is the same as the base's in every cycle. The logic uses read data only in the cycle after an accepted read (reseq's ``main_data`` and ``skid_data``, the engine's ``raw`` words, the descriptor queue's head fill), so this holds for any macro that keeps its output while its read clock stops, which a latch- or flop-based read port does.
- Write in the first cycle after a stall. The write enable comes from registers, and the gate passes the edge at the end of the cycle in which the enable is high. A write in the first cycle after any number of idle cycles is therefore clocked like any other.
- Enable timing. The gate takes its enable on the rising edge at its own clock pin, which comes earlier than the edge at the macro by the gate's delay. The clock tree stage sizes the gate to ICGx8DC (see Clock tree below), which needs its enable 60 to 92 ps ahead of that edge at SS, where the macro needs 50 ps. The staging write enable is not on the rotator's path: the rotator ends at the lane write register, and the gate's enable is that register's output through an eight-input OR and an AND. The tightest enable is the staging read enable, with +231 ps of setup slack at SS at the macro pin in the base (release 1.3 run, from ``u_reseq.main_item``, an estimate since it rests on the macro's typical view), so about 231 + 50 - 35 - 92 = 154 ps remain at the gate. The metadata and queue enables are register outputs, with at most an OR of byte enables and an AND behind them. The sign-off timing checks each gate's enable as a clock-gating check at every corner.
- Scan shift. The gates' test enable is tied low. The macros are in no chain and hold no flop behind their gates, so the rule that ``scan_en`` opens every clock gate (which lets gated flops shift) has nothing to serve here. In shift mode each macro clock then passes an edge exactly in the cycles where the access enables, driven by shifting flops, are high, and the base's macros act on exactly those edges, so the macros behave as in the base. Routing ``scan_en`` to the gates would change the files of ``meta_staging``, ``desc_queue``, ``staging`` and the top, which the base shares.
- Reset. The gates' enables are not forced on in reset. The rule for the other gates exists so that synchronous resets reach gated flops, and a macro has no reset. The registers behind the enables reset synchronously, so a beat that the lane write register holds in the cycle in which the reset asserts is still written, and from the next edge on every enable is low. The staging read enable also takes the core reset, which asserts asynchronously, and that can shorten the read clock pulse of that one cycle, as it can violate the read enable's setup at the base's macro pin. The read data of that cycle is thrown away with the rest of reseq's state, and the macros' words are not changed by a read. The logic reserves and writes every line and word before it reads it after reset, as in the base.
- Respin. The guard compare, the PI insert select and the command stop in pi_engine do not change, nor do the spare rules, kept nets and tie cells. The reserves of ``flow/reserve.tcl`` are measured by the respin margin check on the placed and routed derivative.
- Clock tree. The 22 gates are sinks of the quadrant trees at the last level, like the other clock gates, and each drives its macro clock pin directly. The clock tree stage sizes each of them to the kit's ICGx8DC, which takes 31 to 38 ps into the 25 fF pin at SS (17 to 20 ps at FF), against 131 ps for the ICGx1 of the RTL. The pin's 25 fF comes from the macro's typical view. The base's macro clock buffers (BUFx12f, about 46 ps into a register file's two pins) are not built, since no macro pin is left on the free clock net. The insertion at a macro pin is therefore the tree's delay to its gate plus about 35 ps, no more than the base's tree delay plus its buffer, and the insertion estimate stays about 320 ps against the 350 ps target. The tree builder balances the gates against the registers, counting the delay below each gate as it does for the register clock gates, and the skew target of 80 ps includes the macro pins.
- Activity. The power run simulates the final netlist, so the gated clock nets carry their simulated toggles. ``scripts/power_split.py`` prints each macro clock pin's share of cycles with an edge beside its enable's share, and with ``--gated`` it fails when a pin has edges in more cycles than its enable is high. An enable wider than the access changes no output, so the testbench and its mutants cannot see it, and this is the check that does, on the derivative's whole sign-off run.
- Spare flops. The spare script connects each spare flop's clock to the ``core_clk`` or ``pclk`` net itself, never to a gate's output, so no flop sits behind a macro gate. A flop there would drop bits in shift, since the gate's test enable is low, and the scan shift check of the placed and routed derivative would fail.

Build
~~~~~

The derivative is built with ``GRADE=lp`` from its own file list, with its own synthesis and equivalence proof, in ``build/lp/``. The layout takes the base's scripts and floorplan, and ``flow/grade_lp.tcl`` holds the settings that differ by stage (the power for the drop estimate at placement). Its sign-off configuration is ``signoff/pembroke_sgl_lp.toml``. The testbench runs unchanged on its RTL and netlists.

Error log
---------

A stopped command pushes an entry (command identifier, status and the failing block's index) into an eight-entry log in the core domain. Firmware reads the head and then pops it by writing ERRLOG_POP. Because the pop is a write and not a side effect of the read, a pclk reset between the read and the pop loses no entry. A command that pushes an entry and finds the log full sets LOG_OVERFLOW, and its entry is lost. In the respin a command with a PI mismatch pushes its entry at its end, without a stop. The registers are in the interface note, section Registers.
