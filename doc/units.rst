Pembroke-SGL units
==================

This note gives the contract between the units of ``pembroke_sgl``: what each internal signal means and when. The port list of each unit is its instance in ``rtl/pembroke_sgl.sv``, and the records are in ``rtl/pembroke_pkg.sv``. Every unit is on ``core_clk`` with the synchronous active-low reset ``rst_n`` (the reset synchronizer's output), except ``apb_bridge``, which is on ``pclk``. All valid/ready pairs inside follow the port rule: a transfer happens when both are high.

Pointers
--------

The staging ring (8 KiB) and the metadata ring (1 KiB) are addressed by byte pointers with one wrap bit above the ring's offset. A ring is empty when two pointers are equal and full when they differ only in the wrap bit.

- ``stg_tail`` (walker): staging bytes reserved so far. A data read takes ``rd_offset = stg_tail`` and advances it by its length.
- ``stg_head`` (reseq): staging bytes drained or discarded so far. Bytes from ``stg_head`` up to ``stg_head + 8192`` may be reserved.
- ``meta_tail`` (walker): metadata ring bytes reserved so far.
- ``meta_head`` (pi_engine): metadata ring bytes the engine has consumed.
- ``meta_freed`` (meta_staging): follows ``meta_head`` one word a cycle while it clears the words' error bits. Reservations are held to ``meta_freed + 1024``.
- ``meta_written`` (meta_staging): metadata ring bytes written, in order.

Each command starts its staging bytes on a 32-byte line: at the end of a command the walker rounds ``stg_tail`` up to the next line, and reseq rounds ``stg_head`` the same way when it retires the command's last record. Metadata of a command starts where the previous command's ended; block b's metadata is the b-th run of ``8 * md_words`` bytes of the command's metadata stream.

cmd_intake
----------

Holds four commands. A command is accepted when ``cmd_valid``, ENABLE and a free entry meet, and its format is looked up then. Each entry is read twice: by the walker (``walk_cmd_*``) and by the engine (``eng_cmd_*``). ``*_take`` with ``*_valid`` moves that reader to the next entry; the entry is freed when both have taken it. ``meta_list`` is 1 when the host sends a metadata list (interface note, Descriptors). ``action`` is pass when the format has no PI.

desc_queue
----------

Two queues of 128 descriptors, in two single-port 64x256 macros, two descriptors a word. ``data_desc``/``meta_desc`` is the head of each list, valid when ``*_valid``; ``*_take`` removes it. A new head may take a few cycles to appear after a take. ``desc_ready`` is high when both queues have room for one more descriptor, and low in reset.

walker
------

Takes one command at a time and walks both lists. It presents one request at a time on ``rd_*``, held until ``rd_ready``:

- a metadata read (``rd_meta``): host ``rd_addr``, ``rd_len`` bytes, at ring offset ``rd_offset``;
- a data read: host ``rd_addr``, ``rd_len`` bytes, at staging offset ``rd_offset``;
- a stop record (``rd_stop``, ``rd_reason``): no read; always the command's last record.

A read is at most 256 bytes, and ends at a 256-byte host boundary, a descriptor's end, the command's end, or (for data) the end of the last block whose metadata reads have been issued. ``rd_cmd_last`` marks the command's last record (its last data read, or its stop record), and ``rd_meta_tail`` then gives ``meta_tail`` after the command. When either list ends short the walker stops issuing reads for the command, puts out the stop record, and consumes both lists up to ``last``. Descriptors beyond the command's length are consumed and ignored. ``meta_short`` is high for a cycle when the metadata list ends short.

read_issue and tag_table
------------------------

``rd_ready`` is high when the request's resources are free: for a data read a data tag, a reseq record and its staging bytes; for a metadata read the next metadata tag and its ring bytes; for a stop record a reseq record. Data reads and stop records are pushed into reseq (``rec_push``) in the cycle they are accepted; ``rec_tail`` is the index they get. Metadata reads use ID 30 and 31 in turn, starting with 30 after reset, and an ID is reused only after its read has completed. The AR channel is a registered output.

The tag table answers ``tag_lookup_id`` combinationally with ``tag_lookup``. ``tag_free`` returns a tag once its last beat has passed the lookup.

read_return, rotator
--------------------

The return path is the R port register, tag lookup, rotator stage 1, rotator stage 2 and the staging write register. A beat's bytes go to ring offset ``start + (host address - first host address)``; the rotation is ``(start - addr_low) mod 32`` for data and moves an 8-byte metadata beat from its AXI byte lanes to its ring position. ``stg_wr_data`` holds the beat with each byte in the lane of its position within its line; ``stg_wr_even_*`` and ``stg_wr_odd_*`` write the even and the odd line that the beat touches, with byte enables.

``rec_update`` is valid in the cycle in which a data beat's staging write is presented. ``written`` counts the read's bytes in staging. From the first beat with an RRESP error on, ``error`` is 1 and ``written`` stays at the count before that beat; ``last`` marks the read's last beat. Beats from the first failed beat on are not written.

Metadata beats write ``meta_wr_*`` with byte enables; ``meta_wr_error`` marks the words that a failed beat (or any later beat of that read) touches. ``meta_done`` marks the last beat of a metadata read, with its ID and the ring pointer after its last byte.

staging
-------

Eight 128x64 two-port macros: lane k (bytes 8k to 8k+7 of a line) of even lines in one macro and of odd lines in another. A write presented in a cycle is in the macro at the end of that cycle. A read request ``rd_line`` is accepted when ``rd_ready``; ``rd_data`` (byte k of the line in lane k) is valid in the next cycle. ``rd_ready`` is low when the requested line is being written in the same cycle, so no macro reads and writes one word at once.

meta_staging
------------

Two 64x64 two-port macros, even and odd words. ``rd_word`` reads that word and the next one; ``rd_lo`` and ``rd_hi`` are valid in the next cycle. ``written`` advances to ``done_end`` of each metadata read in issue order (ID 30, 31, 30 and so on), so a read that completes early waits for the one before it. ``word_error`` holds one bit a word, set by a failed write and cleared as ``freed`` passes the word.

reseq
-----

A ring of 64 records in issue order. Each read record keeps the bytes written so far from ``rec_update``, whether its last beat has come and whether it failed. The oldest record's written bytes drain a line at a time: for each line, reseq reads the line from staging and passes the bytes that it holds of this record as an item ``[item_lo, item_hi)``. It may join bytes of the next record into the same item when they are written too. The record retires when all its bytes have drained and its last beat has come; ``stg_head`` then moves past its bytes.

- A failed record drains its bytes up to ``written``, then passes a stop item (``item_stop``, ``item_error``).
- A stop record passes a stop item with its reason, ``item_cmd_last`` and ``item_meta_tail``.
- After a stop item that is not the command's last, reseq retires the command's remaining records as their last beats come, passes none of their bytes, and passes one item with ``item_stop`` and ``item_cmd_last`` at the command's last record.
- The item with ``item_cmd_last`` carries ``item_meta_tail``.

``item_data`` is the whole line, byte k in lane k; bytes outside ``[item_lo, item_hi)`` are not defined.

pi_engine
---------

Takes the next command with ``cmd_take`` when its first item arrives. It counts each block's data bytes from the items, computes the guard over whole lines, and sends each item as a media beat with ``media_be`` on ``[item_lo, item_hi)``. After the block's last data byte it waits until ``meta_written`` covers the block's metadata (when the command has a metadata list), reads it, adds the metadata bytes ahead of the PI to the guard, checks or inserts the PI, and sends the metadata beat. It then advances ``meta_head`` by the block's metadata.

On a PI mismatch, a stop item, or a failed metadata word, the engine sends the closing beat (interface note, Stops), ignores the command's items up to the one with ``item_cmd_last``, sets ``meta_head`` to ``item_meta_tail`` once ``meta_written`` has reached it, and passes the result. A command that ends normally passes its result after its last media beat is accepted.

cpl_gen
-------

Turns each result into a completion on ``cpl_*`` and, for a status other than success, pushes the result into the error log (``log_push``; the entry's ``blocks`` is the failing block's index).

regs and apb_bridge
-------------------

``apb_bridge`` runs the APB protocol and BRIDGE_STATUS on ``pclk`` and passes other accesses to ``regs`` over the four-phase handshake: ``reg_req`` rises with ``reg_write``, ``reg_addr``, ``reg_wdata`` and ``reg_strb`` held steady; ``regs`` does the access once, drives ``reg_rdata`` and ``reg_error`` and raises ``reg_ack``; ``reg_req`` falls, then ``reg_ack``. ``core_flag`` (from regs) rises with a core reset and ``apb_flag`` (from the bridge) with a pclk reset; each is acknowledged by the other side (``core_flag_ack``, ``apb_flag_ack``) and falls only after that. Each signal that crosses is received through a two-flop synchronizer; the payload is sampled only after ``reg_req`` has been synchronized.

Wrappers
--------

- ``reset_sync``: two flops with asynchronous assertion, released on the second clock edge.
- ``sync_2ff``: two-flop synchronizer for one bit.
- ``clock_gate``: the kit's integrated clock gate, with ``enable`` and ``test_enable`` (``scan_en``). Every enable is forced on while ``rst_n`` is low.
- ``sram_2p_128x64``, ``sram_2p_64x64``, ``sram_1p_64x256``: the macros, with byte write enables expanded to the macros' bit masks.
