First synthesis and the number of read tags
===========================================

The first synthesis of the complete RTL was built three times, with ``NUM_TAGS`` set to 28, 29
and 30 in a copy of the package (``make synth-tags``). Settings were those of the flow: SS
corner, LVT and SLVT, the register policy that keeps every RTL register, and the functional
constraints at 909 ps.

.. list-table::
   :header-rows: 1

   * - NUM_TAGS
     - cells
     - area (um2, macros included)
   * - 28
     - 43,207
     - 12,590.8
   * - 29
     - 43,097
     - 12,585.0
   * - 30
     - 43,353
     - 12,615.5

The count barely moves with the tags. A tag costs about 100 cells in the tag table and the
free list, and the spread between the three builds (some 250 cells) is the same size as the
change that a different draw of the mapper gives. NUM_TAGS = 30 comes nearest 50,000 cells, so
we take 30, which also leaves the most latency margin below the ID space of 32.

The planned size does not hold. A trial build with the module hierarchy kept (44,131 cells,
from the RTL a few landings later) splits the cells as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - pi_engine (CRC-16, CRC-64, PI check and insert)
     - 15,732
     - about 12,000
   * - reseq
     - 7,300
     -
   * - read_return with the rotator
     - 5,177
     - about 6,000 with the return path
   * - desc_queue
     - 4,904
     -
   * - walker
     - 3,653
     -
   * - read_issue with the tag table
     - 1,761
     - about 8,000 with the tags
   * - cmd_intake, meta_staging, regs, staging, cpl_gen, apb_bridge, synchronizers
     - 4,210
     -
   * - glue at the top (port buffers, ties)
     - 1,394
     -

Tags and read issue are about 6,000 cells under the plan and the engine about 3,700 over it.
Nothing is padded: the planned size should be corrected to about 44,000 synthesized cells,
which become about 49,000 after scan, spares and placement repair (see the placement record).

Not checked here: the counts rest on the estimate of one synthesis run each and were not laid
out separately; the per-unit split is from a different build than the three counts above.
