Pembroke-SGL interface
======================

Pembroke-SGL takes a write command and its keyed SGL descriptors, reads the host data and metadata over AXI4, and sends the extended-LBA stream to the flash channel with the protection information checked or inserted. This note gives what can be seen at the ports and registers. Every port but the APB port and scan is on ``core_clk``. The APB port is on ``pclk``, which is asynchronous to ``core_clk``.

Ports
-----

All valid/ready ports follow the usual rule: a transfer happens in a cycle where valid and ready are both high, valid never waits for ready, and the data holds while valid is high and ready is low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``pclk``
     - in
     - 1
     - APB clock, 200 MHz
   * - ``presetn``
     - in
     - 1
     - APB reset, asynchronous, active low
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command context handshake
   * - ``cmd_data``
     - in
     - 128
     - command context (table below)
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - descriptor handshake
   * - ``desc_data``
     - in
     - 128
     - keyed SGL data block descriptor
   * - ``desc_meta``
     - in
     - 1
     - 1: the descriptor belongs to the metadata list
   * - ``desc_last``
     - in
     - 1
     - last descriptor of its list for the command
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - AXI4 read address handshake
   * - ``axi_arid``
     - out
     - 5
     - tag: 0 to NUM_TAGS-1 for data, 30 and 31 for metadata
   * - ``axi_araddr``
     - out
     - 64
     - host byte address
   * - ``axi_arlen``
     - out
     - 8
     - beats minus one
   * - ``axi_arsize``
     - out
     - 3
     - 5 (32 bytes) for data reads, 3 (8 bytes) for metadata reads
   * - ``axi_arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``axi_arlock``, ``axi_arcache``, ``axi_arprot``, ``axi_arqos``
     - out
     - 1, 4, 3, 4
     - 0, 4'b0010, 3'b000, 0
   * - ``axi_aruser``
     - out
     - 32
     - the descriptor's key
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - AXI4 read data handshake
   * - ``axi_rid``
     - in
     - 5
     - tag of the read
   * - ``axi_rdata``
     - in
     - 256
     - read data, byte lanes by address
   * - ``axi_rresp``
     - in
     - 2
     - 0 or 1: good; 2 or 3: error
   * - ``axi_rlast``
     - in
     - 1
     - last beat of the read
   * - ``media_valid``, ``media_ready``
     - out, in
     - 1, 1
     - media beat handshake
   * - ``media_data``
     - out
     - 256
     - 32 bytes, byte k on bits 8k+7 to 8k
   * - ``media_be``
     - out
     - 32
     - byte enables
   * - ``media_last``
     - out
     - 1
     - last beat of an extended LBA
   * - ``media_end``
     - out
     - 1
     - last beat sent for the command
   * - ``media_abort``
     - out
     - 1
     - the extended LBA that this beat closes has failed
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - completion handshake
   * - ``cpl_data``
     - out
     - 64
     - completion (table below)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - write data and byte strobes
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - APB response
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - chains 0 to 15 on ``core_clk``, chain 16 on ``pclk``

Command context
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - command identifier
   * - 63:16
     - starting LBA
   * - 79:64
     - number of blocks, zero-based
   * - 81:80
     - LBA format index (register LBAF0 to LBAF3)
   * - 83:82
     - PI action: 0 pass, 1 check, 2 insert, 3 reserved (acts as pass)
   * - 99:84
     - expected or inserted application tag
   * - 115:100
     - application tag mask (1: the bit is checked)
   * - 127:116
     - reserved, ignored

The format is looked up in the LBAF register when the command is accepted. A format with PI type 0, or with less metadata than its PI size, has no PI, and every action then acts as pass.

Descriptors
-----------

Each descriptor is the NVMe keyed SGL data block descriptor: address in bytes 0 to 7 (bits 63:0), length in bytes 8 to 10 (bits 87:64), key in bytes 11 to 14 (bits 119:88), and the identifier in byte 15, which is not checked. A descriptor of length 0 is consumed and read from nowhere. Addresses and lengths of both lists may have any byte alignment.

Every command has a data list. It has a metadata list unless the format's metadata size is 0, or the PI action is insert and the metadata size equals the PI size; then the engine builds the whole metadata and the host sends no metadata descriptors. A list may be longer than the command needs. Descriptors beyond the command's length are consumed up to ``desc_last`` and ignored.

The descriptors of a command follow its context on the port, both lists merged in walk order: each descriptor is placed by the block in which its first byte falls (data bytes for the data list, metadata bytes for the metadata list), in ascending block order, and a metadata descriptor goes before a data descriptor that starts in the same block. Within each list the order is the list's own. Descriptors beyond the command's length go after all others of the command, in either order. With this order both 128-entry queues drain whatever the list lengths. ``desc_ready`` is high when both queues have room, except in the first cycle after the core reset synchronizer releases, when it is still low.

The command and descriptor ports are independent, so a command's descriptors may arrive before its context is accepted, and a context may be accepted before the previous command's descriptors have all arrived. A descriptor of length 0 takes the place of the block where its list's previous descriptor ended (block 0 for the list's first). When that descriptor ends on a block end, either that block or the next one is allowed.

LBA formats
-----------

An extended LBA is the block's data (512 or 4,096 bytes) followed by its metadata (0, 8, 16, 24 or 32 bytes). The PI is 8 bytes (16-bit guard) or 16 bytes (64-bit guard), in the first or the last bytes of the metadata. All PI fields are big-endian.

.. list-table::
   :header-rows: 1

   * - PI size
     - guard
     - application tag
     - reference tag
   * - 8 bytes
     - bytes 0 to 1, CRC-16 T10-DIF
     - bytes 2 to 3
     - bytes 4 to 7, 32 bits
   * - 16 bytes
     - bytes 0 to 7, CRC-64 NVMe
     - bytes 8 to 9
     - bytes 10 to 15, 48 bits (storage tag size 0)

- CRC-16 T10-DIF: polynomial 0x8BB7, initial value 0, not reflected, no final XOR. The check value over the ASCII string ``123456789`` is 0xD0DB.
- CRC-64 NVMe: polynomial 0xAD93D23594C93659, initial value all ones, reflected in and out, final XOR all ones. The check value is 0xAE8B14860A799888.
- The guard covers the block's data and, when the PI sits in the last bytes of the metadata, the metadata bytes ahead of the PI. With the PI in the first bytes, it covers the data alone.
- The reference tag of block b of a command is the low 32 or 48 bits of the starting LBA plus b (type 1).

PI actions
----------

.. list-table::
   :header-rows: 1

   * - action
     - metadata sent
     - checks
   * - pass
     - the host's, unchanged
     - none
   * - check
     - the host's, unchanged
     - guard, then application tag under the mask, then reference tag; the first that fails names the status
   * - insert
     - the host's with the PI replaced, or the PI alone when the host sends no metadata
     - none; the block writes the guard it computed, the command's application tag and the reference tag

No application or reference tag value disables the checks.

Host reads
----------

Data reads take 32-byte beats (``axi_arsize`` = 5) and metadata reads 8-byte beats (``axi_arsize`` = 3). A read never crosses a 256-byte host address boundary or a descriptor's end. A data read carries at most 256 bytes and a metadata read at most 128. When the command has a metadata list, a data read also ends at the end of the last block whose metadata reads have all been issued, so no data read reaches a block before that block's metadata reads. It crosses every other block end. The first beat's address is the read's byte address and may be unaligned, as AXI4 allows for INCR bursts. A narrow metadata beat carries its 8 bytes on the byte lanes of its own address. A command's first metadata read is issued before its first data read. Each later one is issued once the data reads come within 16 KiB of data of the end of the blocks whose metadata has been read, and no metadata read runs further ahead than the 128-word metadata ring allows.

Reads of both kinds are issued in walk order, and every read of a command is issued before any read of the next command. Completions may return in any order between IDs, and beats of different IDs may interleave. ``axi_rready`` is high whenever the block is out of reset, since every read has its staging space reserved at issue.

Host read latency is counted from the cycle of the AR handshake to the cycle of the read's last R beat. At 220 cycles of latency, 4,096 + 8 byte blocks with 8-byte PI leave at one block per 130 cycles in steady state, with data descriptors that lie on 256-byte boundaries or are at least 16 KiB long at any byte address and of any length, metadata descriptors that do not cross a 256-byte boundary, and the media port always ready. For this figure a read's last beat is due 220 cycles after its AR handshake, and comes later only while R carries beats of older reads. A one-block command whose metadata descriptor crosses a 256-byte boundary takes two metadata reads, and the two metadata IDs then hold the next command's reads back. A 4 KiB descriptor off a 256-byte boundary takes 17 reads, which 28 tags carry at 135 cycles a block. The last R beat of the oldest outstanding read reaches the media port in at most 10 cycles when nothing else contends. When that read is a metadata read, the metadata beat of the block that waits for it is accepted 9 cycles after the last R beat with 8 or 16 bytes of metadata and 10 cycles after it with 24 or 32 bytes. A beat of another read that is written to the same staging line within two cycles of that last beat counts as contention, since the line is then held back a cycle to avoid reading and writing one SRAM word at once. So do the metadata beat of a block that ends inside the read and the guard steps ahead of it.

The last byte of a read that crosses the end of a block with metadata then reaches the media port in the cycles below, counted from the read's last R beat when nothing else contends, with the check action.

.. list-table::
   :header-rows: 1

   * - metadata and PI
     - cycles from the last R beat to the media port
   * - no PI, 8 to 32 bytes
     - 10
   * - PI first, or a PI that is the whole metadata
     - 11
   * - 8-byte PI last behind 8, 16 or 24 bytes (16 to 32 bytes of metadata)
     - 12
   * - 16-byte PI last behind 8 or 16 bytes (24 or 32 bytes of metadata)
     - 13

An RRESP error on a beat marks that beat and the rest of its read failed. The command stops at the block that holds the first byte of the first failed beat (see Stops).

Media stream
------------

Extended LBAs leave in command order and, within a command, in block order. Each starts on a beat. Data byte i of a block travels in byte lane i mod 32.

- A data line (32 bytes of one block) leaves as one beat with all byte enables high, or as several beats whose byte enables are disjoint, ascending and together cover the line. The block splits a line where a read ends inside it or where the bytes that have returned so far end, since the rest of the line may belong to a read or a beat that has not returned. The receiver merges such beats by their byte enables.
- The metadata leaves as one beat after the block's data, in byte lanes 0 up, with byte enables only on the metadata bytes. It carries ``media_last``.
- With no metadata, ``media_last`` is on the beat that completes the block's last data line.
- ``media_end`` is high with ``media_last`` on the last block of the command, or on the closing beat of a stopped command.
- ``media_data`` is zero in lanes whose byte enable is low.

Stops
-----

A stop ends a command early. Blocks before the failing block leave whole and good. No block after it leaves.

.. list-table::
   :header-rows: 1

   * - cause
     - failing block
     - closing beat
     - status (SCT, SC)
   * - guard mismatch (check)
     - the block checked
     - its metadata beat, with ``media_last``, ``media_abort`` and ``media_end``
     - 2, 0x82
   * - application tag mismatch (check)
     - as above
     - as above
     - 2, 0x83
   * - reference tag mismatch (check)
     - as above
     - as above
     - 2, 0x84
   * - RRESP error on a data read
     - the block that holds the failed beat's first byte
     - an empty beat (``media_be`` zero) with ``media_last``, ``media_abort`` and ``media_end``
     - 0, 0x04
   * - RRESP error on a metadata read
     - the first block whose metadata holds a byte of the failed beat
     - as above, in place of that block's metadata beat
     - 0, 0x04
   * - data list ends short of the command
     - the block that the list leaves unfinished, or the next block when it ends on a block boundary
     - as above
     - 0, 0x0F
   * - metadata list ends short of the command
     - the first block whose metadata the list does not cover
     - as above
     - 0, 0x10

Data beats of the failing block that lie before the failure may leave ahead of the closing beat, and how many do depends on timing. The receiver discards a block whose last beat carries ``media_abort``. When a data read and a metadata read both fail, the failure met first in stream order names the status. When a metadata read fails on a beat that lies wholly in the block that a short metadata list leaves uncovered, the status is either 0x04 or 0x10, since both name the same failing block. When both lists end short in the same block, the status is either 0x0F or 0x10, depending on which list the walker finds exhausted first; the failing block and the media stream are the same in both cases. A stopped command's closing metadata beat after a PI mismatch carries the host's metadata unchanged. Reads already issued for the command still complete on AXI and are discarded. The remaining descriptors of both lists are consumed up to ``desc_last``.

In the respin a PI mismatch does not stop the command (section Respin). The other causes stop it as above.

Completion
----------

One completion per command, in command order, in a cycle after the one in which the command's last media beat is accepted.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - command identifier
   * - 23:16
     - status code (SC)
   * - 26:24
     - status code type (SCT)
   * - 31:27
     - zero
   * - 48:32
     - blocks sent whole and good (0 to 65,536)
   * - 63:49
     - zero

A stopped command also pushes an entry into the error log.

Registers
---------

Addresses are byte addresses on APB. Registers are 32 bits; unlisted bits read 0 and ignore writes. Writes honour ``apb_pstrb``. An address that is not one of the listed ones, an unaligned one included, completes with ``apb_pslverr`` high, reads 0 and changes nothing. A write to a read-only register is ignored and completes without error. Every register but BRIDGE_STATUS sits in the core domain and is reached through the register access handshake, which adds wait states.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x50530001 in the base, 0x50530002 in the respin
     - bits 31:4 block identifier 0x5053000; bits 3:0 REVISION, 1 in the base and 2 in the respin
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE: 1 lets ``cmd_ready`` rise
   * - 0x008
     - STATUS
     - W1C
     - 0
     - bit 0 LOG_OVERFLOW: a command that pushes an error log entry found the log full; bit 1 META_SHORT, respin only and 0 in the base: a command's metadata list ended short (section Respin)
   * - 0x00C
     - BRIDGE_STATUS
     - bit 0 W1C, bit 1 RO
     - 0 (pclk domain)
     - bit 0 CORE_RESET_SEEN: the core has been reset since the bit was cleared; bit 1 CORE_IN_RESET: core registers are unreachable now
   * - 0x010 to 0x01C
     - LBAF0 to LBAF3
     - RW
     - 0
     - bit 0 DATA_4K (1: 4,096 bytes, 0: 512); bits 3:1 MD_WORDS (metadata size in 8-byte words, 0 to 4; 5 to 7 act as 0); bits 5:4 PI_TYPE (0 none, 1 8-byte, 2 16-byte, 3 acts as none); bit 6 PI_FIRST (1: PI in the first bytes of metadata)
   * - 0x020
     - ERRLOG_HEAD0
     - RO
     - 0
     - bits 15:0 command identifier, 23:16 SC, 26:24 SCT, bit 31 VALID (the log is not empty); all 0 when empty
   * - 0x024
     - ERRLOG_HEAD1
     - RO
     - 0
     - bits 15:0 index of the failing block within the command
   * - 0x028
     - ERRLOG_POP
     - WO
     - \-
     - a write with bit 0 set removes the head entry; reads 0
   * - 0x02C
     - ERRLOG_COUNT
     - RO
     - 0
     - bits 3:0 entries held, 0 to 8

The error log holds 8 entries. Every stopped command pushes an entry, and so does a command with a PI mismatch in the respin. A command that finds the log full sets LOG_OVERFLOW and its entry is lost. Reading the head does not remove it, so a pclk reset between the read and the pop loses nothing. A pop of an empty log does nothing.

Resets and the register access handshake
----------------------------------------

Each reset pin has a synchronizer that asserts at once and releases on the second edge of its clock. While a reset is asserted, every valid and ready output of its domain is low, so no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what survives
   * - ``core_rst_n``
     - every queue, read, record and beat in flight, CTRL, STATUS, LBAF0 to LBAF3, the error log; ``cmd_ready`` stays low until ENABLE is written 1
     - the pclk side, which sets CORE_RESET_SEEN and ends a pending core access with ``apb_pslverr``
   * - ``presetn``
     - the APB bridge and BRIDGE_STATUS (CORE_RESET_SEEN reads 0)
     - all core state; traffic on the other ports goes on

The AXI, command, descriptor, media and completion interfaces share ``core_rst_n``, so no transfer survives a core reset on either side.

Register accesses cross to the core by a four-phase request and acknowledge. Each side also has a reset flag, raised by its own reset, that the other side must acknowledge before the handshake is used again:

- After a core reset, every APB access to a core register completes at once with ``apb_pslverr`` high and ``apb_prdata`` zero, until the pclk side has seen the core's flag, ended any pending access with ``apb_pslverr`` and acknowledged, and the core has seen the acknowledgement. BRIDGE_STATUS.CORE_IN_RESET is high over that time, and the bounds on both of its edges and on CORE_RESET_SEEN are given below. An access that ends with PSLVERR this way may have been done before the reset; its effect is then undone by the reset.
- After a pclk reset, the first access to a core register waits (``apb_pready`` low) until the core has acknowledged the pclk side's flag, and is then done normally. An access cut short by the pclk reset is done at most once.
- An access in the first cycle after either reset ends is therefore either refused with PSLVERR (core reset) or delayed (pclk reset), and is never replayed.

After ``core_rst_n`` rises, the last access to a core register that can still be refused completes at most one ``core_clk`` cycle and seven ``pclk`` cycles later, 35.9 ns with the 1.1 GHz ``core_clk`` and 35.8 ns with the 1.2 GHz one. Only a reset shorter than one ``core_clk`` cycle that meets an access in flight comes near this bound, and a longer one ends its refusals within seven ``pclk`` cycles (35 ns). A second core reset while the first is still being acknowledged does not lengthen the bound, counted from its own release. After a reset of both domains the bound is eight ``pclk`` cycles (40 ns) from the later release. These figures are derived from the RTL. Wire delays, which the constraints bound by one ``core_clk`` period on each reset path and each crossing, add at most two ``core_clk`` cycles. Software that must not see a refusal polls BRIDGE_STATUS.CORE_IN_RESET until it reads 0 before its first access to a core register, and trusts only a read that completes late enough to see the bit rise (table below).

The two bits of BRIDGE_STATUS are set from the core's flag, and their bounds follow from the synchronizers and the handshake:

- The core's flag rises at the first ``core_clk`` edge of a core reset, at most one ``core_clk`` cycle after ``core_rst_n`` falls.
- The pclk side's two-flop synchronizer takes the flag at the first ``pclk`` edge after it has risen and shows it one ``pclk`` cycle later. While ``presetn`` is asserted, and up to the second ``pclk`` edge after it rises, the synchronizer is held clear, so after a reset of both domains the flag is taken at the third ``pclk`` edge after ``presetn`` rises at the earliest.
- CORE_IN_RESET is the synchronizer's output (or the pclk side's acknowledge, which follows it), and CORE_RESET_SEEN is set from that output one ``pclk`` cycle later.
- A read of BRIDGE_STATUS returns the bits as they were before the ``pclk`` edge that completes it, which adds one ``pclk`` cycle.

We therefore count from the later of two times, one ``core_clk`` cycle after ``core_rst_n`` falls and two ``pclk`` cycles after ``presetn`` rises (where ``presetn`` was also asserted). Every read of BRIDGE_STATUS that completes three ``pclk`` cycles or more after that time reads CORE_IN_RESET as 1, until the handshake has recovered, and every read that completes four ``pclk`` cycles or more after it reads CORE_RESET_SEEN as 1, until software clears the bit or a pclk reset comes. A clear while CORE_IN_RESET reads 1 may leave CORE_RESET_SEEN set. CORE_IN_RESET is high in exactly the cycles in which an access to a core register would be refused, so it reads 0 in every read that completes after the refusal bound above. The bounds hold when ``presetn``, if it is asserted at all, asserts no later than ``core_rst_n`` rises. A pclk reset that comes after the handshake has recovered clears CORE_RESET_SEEN.

.. list-table::
   :header-rows: 1

   * - bit
     - reads 1 in every read that completes at or after
     - 1.1 GHz ``core_clk``
     - 1.2 GHz ``core_clk``
   * - CORE_IN_RESET, core reset alone
     - one ``core_clk`` and three ``pclk`` cycles after ``core_rst_n`` falls
     - 15.9 ns
     - 15.8 ns
   * - CORE_RESET_SEEN, core reset alone
     - one ``core_clk`` and four ``pclk`` cycles after ``core_rst_n`` falls
     - 20.9 ns
     - 20.8 ns
   * - CORE_IN_RESET, reset of both domains
     - five ``pclk`` cycles after ``presetn`` rises, or the figure above if later
     - 25 ns
     - 25 ns
   * - CORE_RESET_SEEN, reset of both domains
     - six ``pclk`` cycles after ``presetn`` rises, or the figure above if later
     - 30 ns
     - 30 ns

Like the refusal bound, these figures are derived from the RTL, and wire delays add at most two ``core_clk`` cycles to them.

An APB access to BRIDGE_STATUS always completes without wait states.

Respin
------

The respin is the base with two late changes made in metal. This section holds for the respin alone, and the base behaves as the sections above give.

Guard-continue
~~~~~~~~~~~~~~

Under the check action, a guard, application tag or reference tag mismatch no longer stops the command. Every block of the command is sent, and the failing block and every block after it carry a guard that fails a later read's guard check.

- The failing block leaves whole and without ``media_abort``. Its metadata beat carries ``media_end`` only when it is the command's last block. Where one of its tags fails, its metadata beat carries the host's metadata with the guard replaced by the guard that the block computes, with its low bit inverted. Where only its guard fails, the beat carries the host's metadata unchanged, whose guard already fails. Its tags are the host's in either case, so a later read that checks a tag fails it too.
- The metadata beat of every later block carries the host's metadata with the guard replaced by the guard that the block computes, with its low bit inverted. The low bit is bit 0 of the guard's last byte in stream order, which is byte 1 of an 8-byte PI (CRC-16) and byte 7 of a 16-byte PI (CRC-64). A block that would pass its own check therefore differs from the host's metadata in that bit alone, and a block with a bad guard of its own still leaves with a guard that fails.
- Only the first mismatch of a command counts. A later mismatch changes neither the stream nor the completion.
- The completion comes after the command's last media beat, as for every command. Its status is that of the first mismatch, with the guard ahead of the application tag and the application tag ahead of the reference tag within the failing block. Its count of blocks sent whole and good is the index of the failing block. The command pushes one error log entry with the same status and index.
- A read error or a short list in a later block stops the command there with the closing beat of section Stops. The completion and the error log entry still give the first mismatch and its block, since that failure comes first in stream order. A failure in the data or metadata of the failing block itself comes ahead of its check and stops the command as in the base.
- The insert and pass actions make no checks and are unchanged. Each command starts without a mismatch, whatever the command before it met.

.. list-table::
   :header-rows: 1

   * - case (check action)
     - media stream
     - completion status
     - blocks in the completion and HEAD1
   * - first mismatch on block k, not the last
     - every block without ``media_abort``, blocks k+1 up with the guard inverted, and block k with the guard inverted where a tag fails
     - that of the mismatch
     - k
   * - first mismatch on block 0
     - as above, with k = 0
     - that of the mismatch
     - 0
   * - first mismatch on the last block
     - every block without ``media_abort``, and the last block with the guard inverted where a tag fails
     - that of the mismatch
     - index of the last block
   * - a second mismatch on a later block j
     - as for the first mismatch alone, block j inverted like the others
     - that of the first mismatch
     - k
   * - a read error or a short list in a later block j
     - blocks up to j - 1 whole, k+1 to j - 1 inverted and block k as above, then the closing beat of that stop in block j
     - that of the first mismatch
     - k

META_SHORT
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - name
     - access
     - reset
     - meaning
   * - STATUS (0x008)
     - 1
     - META_SHORT
     - W1C
     - 0 (core reset)
     - a command's metadata list ended short of the command's metadata

- The bit is set once for each command whose metadata list is used up with metadata of the command left. Descriptors dropped after a stop still count against the command, so a command stopped earlier for another cause sets the bit as well if its metadata list is short. A command without a metadata list never sets it.
- The bit rises once the block has taken the metadata list's last descriptor. Because the walker runs ahead of the media stream, that can be before the completion of the command that sets it, and for a stopped command it can be after that completion. It always rises before the next command's completion.
- A write with bit 1 set clears the bit. A set in the same cycle as the clearing write wins, so the bit stays set, as LOG_OVERFLOW does.
- A core reset clears the bit, and a pclk reset alone keeps it. After a core reset every core access is refused until the handshake has recovered (section Resets and the register access handshake), and the bit then reads 0. The first access after a pclk reset waits for the handshake and then reads the bit as kept.
- LOG_OVERFLOW keeps its bit and bits 31:2 read 0, so firmware that tests or clears only LOG_OVERFLOW works as before. Firmware that clears STATUS by writing all ones also clears META_SHORT.

Revision
~~~~~~~~

The respin's ID register reads 0x50530002, with REVISION 2 in bits 3:0, and the base's reads 0x50530001. Firmware reads REVISION to learn whether a PI mismatch stops the command (1) or continues it (2), and whether STATUS bit 1 exists. A core reset does not change the field.

Scan
----

``scan_en`` is 0 in functional mode. In shift mode both clocks run at 100 MHz, ``scan_en`` is 1 and each chain shifts from ``scan_in[i]`` to ``scan_out[i]``. The chains hold every flop but the reset synchronizers' and the synchronizers' first stages; chain 16 holds the pclk flops. A scan flop inverts, so a chain's output is its input after the chain length, inverted where the chain holds an odd number of inversions; the layout's chain list gives each length.
