Global and detailed routing
===========================

The stages after the clock tree are ``make groute``, ``make route``, ``make eco`` and
``make final``, each reading the database of the stage before. Two runs decided their settings.

Global route overflow
---------------------

The first global route held back a quarter of each layer's tracks, as the platform's own
setting does. It ended with overflow against that reduced capacity:

::

   [INFO GRT-9010] 49 gcell edges exceed the adjusted capacity by 50 tracks; all have free tracks.

The congestion report put the edges in two places: the channel between the descriptor queues
(x = 49.6 to 53.0 um, y = 75.8 to 95.2 um), where both queues' pin columns face each other, and
the pin edge of the metadata pair (x = 109.4 um, y = 29.6 to 41.6 um). Every edge still had free
tracks, so the overflow came from the reserve and not from the layout. We tried the reserve on
the same database at 0.20, 0.15 and 0.10. At 0.20 and 0.15, 18 and 13 edges were left over;
at 0.10 none were. The flow holds back a tenth of the tracks. Detailed routing of the same
database then closed, so the smaller reserve cost the router nothing.

Markers at the staging macros
-----------------------------

The first detailed route stopped after five rounds with 1,411 markers and the router's own
verdict:

::

   [WARNING DRT-9910] 1411 violations are left after 5 rounds; this layout does not close.
   [INFO DRT-9984] Why: the count no longer falls. Cure: move what is fixed at the places above
   (obstructions, straps, pins), or give the pins there room.

1,294 were on M4 and 1,025 involved VDD or VSS. Nearly all sat on two columns, x = 154.5 um (the
odd macros of lanes 0 and 2) and x = 171.2 um (the even macros of lanes 1 and 3). The macro LEF
puts each signal pin as a 24 nm square on M4 at the edge, and ends the macro's own M4 supply
stripes 24 nm inside, between two pins. On those two columns an M5 track runs straight over the
pins (x = 154.572 and 171.276 um are on the M5 grid of 48 nm from 12 nm), and the router entered
every pin from M5 with a via and a landing pad. The pad's corner stood about 32 nm from the
stripe's end, under the 40 nm corner spacing of M4. The two outer columns of each row lie off
the M5 tracks, and there the router came in on M4 from the channel and left nothing.

While the detailed router runs, ``flow/pin_access.tcl`` now blocks M5 over every macro's pin
column, 48 nm wider on each side, so that all pins are entered on M4. The blockages are removed
before the database is saved, because one supply strap crosses the column of the even macros of
lanes 0 and 2. The same route then closed:

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - with the M5 blockage
   * - markers after detailed routing
     - 1,411
     - 0
   * - markers on M4
     - 1,294
     - 0
   * - ``drt::check_drc`` on the final database
     - not run
     - 0
   * - detailed routing time
     - 35 s
     - 22 to 28 s

Routed figures
--------------

The run that went to sign-off (RTL of this landing, 56,780 cells without fillers and taps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - overflow
     - markers
     - hold buffers added
   * - clock tree
     - +51.8
     - +10.0
     - not routed
     - not routed
     - 5,398
   * - global route
     - +42.9
     - +10.0
     - 0
     - not routed
     - 1,872
   * - detailed route
     - +48.0
     - +5.0
     - 0
     - 0
     - 0
   * - ECO on the routed database
     - +47.5
     - +10.0
     - 0
     - 0
     - 742

Figures up to global routing are on estimated wires, and from detailed routing on the flow's own
extraction with the platform's RC rules. Hold is repaired at both corners to a margin of 10 ps
on estimated wires and 5 ps after extraction. We did not break the hold buffers down by endpoint.
Before each repair the worst hold endpoints were the port registers of the R channel and of the
descriptor port, whose inputs have a minimum delay of 0 from the mean clock arrival while their
own clock comes later.

The kit's technology LEF has no antenna rules and the kit has no diode cell, so
``check_antennas`` finds nothing and no antenna repair is made. The double width of the trunk
rule is not kept: the width tables of M6 and M7 hold 32, 160, 288, 416 and 544 nm, and the
router wrote those wires at 32 nm with the rule's double spacing (``DRT-9973``).

Stage checks after the tree
---------------------------

Once the port delays count from a register of the tree, the timer lists the 21 unused input bits
(``cmd_data[127:116]``, ``desc_data[127:120]`` and ``axi_rresp[0]``) as unconstrained endpoints,
and the placement flow's stage check stopped the clock tree stage on them. The stages after the
tree use ``flow/late_checks.tcl``, which leaves out input ports that drive nothing, as sign-off
does. It keeps the other checks but for the macros' overlap and outline, which no later stage
can change. It was run once on the final database with two faults put in
by a scratch script: a copy of the functional SDC without the media output delays stopped it with
``checks: the constraints leave paths untimed`` and the media ports listed, and a staging macro
set to PLACED stopped it with ``checks: macro u_staging.g_lane\[0\].u_odd.u_macro is not fixed
in place``.
