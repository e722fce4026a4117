Pembroke-SGL protocol models
============================

Host reads complete out of order, and reseq puts their bytes back in issue order before the protection engine sees them. The rules that make this work sit in read_issue, read_return, reseq, meta_staging and pi_engine, and in the tag table, the record ring and the two staging rings. We check them with two Murphi models, run by rumur:

- ``model/record_ring.m``, a message model of issue, return, drain and retire, in which every step is one message and a message that the receiver does not expect is an error.
- ``model/reseq_pipeline.m``, a cycle model of the reseq pipeline, which reads the record table in one cycle and acts on staging in later ones.

Both follow the units note as it stands and are sized at the smallest point at which requests collide. A model byte stands for a run of host bytes, so a line of two model bytes can be split by a read end and a beat can fall across two lines.

Record ring model
-----------------

Up to two commands are in flight, one with the engine and one with the walker. The walker issues metadata reads, data reads and stop records in walk order. It may run metadata reads ahead of data as far as the metadata ring allows, and it issues data of a block only after that block's metadata. A data list may end short wherever the walker needs its next data descriptor, and a metadata list where the data reads have reached the end of the last block whose metadata was issued.

read_issue grants a data read a tag, a record and its staging bytes, and a metadata read the next of the two metadata tags and its ring bytes. The host returns beats of different tags in any order and interleaved, and the beats of one tag in order. Any beat may carry an RRESP error. A data beat writes staging and updates the record's written count, and the tag is freed with the last beat. A metadata read completes in one step with any tail of it failed, because nothing reads its bytes before meta_written passes them.

reseq drains the oldest record a line at a time. A line leaves when it is whole, or as a partial item when the record has no more bytes to come, and the next record's bytes are joined when they fill the rest of the line and that record is not its command's last. Failed records, stop records and the records discarded after a stop follow the table in the units note, section reseq. pi_engine counts blocks, waits for each block's metadata, checks its word error bits and may find a PI mismatch on any block. After a stop it frees metadata as it is written while the walker is still on the command, ignores items up to ``item_cmd_last`` and then sets meta_head from ``item_meta_tail``.

.. list-table:: Record ring model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - line, block
     - 2, 2 model bytes
     - 32, 512 or 4,096 bytes
   * - data read
     - 1 to 3 model bytes
     - up to 256 bytes
   * - data tags, records
     - 2, 3
     - 28, 64
   * - staging ring
     - 3 lines
     - 256 lines
   * - blocks per command
     - 1 or 2
     - up to 65,536
   * - metadata per block, word
     - 2, 2 model bytes
     - 8 to 32 bytes, 8 bytes
   * - metadata read
     - 1 or 2 model bytes
     - up to 256 bytes
   * - metadata ring
     - 3 words
     - 128 words
   * - metadata tags
     - 2
     - 2

Each byte in staging and in the metadata ring holds its command and its position in the command, and is cleared when it is consumed or discarded. The model checks:

- Ownership. A record retires only after its tag is free, a staging or metadata byte is never written while it holds bytes not yet consumed, and a read is never reserved over bytes a live record owns. Neither ring ever holds more than its size.
- Data. Every byte the engine takes was written, belongs to the engine's command and is the next byte of that command. No byte of a failed beat leaves, and each block's metadata is its own.
- Order. Commands finish in order. A stopped command stops at its first failing block as the interface note, section Stops, defines it, and a command with any failure never ends as good. The last item of every command carries ``item_cmd_last``, and ``item_meta_tail`` matches the metadata consumed.
- Messages. A beat for a tag without a live record, a second completion on a metadata tag and an item for a command the engine has not reached are errors.
- Deadlock. Every reachable state has a step that changes it, checked with rumur's stuttering test.

Reseq pipeline model
--------------------

Each rule is one clock cycle. In it the staging write register may present the next beat of any outstanding read with its ``rec_update``, the engine sets ``item_ready``, and read_issue may push a read of 1 to 3 model bytes at any host alignment, which may end its command. The pipeline is the one of the units note, section reseq:

- The read request register is loaded at the end of a cycle from the record table, with that cycle's ``rec_update`` passed around it, and the record's drained count moves then.
- Staging takes the request when ``rd_ready`` is high, which it is not while the line is being written, and only when the two item registers will have room for the data.
- ``rd_data`` is valid in the next cycle only and goes into the first free item register. The engine takes the first item register when ``item_ready`` is high.
- A record retires, and ``stg_head`` moves, when the staging read of its last line is accepted, or when its last beat comes after all its bytes have gone.

The staging ring has 4 lines of two lanes, with a model byte for each 8-byte lane, and the record table holds 3 records. Each staging byte holds its own pointer as data. The model checks:

- No SRAM word is read and written in one cycle, and read data never finds both item registers full.
- Every item byte is the next byte of the stream and the byte written for it, so no line is passed twice or lost.
- No staging byte is written while it holds undrained data, and the ring never holds more than its size.
- Head of line. The budget in the interface note, section Host reads, is 10 cycles from the R port register to the media register. With the last beat's write in cycle n, one line is on the media port in n+4 and a second line of the same beat in n+5. When the oldest read's earlier lines have been requested by cycle n and the engine stalls no item, the staging read of its last line must therefore be accepted by cycle n+2.

Running the models
------------------

``make model`` copies each model to ``build/model``, generates its verifier with rumur, compiles it with ``-O2 -mcx16`` and runs it on four threads with a limit of 300 seconds. A model fails when rumur reports an error, when the run times out or when the log lacks rumur's pass line. The verifier stops at the first error, and with four threads that can be a different one of the faults below from run to run. Each contract rule that the models settled is a constant that is true as the units note and the interface note now stand. ``make model MODEL_SET="NAME=false"`` clears one, and the model then shows the counterexample that led to the rule.

States are kept in a canonical form. Rings are rotated to their heads and commands and metadata tags are renamed, which cuts the record ring model by two orders of magnitude. Record indices in a trace therefore count from the oldest record, and ring positions from the line that holds ``stg_head``.

.. list-table:: Results, four threads, times over several runs
   :header-rows: 1

   * - model
     - with a settled rule cleared
     - as the notes now stand
   * - record ring
     - fails within 1 s, on CE-2 or CE-3 in our runs
     - passes, 16,433,135 states in 125 to 131 s
   * - reseq pipeline
     - fails within 1 s, on CE-1 in our runs
     - passes, 1,258,556 states in 34 to 40 s

Findings
--------

The models found four faults in the contract and one reading that needed to be pinned down. Each is listed with the change we proposed and the constant that models it. All five have since been taken into the units note and the interface note, and the RTL follows them: the walker rounds ``meta_tail`` to a word and the engine rounds its head to match, the engine closes a command at once when the failing block was its last, and reseq retires a record only when staging accepts the read of its last line.

- CE-1, staging ring more than full (``ROUNDING_OVERRUN``). When a record retires mid-line, ``stg_head`` stays mid-line while the rest of its command drains. If the next reads fill the ring to exactly ``stg_head + 8192`` and their command then ends, the walker rounds ``stg_tail`` up to the next line and past ``stg_head + 8192``. The units note, section Pointers, allows neither. No byte is lost, since read_issue compares ``stg_tail - stg_head`` with 8,192 and takes no read until the ring drains, and both models pass with the overrun allowed. We propose that the section say that the rounding may take ``stg_tail`` up to 31 bytes past ``stg_head + 8192``, and that a check of the ring's fill must allow for it.
- CE-2, metadata word shared between commands (``ROUND_META_TAIL``). The units note is not consistent here. The section meta_staging says that the walker must round ``meta_tail`` up to a word after a command's last record, but the section Pointers says that a command's metadata starts where the previous command's ended, the section walker rounds only ``stg_tail``, and the section pi_engine reads block 0's metadata at ``meta_head``. As written, a command that stops early can leave ``meta_tail`` inside a word, and the next command's metadata then starts in the same word. An RRESP error on the stopped command's last metadata bytes sets that word's error bit and fails the next command's block 0, which had no error. The section pi_engine also says that such offsets arise only behind a metadata list that ends short. In an earlier run the model found one behind a data list that ends short after metadata reads ran ahead and ended at a descriptor end inside a block. We propose that the walker round ``meta_tail`` up to a word after the command's last record, that ``item_meta_tail`` stay the unrounded tail, and that the engine read a command's block 0 metadata at ``meta_head`` rounded up to a word. A rounded ``item_meta_tail`` is never reached by ``meta_written`` when there is padding, and the engine then waits for ever, as a variant of the model showed.
- CE-3, second wait for ``item_cmd_last`` (``ENGINE_KEEPS_LAST``). A metadata RRESP error or a PI mismatch on a command's last block is found after the engine has taken the item with ``item_cmd_last``. The engine, which then ignores items up to ``item_cmd_last``, takes the next command's items as this command's. By our reading ``last_pushed`` does not help, since it is low again once that item is taken, and the engine would then also free the next command's metadata as it is written. The model does not check this last point. We propose that the engine ignore only the items that remain, and close at once when it has already taken ``item_cmd_last`` and its ``item_meta_tail``.
- CE-4, head-of-line budget (``COLLISION_IS_CONTENTION``). The oldest read's last beat falls across two staging lines, and the next read's first beat is written to the second line two cycles later, in the cycle in which reseq reads that line for the partial item. The collision stall delays the last byte by a cycle, to 11 cycles. We propose that the interface note count a beat of another read landing on the same staging line as contention. We see no design change smaller than a write buffer, since ``axi_rready`` never falls.
- CE-5, when a record retires (``RETIRE_AT_REQUEST``). The units note says that a record retires in the cycle in which its last item is issued. If that is read as the cycle in which the line is loaded into the read request register, ``stg_head`` moves while the line still waits there, behind a collision or full item registers. read_issue then reserves those bytes again and a new beat overwrites them before staging is read. The model uses the other reading, the cycle in which staging accepts the read, and we propose that the note say so.

Counterexamples and bench tests
-------------------------------

Every counterexample is reproduced by clearing its own constant (for CE-5, by setting ``RETIRE_AT_REQUEST``), and each should become a test in the top-level testbench. With four threads the trace that rumur prints can change from run to run, and its length stays close to the shortest.

.. list-table::
   :header-rows: 1

   * - case
     - trace
     - bench test
   * - CE-1
     - Record ring model. Command A's first read fails on its only beat and retires at once, which leaves ``stg_head`` mid-line while A's second read is outstanding. Command B's read fills the ring to ``stg_head`` plus its size, B's data list ends short and the rounding takes ``stg_tail`` past the limit. Reseq pipeline model, 4 cycles, with a 1-byte read that retires mid-line and two reads that end commands.
     - A short unaligned first read of a command that completes first, the rest of the command held back by host latency, and later commands that fill the staging ring to exactly 8,192 bytes and end on an unaligned byte. Check all data, and that no read is issued while ``stg_tail - stg_head`` is above 8,192.
   * - CE-2
     - Command A reads one metadata model byte, its metadata list ends short and that read fails. Command B's block 0 metadata shares A's word, and B stops at block 0 though all its reads were good.
     - A command whose metadata list ends short at a length that is not a multiple of 8, with an RRESP error on its last metadata beat, followed by a good command. The second command must complete with success. Repeat with a short data list after metadata reads have run ahead and ended inside a block.
   * - CE-3
     - Command A has one block and its metadata reads fail. The engine finds the failed word after it has taken A's last item, and the next command's stop item then reaches an engine that is still ignoring A's items.
     - A guard, application tag and reference tag mismatch, and a metadata RRESP error, each on the last block of a command, each followed by a good command.
   * - CE-4
     - A read of 2 model bytes that starts mid-line returns in one beat across two lines, and a 1-byte read into the rest of the second line returns its beat two cycles later.
     - The latency run of the oldest read with an unaligned staging offset and a read end inside a line, and the next read's first R beat exactly two cycles after the last. Measure the head-of-line latency against the bound that the interface note then states.
   * - CE-5
     - With ``RETIRE_AT_REQUEST`` true, a 1-byte read's line is loaded into the request register and the read retires, the staging read is held by beats writing that line, and a new read reserved over the freed byte writes it first.
     - Long ``media_ready`` low periods while short unaligned reads complete and the staging ring is nearly full, with full data compare.

Decisions
---------

The writer of the models had to decide these points, which the units note leaves open. Each should go into the units note.

- The read request register is loaded only when it is empty or its read is accepted in that cycle.
- A joined item takes the next record's bytes only when they fill the rest of the line.
- pi_engine checks the error bits of only the words that hold the block's metadata, not of every word it fetches.
- "Until the walker has finished the command" is taken as the walker still issuing for the engine's command, not as ``last_pushed`` low (see CE-3).
- A record retires when staging accepts the read of its last line (CE-5).

What the models leave out
-------------------------

- Sizes. Both models are far below the design's sizes, and the record ring model runs at most two commands of at most two blocks. Host 256-byte boundaries and descriptors are not modelled, because any read length and any list end are allowed instead.
- Formats. One metadata word a block, the check action only, and every command with a metadata list. Pass and insert, other metadata sizes and the no-metadata-list case of the interface note are left out.
- Beats. A data beat of the record ring model carries one model byte, which covers every split of a read into beats. A metadata read completes in one step.
- Pointer widths. The models keep a wrap bit on every pointer, so the engine's rule for finding a tail from ``item_meta_tail`` without one, and the case that the units note gives for it, are not checked.
- Return path. The cycle model lets a beat arrive in the cycle after its read is pushed, faster than the real path, and does not model tags, failures, stop items or metadata. ``stg_head`` and the record count reach read_issue at once rather than a cycle or two later, which only delays reads in the design.
- Units around the protocol. cmd_intake, desc_queue, completions, the error log, resets, the media skid register and the guard timing.
- Liveness. Only deadlock is checked, not that every read is eventually drained under every schedule.
