Power grid and port buffers after the RTL freeze
================================================

The whole sign-off run at the RTL freeze (signoff_final) left two classes open. The static
drop was over the specification's 3% on both rails, and three command inputs had no port
buffer. Both were fixed in the layout scripts alone, and run try1 (``signoff run --only
ir,slack,electrical,clocks`` on the rebuilt layout) confirmed the fixes.

Static IR drop
--------------

The failing lines of signoff_final:

::

   drop/VDD  4.26% (29.8 mV)   worst at u_staging.g_lane[1].u_odd.u_macro
   drop/VSS  3.33% (23.3 mV)   worst at u_staging.g_lane[0].u_odd.u_macro

The sign-off counts each macro at its Liberty power at the workload plus the specification's
figure, about 9.1 mW for a staging macro and 102 mW for all twelve. The grid had M8 and M9
pairs every 21.6 um, so the last VDD strap on M9 stood at x = 178.5 um, 11 to 19 um west of the
east staging column. Each 8.4 um macro took its current from the one or two core M5 straps of
each net that crossed its M4 supply stripes, and from at most one M7 strap.

We added ``make ir-estimate``, which runs the router's power-grid analysis on the placed
database with the macros at those figures and the standard cells sharing the rest of the run's
125.9 mW by area. It reads higher than the sign-off (4.69% and 4.41% on the old grid), so it
errs on the safe side. Each idea was judged with it on the placed database before routing.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD estimate
     - VSS estimate
   * - old grid
     - 4.69%
     - 4.41%
   * - M8 and M9 straps of both nets alternating every 5.4 um
     - 3.17%
     - 2.26%
   * - and macro grid with M5 every 1.08 um and M7 pairs every 4.32 um
     - 1.68%
     - 1.68%
   * - the same with M7 pairs every 8.64 um
     - 1.96%
     - 3.36%
   * - the same with M5 every 2.16 um
     - 3.60%
     - 3.57%

The dense M5 over the macros carries most of the gain, and the M7 pairs must stand over every
macro, which the wider pitch does not give for VSS. The flow takes the third row. M8 and M9
carry no signals, so their straps cost no tracks. Over the macros, M5 and M7 give up about a
tenth and a quarter of their tracks, where the signals only pass. Global routing ended with no
overflow and detailed routing with no marker.

Port buffers
------------

The failing line of signoff_final named ``cmd_data[10]``, ``cmd_data[12]`` and
``cmd_data[15]``: each met logic with no buffer. The tree stage buffers every switching port,
and its setup repair then rebuffered those port nets, which left a logic load on the port
itself. The buffers and their port nets are now kept out of repair in the tree, global route
and routed ECO stages (1,116 buffers).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_final
     - try1
   * - static drop, VDD
     - 4.26%
     - 1.58%
   * - static drop, VSS
     - 3.33%
     - 1.37%
   * - ports without their own buffer
     - 3
     - 0
   * - setup, SS, func
     - +32.2 ps
     - +27.8 ps
   * - hold, FF, func
     - +8.1 ps
     - +7.7 ps

Hold at FF is set by the write data of the staging macros, whose 50 ps hold time comes from the
typical-only macro view, so it is an estimate. Run try1 checked only ir, slack, electrical and
clocks; the other classes wait for the whole run.
