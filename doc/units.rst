Pembroke-SGL units
==================

This note gives the contract between the units of ``pembroke_sgl``: what each internal signal means and when. The port list of each unit is its instance in ``rtl/pembroke_sgl.sv``, and the records are in ``rtl/pembroke_pkg.sv``. Every unit is on ``core_clk`` with the synchronous active-low reset ``rst_n`` (the reset synchronizer's output), except ``apb_bridge``, which is on ``pclk``. All valid/ready pairs inside follow the port rule: a transfer happens when both are high.

Pointers
--------

The staging ring (8 KiB) and the metadata ring (1 KiB) are addressed by byte pointers with one wrap bit above the ring's offset. A ring is empty when two pointers are equal and full when they differ only in the wrap bit.

- ``stg_tail`` (walker): staging bytes reserved so far, including the request on ``rd_*``. A data read takes ``rd_offset`` from ``stg_tail`` and advances it by its length.
- ``stg_head`` (reseq): staging bytes drained or discarded so far. Bytes from ``stg_head`` up to ``stg_head + 8192`` may be reserved.
- ``meta_tail`` (walker): metadata ring bytes reserved so far, including the request on ``rd_*``.
- ``meta_head`` (pi_engine): metadata ring bytes the engine has consumed.
- ``meta_freed`` (meta_staging): follows ``meta_head`` one word a cycle while it clears the words' error bits. Reservations are held to ``meta_freed + 1024``.
- ``meta_written`` (meta_staging): metadata ring bytes written, in order.

Each command starts its staging bytes on a 32-byte line: at the end of a command the walker rounds ``stg_tail`` up to the next line, and reseq rounds ``stg_head`` the same way when it retires the command's last record. The rounding may take ``stg_tail`` up to 31 bytes past ``stg_head + 8192`` while ``stg_head`` sits inside a line; no data read is accepted until the ring has room again, so no live byte is reserved twice. Metadata of a command starts at the first 8-byte word boundary at or after the end of the previous command's metadata, so no metadata word is shared by two commands; block b's metadata is the b-th run of ``8 * md_words`` bytes of the command's metadata stream.

cmd_intake
----------

Holds four commands. A command is accepted when ``cmd_valid``, ENABLE and a free entry meet, and its format is looked up in ``lbaf`` in that cycle, so a later LBAF write does not change an accepted command. ``cmd_ready`` comes from a register: it follows ENABLE and the fill level one cycle later, and it is low while ``rst_n`` is low.

Each entry is read twice, by the walker (``walk_cmd_*``) and by the engine (``eng_cmd_*``), each with its own pointer. ``*_take`` with ``*_valid`` moves that reader to the next entry, and a take without valid does nothing. The entry is freed when both readers have taken it. An entry is valid to the readers from the cycle after it is accepted.

The format fields are stored as they act, not as they were written:

- ``md_words`` is 0 when MD_WORDS is 5 to 7.
- The format has PI when PI_TYPE is 1 or 2 and ``8 * md_words`` is at least the PI size (8 or 16 bytes). Without PI, ``pi_type`` is ``PI_NONE`` and ``action`` is pass.
- ``action`` is pass for the reserved action 3.
- ``meta_list`` is 1 when ``md_words`` is not 0, unless ``action`` is insert and the metadata size equals the PI size (interface note, Descriptors).
- ``data_4k`` and ``pi_first`` are the LBAF bits as written.

desc_queue
----------

Two queues of 128 descriptors, one per list, each in a single-port 64x256 macro that holds two descriptors a word (121 bits each, the identifier byte is dropped). A descriptor taken at the port goes into a port register and moves into its list in the next cycle, so the port can take one descriptor every cycle.

- ``desc_ready`` comes from a register. It is high in a cycle when both lists held fewer than 128 descriptors after the transfers of the cycle before, the port register included, and it is low while ``rst_n`` is low.
- Each list has four head registers. ``data_desc`` and ``meta_desc`` are the first of them, valid when ``*_valid``, and ``*_take`` removes it. A take moves the next head up in the same edge, so the head is replaced at once while two or more are held.
- The first descriptor of a macro word waits in a pair register until its partner arrives, because the macro has no write mask. Macro inputs are registered, so the descriptors of a word reach the heads three cycles after its read is started. A read is started only when the heads have room for both descriptors, and a write takes the macro before a read.
- While the macro holds no words of a list, that list bypasses it, and a descriptor waiting in the pair register moves to the heads as soon as there is room. A descriptor accepted into an empty list is therefore valid at the head two cycles after its port transfer.

walker
------

Takes one command at a time (``cmd_take``), works out its byte counts in the next two cycles, and walks both lists. It takes a descriptor from a queue only when its current one of that list is used up, and never past the descriptor with ``last``. A descriptor of length 0 is taken and skipped.

Each request takes two cycles: in the decision cycle the walker picks the request and its length, and in the update cycle it moves its counts, addresses and ring tails. The request is then shown on ``rd_*`` and held until ``rd_ready``. The next decision can be made in the cycle of the handshake, so a request is shown at most every other cycle.

.. list-table::
   :header-rows: 1

   * - request
     - fields
   * - stop record (``rd_stop``)
     - ``rd_reason``, ``rd_len`` 0, ``rd_offset`` = ``stg_tail``, always with ``rd_cmd_last``
   * - metadata read (``rd_meta``)
     - host ``rd_addr``, ``rd_len`` bytes, ``rd_key``, metadata ring offset ``rd_offset``
   * - data read
     - host ``rd_addr``, ``rd_len`` bytes, ``rd_key``, staging offset ``rd_offset``

A stop record goes first, then a metadata read, then a data read. A metadata read is picked only when ``meta_room`` is high, so a request on ``rd_*`` never waits for a metadata tag or metadata ring space while a data read could go. It is also picked only when ``meta_pace`` is high: the count of covered blocks has caught up with the metadata reads and lies less than 16 KiB of data ahead of the data reads. A command's first metadata read therefore goes at once, and its second waits until the data reads near the end of the first one's blocks, so the two do not reach R together with the command's first data.

A data read is at most 256 bytes and a metadata read at most 128. A metadata read ends at a 256-byte host boundary, its descriptor's end, the end of the command's metadata or after 128 bytes. A data read ends at a 256-byte host boundary, its descriptor's end, the command's end, or the end of the last block whose metadata reads have all been issued (when the command has a metadata list). It does not end at any other block end. The count of covered blocks follows the metadata reads by one block every other cycle, and a data read that this count would cut short waits until the count has caught up.

``rd_cmd_last`` marks the command's last record: its last data read or its stop record. ``rd_meta_tail`` then gives ``meta_tail`` after the command, with its wrap bit and before the walker rounds it up to a word (meta_staging). With no metadata list (``meta_list`` 0) the command reserves no metadata ring bytes.

The ring tails move in the update cycle, before the request is shown, so ``stg_tail`` and ``meta_tail`` already count the request on ``rd_*``. After the command's last record the walker rounds ``stg_tail`` up to the next 32-byte line. Metadata reads run ahead of the data reads by one read beyond 16 KiB of data at most, and never further than the 1 KiB ring less the 256 bytes that ``meta_room`` keeps free.

Stops:

- Data list short: the data list's last descriptor is used up and command data is left. The stop record follows the last data read of the list.
- Metadata list short: the metadata list's last descriptor is used up and command metadata is left. The walker first issues the data reads of every block whose metadata was read, and puts out the stop record only when the current data descriptor still has bytes. A data list that ends at that same block end therefore gives the data stop, because the block's data comes before its metadata in the media stream.
- After a stop record the walker issues no read for the command and takes both lists up to ``last``. Descriptors beyond the command's length are taken and dropped as well.

``meta_short`` is a registered pulse of one cycle, at most once a command, when the metadata list's last descriptor is used up and command metadata is left. Descriptors dropped after a stop still count against the command's metadata, so the pulse also marks a metadata list that ends short behind a data stop.

read_issue and tag_table
------------------------

``rd_ready`` is a combinational answer to the request on ``rd_*``:

- stop record: a free reseq record;
- metadata read: the AR register empty, the next metadata tag free, and ``meta_tail - meta_freed`` at most 1,024;
- data read: the AR register empty, a free data tag, a free reseq record, and ``stg_tail - stg_head`` at most 8,192.

``stg_head`` and ``meta_freed`` are sampled one cycle before they are used, which only delays a request, since both move forward. ``rec_free`` may lag a push by up to two cycles, because records pushed in the last two cycles are counted as taken. ``meta_room`` tells the walker that a metadata read would be accepted at once: the next metadata tag is free, at least 256 ring bytes are left, and no metadata read is on ``rd_*``.

Data tags come from a bit vector of free tags, lowest ID first, picked a cycle ahead. A tag returned on ``tag_free`` can be issued again two cycles later. Metadata reads use ID 30 and 31 in turn, starting with 30 after reset, and an ID is reused only after ``tag_free`` has returned it.

The AR channel is a registered output, loaded in the cycle of the handshake on ``rd_*``. ``axi_arlen`` is ``ceil(((addr mod 32) + len) / 32) - 1`` with ``axi_arsize`` 5 for data, and ``ceil(((addr mod 8) + len) / 8) - 1`` with ``axi_arsize`` 3 for metadata. ``axi_arvalid`` is gated by ``rst_n``.

In the cycle after the handshake, read_issue pushes data reads and stop records into reseq (``rec_push`` and ``rec_push_data`` are registered) and writes the read's tag table entry. ``rec_tail`` in that cycle is the index that the record gets and that the entry keeps. The R beats of the read cannot reach the lookup before then, since the AR register is valid in that cycle at the earliest.

The tag table has one entry per ID in use (0 to NUM_TAGS-1, 30 and 31), each behind its own clock gate. It answers ``tag_lookup_id`` combinationally with ``tag_lookup``. The ``rec`` field is 0 for metadata reads and entries of unused IDs read 0. ``tag_free`` returns a tag once its last beat has passed the lookup.

read_return, rotator
--------------------

The return path has five stages: the R port register, the tag lookup, rotator stage 1 (steps of one byte), rotator stage 2 (steps of four bytes) and the lane write register, whose outputs drive the staging and metadata macros directly. A beat accepted on R in cycle t is looked up in cycle t+1, when ``tag_free`` is high for a last beat, and its staging write and ``rec_update`` are presented in cycle t+4. ``axi_rready`` is the synchronized reset itself.

A beat's bytes go to ring offset ``start + (host address - first host address)``. The rotation is ``(start - addr_low) mod 32`` for both kinds of read, so byte lane j of R moves to lane (j + rotation) mod 32. For data that is the byte's lane within its staging line. For metadata it is the byte's place within a group of four ring words, and the lane write register takes the even and the odd word out of that group. ``stg_wr_data`` holds the beat with each byte in the lane of its position within its line. ``stg_wr_even_*`` and ``stg_wr_odd_*`` write the even and the odd line that the beat touches, with byte enables, and each valid is low when the beat has no byte in that line.

read_return keeps a beat count and a failed bit for each tag, both cleared by the last beat, so a tag may be issued again in the cycle after ``tag_free``. Beats are placed from the tag entry and the count, and the end of a read is taken from ``axi_rlast``. A host that breaks the AXI4 rules (a wrong ``axi_rlast`` or an ID with no read) is not detected.

``soon_valid`` and ``soon_rec`` give the records of the data beats whose writes are presented in the next cycle (bit 0, the rotator stage 1 register) and the one after (bit 1, the lookup register).

``rec_update`` is valid for every data beat, in the cycle in which its staging write is presented or, for a failed beat, would be. ``written`` counts the read's bytes in staging after the beat and ``last`` marks the beat with ``axi_rlast``. From the first beat with an RRESP error (2 or 3) on, ``error`` is 1, no beat of the read is written and ``written`` stays at the count before the failed beat, whatever RRESP the later beats carry.

Metadata beats write ``meta_wr_*`` with byte enables, on one even and one odd word at most. ``meta_wr_error`` is high for a failed beat and every later beat of that read; its byte enables still mark the words that it touches, and meta_staging writes nothing for it. ``meta_done`` marks the last beat of a metadata read, with its ID (``meta_done_tag``, 0 for ID 30) and the ring offset after its last byte (``meta_done_end``, without a wrap bit). It comes from the rotator stage 1 register, one cycle before that beat's write is presented.

staging
-------

Eight 128x64 two-port macros: lane k (bytes 8k to 8k+7 of a line) of even lines in one macro and of odd lines in another, so line 2n is word n of the even macros and line 2n+1 is word n of the odd ones. A macro is written only when its byte enables are not all zero, and a write presented in a cycle is in the macro at the end of that cycle. A read request ``rd_line`` is accepted when ``rd_ready`` is high, and ``rd_data`` (byte k of the line in lane k) is valid in the next cycle only. ``rd_ready`` is low in reset and while the requested line is being written, whatever the byte enables, so no macro reads and writes one word at once. A line written in cycle t can be read from cycle t+1 on.

meta_staging
------------

Two 64x64 two-port macros hold the even and the odd words. A write with ``wr_error`` writes nothing. ``rd_word`` reads that word and the next one, and ``rd_lo`` and ``rd_hi`` are valid in the next cycle. Reads have no ready, so a word that a metadata beat writes in the same cycle comes back undefined (X in the macro model). The engine must not use such a word.

Both this hazard and the word-wide error bits need every command's metadata to start on a word boundary of the ring. Each word then holds the metadata of one block alone, which lies below ``written`` and is written by no read in flight when the engine fetches it, and an error bit names exactly the blocks that the failed beats touch. The walker must therefore round ``meta_tail`` up to a word after a command's last record, as it rounds ``stg_tail`` up to a line.

``written`` moves in issue order of the metadata reads (ID 30, 31, 30 and so on, 30 first after reset). A ``done`` in its read's turn becomes ``written`` at the end of its cycle. Any other ``done`` keeps its read's end for that ID until its turn comes. Since ``done`` comes a cycle ahead of the last write, ``written`` covers a word from the cycle in which the word is written. The engine reads the ring a cycle after it sees ``written`` at the earliest, so it never reads a word in the cycle of its write. meta_staging takes the ring offset from ``done_end`` and sets the wrap bit itself, which needs each read to end less than 1,024 bytes past the end of the read before it.

``word_error`` holds one bit a word, set by a write with ``wr_error`` on every word that its byte enables touch. ``freed`` follows ``head`` one word a cycle in whole words and clears each word's bit as it passes the word. It stops at the start of the word that holds ``head``, so a word that is partly consumed stays reserved and its bit cannot be set by a later read while bytes of an earlier one are in it.

reseq
-----

The ring holds 64 records in issue order. A read record keeps the bytes written so far from ``rec_update``, whether its last beat has come and whether it failed. The two oldest records are also held in registers, and the update of the current cycle is passed around them, so a beat that completes the oldest line is read from staging in the next cycle. Records are contiguous in staging, so reseq does not use ``rec_push_data.start``.

The oldest record drains a line at a time. For each line reseq queues a read request (``stg_rd_line``), reads the line from staging and puts it, with its item fields, into the item register. A second item register takes the read data while the engine holds the first. A read is issued only when both registers will have room for its data, so read data never waits. The request queue has four entries, so the drain runs ahead while the engine holds its items, and a later cycle in which a record retires without an item costs no media beat. ``item_data`` is the whole line with byte k in lane k, and bytes outside ``[item_lo, item_hi)`` are not defined.

- A line leaves whole once the written bytes cover it.
- When the record's last beat has come, it ends inside a line and the next record has written the rest of that line, the next record's bytes are joined into the same item. We join in one step only when the next record is a read that is not its command's last.
- Otherwise, when the next record is a read of the same command, the record can retire without an item. Its bytes of the line are carried, and the line's item starts at the first carried byte and leaves with the next records' bytes, so a line shared by several reads leaves as one item. Bytes are carried only where the head of line loses nothing by it: a beat of the next record is written within two cycles of the record's last beat (``soon_rec``), which the budget counts as contention, two or more read requests are queued ahead, or the next record's last beat has come and the record's own last beat was written two or more cycles before. Beats of other records never hold the line.
- Bytes of a line leave as a partial item when the record's last beat has come and none of these holds, when carried bytes wait while the oldest record has no beat written in the next two cycles and fewer than two requests are queued, and before the stop item of a failed read.
- The record retires in the cycle in which its last item is queued, or when its last beat comes if all its bytes have gone or are carried. ``stg_head`` then moves past its bytes, and past the rest of the line at the command's last record. A queued line may lie behind the oldest record, and carried bytes always do, so ``stg_head`` stays at the start of the oldest queued read's line, or else at the first carried byte, and no new read can overwrite them. After a stop, or behind a long media stall, the oldest record can run up to the whole ring past a queued line, so each request keeps its line's wrap bit.

The head of line path takes four cycles. A ``rec_update`` in cycle n queues the read request at the end of n, staging is read in n+1 when the queue was empty, the line is in the item register in n+3 and on the media port in n+4. The read request register, the macro read, the item register and the media register are the last four head-of-line stages of the specification (section Budgets), and the item register stands for its engine register. A beat that completes two lines gives the second line one cycle later.

.. list-table::
   :header-rows: 1

   * - item
     - ``item_stop``
     - ``item_error``
     - ``item_reason``
     - ``item_cmd_last``
   * - bytes of a line
     - 0
     - 0
     - STOP_NONE
     - 1 on the command's last bytes
   * - a failed read, after its bytes up to ``written``
     - 1
     - 1
     - STOP_NONE
     - that record's ``cmd_last``
   * - a stop record
     - 1
     - 0
     - the record's reason
     - 1
   * - the last record of a stopped command
     - 1
     - 0
     - STOP_NONE, or the reason of a stop record
     - 1

After a failed read that is not its command's last, the command's later records pass no bytes. Each retires when its last beat comes, and the command's last record passes the closing item of the table. Every item with ``item_cmd_last`` carries ``item_meta_tail``, the record's ``rd_meta_tail`` with its wrap bit.

``last_pushed`` is high while a command's last record has been pushed and its item with ``item_cmd_last`` has not been taken. The engine uses it to know that the walker has finished the command it is discarding.

pi_engine
---------

The engine copies the next command from ``cmd`` when it is idle or as its current command ends, and takes it with ``cmd_take`` when the command's first item arrives. Each data item goes straight to the media register as a beat with ``media_be`` on ``[item_lo, item_hi)`` and zeros elsewhere. A skid register behind the media register keeps ``item_ready`` a function of registers, so ``media_ready`` drives only the two beat registers.

Items of one line are merged into an assembly register, and the line enters the guard unit once whole. The guard units are ``crc16_t10dif`` and ``crc64_nvme``, each in two stages. Stage 1 has one XOR tree for each 64-bit lane and registers the four partial results. Stage 2 adds them to the state, which has been moved across 32 bytes by its own matrix. The matrices are built by functions at elaboration. Without a prefix step (below), the guard of a block is in the state register one cycle after its last line has left the engine.

The metadata of a block is fetched as soon as ``meta_written`` covers it, usually while its data still streams. The engine reads one pair of words, or two for 24 or 32 bytes of metadata, captures them, and in the next cycle takes out the host PI fields and works out the application and reference tag checks. For an insert it also writes those two tags into the metadata line in that cycle. The guard compare, the insert select of the guard bytes and the stop decision take only registers as inputs, to leave room for a later change there. The compare drives only the flags of the metadata beat and a register, so a block ends in the cycle of its metadata beat whatever the compare gives, and the stop and the switch to the next command start at registers. For the same reason the block counters and the reference tag step in the cycle after a block ends, and the reference tag of a new command is loaded in the cycle after the command, so that the compare does not reach their wide inputs. After the metadata beat the engine advances ``meta_head`` by the block's metadata. With no metadata, ``media_last`` goes on the beat that completes the block.

Every block's metadata starts on a word of the ring, since every command's metadata does and a block's metadata is whole words, and the engine reads it without byte alignment. After a stop the head is set to the command's tail rounded up to a word. An assertion checks the head at every fetch.

When the PI sits in the last bytes of a larger metadata, the guard also covers the metadata bytes ahead of it. We place those bytes at the end of a line, fold the data state into their first bytes and pass that line through the lane trees from a zero state, which gives the same result as running the CRC on over them. The line is taken straight from the captured words, as soon as the words ahead of the PI are in (the first pair, or both pairs for 24 bytes ahead of the PI), so the step runs alongside the PI fields. CRC-16 does this in one cycle. CRC-64 takes both stages, since its wide trees cannot also take the final sum in one cycle.

.. list-table::
   :header-rows: 1

   * - format, 4,096-byte blocks
     - cycles a block
   * - no metadata
     - 128
   * - metadata, pass or no PI
     - 129
   * - check or insert, no metadata ahead of the PI
     - 130
   * - check or insert, CRC-16, metadata ahead of the PI
     - 131
   * - check or insert, CRC-64, metadata ahead of the PI
     - 132

These hold for long and for one-block commands with the media port always ready.

A stop comes from a PI mismatch, a stop item or a failed metadata word. The engine sends the closing beat (interface note, Stops) and ignores the command's items up to the one with ``item_cmd_last``. Until the walker has finished the command (``last_pushed`` low) the engine frees metadata as it is written, so that a long command whose walk waits for a full metadata ring can end. It then waits until ``meta_written`` has reached the command's tail, ``item_meta_tail`` of the item with ``item_cmd_last``, sets ``meta_head`` to that tail rounded up to a word, and passes the result. The tail has its wrap bit, so a ring that the stopped command has filled exactly (tail 1,024 bytes past the head) is told apart from an empty one. After a metadata list that ends short mid-word, the head is then up to 7 bytes past ``meta_written`` until the next metadata read completes, and the engine counts that as no metadata present.

A PI mismatch stops the command in the cycle after its metadata beat, and the engine takes no item in that cycle. By then ``meta_head`` has passed the failing block and the block counters have their step for it pending, so the result takes the block index without that step, and the head only moves further after the stop. A mismatch on the command's last block needs no stop. The command ends as a good one would, the next command can be loaded in the cycle of the beat, and the status and block count of the result are corrected in the next cycle, before the result can be passed.

The result is passed once the command's last beat has been accepted on the media port (and, after a stop, once ``meta_head`` is set). The engine holds one result, so a beat that ends a command waits while the previous result is still held.

cpl_gen
-------

Each result becomes one completion in the completion register. ``result_ready`` is high while that register is empty, so ``cpl_ready`` reaches nothing but the register's own valid. A result with a status other than success is also pushed into the error log one cycle later (``log_push``). ``blocks`` is the number of blocks sent whole and good and has 17 bits, because a command of 65,536 blocks that ends normally reports 65,536. After a stop it is the failing block's index, at most 65,535, so bit 16 of every log entry is 0.

regs and apb_bridge
-------------------

``apb_bridge`` runs the APB protocol and BRIDGE_STATUS on ``pclk`` and passes every other access to ``regs`` over a four-phase handshake. It loads ``reg_write``, ``reg_addr``, ``reg_wdata`` and ``reg_strb`` one ``pclk`` cycle before ``reg_req`` rises and holds them until the next access is launched. ``regs`` takes the request in the first cycle in which it sees ``reg_req`` through its synchronizer while no reset flag is up, does the access in the next cycle, and at the end of that cycle drives ``reg_rdata`` and ``reg_error`` and raises ``reg_ack``. The bridge takes the read data and error in the cycle in which it sees ``reg_ack``, drops ``reg_req``, and waits for ``reg_ack`` to fall before it launches another access. ``reg_error`` is 1 for an unmapped address, and ``reg_rdata`` is then 0.

Every signal that crosses leaves a flop and is received through ``sync_2ff``. The payload and ``reg_rdata`` are sampled only in the cycles named above.

An access to BRIDGE_STATUS, and a core access refused while the core reset flag is up, complete in the first access cycle, so ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` depend on ``apb_psel``, ``apb_penable`` and ``apb_paddr`` through gates alone. A core access that is passed on is answered from flops.

Each side also has a reset flag, raised by its own reset and acknowledged by the other side:

- ``core_flag`` is 1 while ``regs`` is in reset and for at least 16 cycles after, and until ``core_flag_ack`` is seen. The 16 cycles (nearly three ``pclk`` cycles) let the bridge see a reset that comes while the acknowledge of the previous exchange is still high. ``regs`` then lowers the flag and takes no access until ``core_flag_ack`` has fallen again. The bridge raises ``core_flag_ack`` only while ``reg_req`` is low, so it first ends a pending access with PSLVERR and drops ``reg_req``. While ``core_flag`` or ``core_flag_ack`` is seen high, every core access is refused at once with PSLVERR. This state is BRIDGE_STATUS.CORE_IN_RESET.
- ``apb_flag`` is 1 while the bridge is in reset and falls when ``apb_flag_ack`` is seen. ``regs`` raises ``apb_flag_ack`` only while ``reg_ack`` is low and lowers it when ``apb_flag`` falls, and it takes no access while either is high. The bridge launches no access until both are low, so a core access after a pclk reset waits for this exchange.
- A request that ``regs`` saw before ``apb_flag`` is done once from the payload, which the bridge holds through its reset. The payload and read data flops have no reset, and their clock gates are enabled only by the launch and by the capture of an access, not forced on in reset.

Where two events meet in one cycle, the outcome is:

- an ERRLOG_POP write acts on the log as it was before the cycle, so a push into a full log in the same cycle is kept and does not set LOG_OVERFLOW;
- a STATUS bit set by hardware in the cycle of a W1C write to it stays set;
- CORE_RESET_SEEN stays set while ``core_flag`` is seen high, whatever is written to it.

STATUS bits 31:1 are flops that reset to 0, clear on W1C and read back, and that nothing sets. They are reserved for a metal-only change that gives one of them a set term, so synthesis must keep them and their read path. The STATUS flops are on the ungated clock.

Wrappers
--------

- ``reset_sync``: two flops with asynchronous assertion, released on the second clock edge.
- ``sync_2ff``: two-flop synchronizer for one bit.
- ``clock_gate``: the kit's integrated clock gate, with ``enable`` and ``test_enable`` (``scan_en``). Every enable is forced on while ``rst_n`` is low.
- ``sram_2p_128x64``, ``sram_2p_64x64``, ``sram_1p_64x256``: the macros, with byte write enables expanded to the macros' bit masks.
