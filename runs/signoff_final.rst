Whole sign-off run at the RTL freeze
====================================

``make signoff`` rebuilt the layout from synthesis to GDS on the frozen RTL (commit 28d966c,
with the testbench of commit 9aacfc3), ran the project's own scripts, which all passed, and then
the whole sign-off run with ``--record``. It took 36 minutes on 8 threads. The verdict was
``SIGNOFF FAIL``: 26 checks passed, electrical failed on one item, ir stood open on its pending
rows, and six checks had nothing to judge. With the electrical miss now listed, the same run
reads OPEN.

::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between: cmd_data[10], cmd_data[12], cmd_data[15]
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 4.255 % (at most 3), 29.8 mV at u_staging.g_lane[1].u_odd.u_macro (193.46, 106.464)
         fail drop/VSS: 3.3307 % (at most 3), 23.3 mV at u_staging.g_lane[0].u_odd.u_macro (158.74, 106.08)
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL pembroke_sgl (not signed off): 26 passed; failed: electrical; open: ir

.. list-table::
   :header-rows: 1

   * - figure
     - earlier run (signoff_full)
     - this run
   * - setup slack, SS (ps)
     - +51.6
     - +32.2
   * - hold slack, FF (ps)
     - +7.7
     - +8.1
   * - core_clk mean arrival at SS (ps), skew (ps)
     - 269.6, 37.1
     - 268.0, 30.8
   * - clock slew at TT (ps)
     - 37.1
     - 36.5
   * - power on the workload at TT (mW), of it macros
     - 125.6
     - 125.9, 101.9
   * - static drop, VDD and VSS (%)
     - 4.25, 3.33
     - 4.26, 3.33
   * - synthesized cells, placed cells, utilization
     - 43,050, 57,096, 62.6%
     - 43,183, 56,865, 62.5%
   * - bench block_cycles, hol_cycles
     - 132, 10
     - 130, 10

The rtl check, which failed in the earlier run because the layout was older than the RTL, passed.
The goal on block_cycles passed after the workload run took the interface note's throughput
condition.

The electrical miss is new in this layout. The clock tree stage buffers every switching port,
but its setup repair rebuffered the nets of three command inputs and left one load on the port
itself (in the tree stage's DEF, ``cmd_data[10]`` drives ``rebuffer3070`` and a logic pin). The
next layout must keep the port buffers' nets out of repair. The drop has the causes given in the
earlier record.

Own scripts in the same ``make signoff``: scan shift on the placed and routed netlists (17
chains), no unknown control output after reset on the RTL and the placed netlist, core_clk
insertion 305.2 ps and skew 31.5 ps at SS (206.2 and 25.2 ps at FF) over 11,813 clock pins, SLVT
8.7%, spares 2.42% with every 25 um square served, utilization 53.0% at the floorplan and 62.1%
at the end, trunk nets on M6 and M7, and the respin margin above 120 ps on its three groups.
