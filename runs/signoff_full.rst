Whole sign-off run on the routed design
=======================================

The routed design of ``make gds`` went through one whole run of the sign-off command, with
every check of both modes at the three corners:

::

   signoff run signoff/pembroke_sgl.toml -j 8 --out build/signoff/full --record

It took 35 minutes on 8 threads and wrote the main figures to ``runs/signoff.csv``. The verdict
was ``SIGNOFF FAIL`` with 25 checks passed, three failed (rtl, ir, goals) and six not
applicable. The misses stand in ``signoff/pending``.

Before the run
--------------

Two partial runs on earlier layouts set up the configuration.

- ``--only crossings,structure`` found 1,638 crossings with no entry, all of them the two reset
  pins and the register access handshake, and 15 constant outputs and 21 unread inputs. The
  configuration now lists the resets, the handshake's request, acknowledge, reset flags and their
  acknowledges as synchronizers, and its payload in both directions as qualified. The constant
  outputs are the fixed AXI attributes and the low bit of ARSIZE, and the unread inputs are the
  reserved bits of the command context and descriptor and RRESP bit 0. Both checks then passed.
- ``--only slack,electrical,clocks`` passed slack (+41.9 ps setup, +7.0 ps hold) and clocks, and
  failed electrical:

  ::

     fail port_buffers: 28 ports meet logic with no buffer or pad between: apb_paddr[0], ...

  Most ports had a buffer only because hold repair had put one there. The clock tree stage now
  buffers every switching port (BUFx4, LVT) before the tree is built, 413 inputs and 523 outputs,
  and electrical passed in the whole run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func at SS (ps)
     - +51.6
     - at least 0
   * - hold slack, func at FF (ps)
     - +7.7
     - at least 0
   * - ``core_clk`` mean arrival at SS (ps)
     - 269.6
     -
   * - ``core_clk`` skew (ps)
     - 37.1
     -
   * - skew of port registers from the mean (ps)
     - 19.1
     - 45.5
   * - clock slew at TT (ps)
     - 37.1
     - 60
   * - power on the workload at TT (mW)
     - 125.6
     -
   * - static drop, VDD and VSS (%)
     - 4.25, 3.33
     - 3
   * - routing markers, DRC markers outside the stock rules
     - 0, 0
     - 0
   * - wire length (um)
     - 465,318
     -
   * - placed cells, cell area (um2), utilization
     - 57,096, 9,066, 62.6%
     -

The worst setup path at SS runs from ``desc_valid`` to ``u_desc_queue.count[1][7]``, and the
worst hold at FF from ``u_read_return.stg_wr_data[50]`` into a staging macro's write data.

Failed checks
-------------

**rtl.** 48 of 11,865 registers differed from the RTL, all in ``u_pi_engine``, and nine registers
of the RTL had no partner:

::

   fail registers: 48 of 11865 registers' next states differ from the RTL: u_pi_engine.ref_tag[0], ...
   note: 9 registers of the RTL have no partner: u_pi_engine.raw[318], u_pi_engine.raw[317], ...

``rtl/pi_engine.sv`` and ``rtl/walker.sv`` had been edited after the layout was synthesized, so
the layout was older than the RTL. The flow was rebuilt from synthesis on the RTL of that moment,
and ``--only rtl,equiv`` (12 minutes) then found no register, output or clock that differed. Its
one failing item was the pending row for this miss, which covered nothing any more, so the row
was taken out. 257 of 37,883 compare points rested on 20,000 random cycles, in the CRC-16
register. A layout that ``make signoff`` builds from one checkout matches its RTL.

**ir.** The drop was 4.25% on VDD (29.7 mV at ``u_staging.g_lane[1].u_odd.u_macro``) and 3.33%
on VSS (23.3 mV at ``u_staging.g_lane[0].u_odd.u_macro``), against 3%. Cells away from the
staging columns stay under 2.7%. Sign-off counts 6.1 mW at each 128x64 macro, the 3 mW of the
specification plus the Liberty's internal energy of the two clock pins, so the figure is an
estimate on the high side. Two causes show in the map of the drop:

- Each staging macro, 8.4 um wide, takes its supply from the one or two core M5 straps of each
  net that cross its M4 stripes. A trial with M5 straps every 1.08 um over the macros (a copy of
  the grid script, run to the final stage and judged with ``--only ir``) took VSS to 2.38%.
- VDD stayed at 4.18% in that trial. The last VDD strap on M9 lies at x = 178.5 um, 11 to 19 um
  west of the easternmost macros, while VSS has one at x = 197.5 um over them.

The power grid belongs to the placement flow, which this run left as it is.

**goals.** The workload run of the bench gave 132 cycles a block against at most 130. This is a
figure of the RTL and its bench, and the layout runs did not look into it.

Not judged
----------

- The DRC deck ran on 52 of the die's 260 windows, and 37,702 markers in 15 rules that stock
  blocks also break were not judged. The macros have no layout and were taken as their LEF pins
  in DRC and LVS, and LVS traces metal to pins without extracting devices.
- Antennas were not judged, because the kit has no antenna rules. No [frozen] table, fault,
  hardened block or rebuilt view exists yet, so those checks had nothing to judge, and the
  record check only wrote its figures.
- Timing, power and the drop at the macros rest on their typical-only views and are estimates.
