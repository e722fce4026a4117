Clock tree
==========

``make cts`` builds the ``core_clk`` tree in three parts. A trunk of SLVT buffers (BUFx16f) runs
from the clock pin at the southwest corner north on M7 to the core's middle height and east on
M6 to the centre, with a repeater every 50 um of wire. From the centre an H-tree drives an east
and a west arm on M6, and each arm a north and a south leg on M7, to a tap at the middle of each
quadrant. Each register and clock gate moves to the tap of its quadrant, and the tree builder
works below the four taps. The trunk and H-tree nets carry their own rule, ``clock_trunk``, and
keep to M6 and M7. ``pclk`` gets a tree of its own from its pin on the south edge. The tree is
measured at the end of ``make final`` on the routed database with the flow's extraction
(``final.clock``), and the trunk's layers by ``make trunk-layers``.

Gated branches
--------------

The design has 192 clock gates (190 on ``core_clk`` and 2 on ``pclk``), with 12 to 313 registers
each. The first build listed the four tap nets and every gated net in one call of the tree
builder. Each net then got a tree of its own, with its own latency, and the gated branches were
not balanced against the ungated registers: the registers of ``core_clk`` lay 108 ps apart at
FF, derates included. Listing the tap nets alone left the gated nets without a tree, with slews
up to 767 ps at their registers, and the registers lay 281 ps apart at SS.

The flow now builds the tree twice. The first call builds a tree below every clock gate. The
second builds below the taps and sees those branches, and it balances them against the ungated
registers. The macros' clock pins come off ``core_clk`` before either call and return behind a
BUFx12f of their own beside the clock pins, on the tap of the quadrant, so that the builder
balances them with the registers and puts them on no separate macro tree. A BUFx4 there drove
the 25 fF pins (50 fF on a two-port macro) with a slew of 141 ps at SS. The skew bound of the builder went from 40 to 20 ps, which took the spread
at SS, derates included, from 81.0 to 71.9 ps. These trials ran on RTL of earlier landings, so
their figures compare with each other and not with the table below.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - ``core_clk`` insertion, latest late arrival (ps)
     - 304.5
     - 206.7
     - at most 350
   * - ``core_clk`` skew, between arrivals midway from early to late (ps)
     - 37.3
     - 29.4
     - at most 80
   * - ``core_clk`` spread with the 5% derates on both sides (ps)
     - 79.0
     - 55.6
     -
   * - ``pclk`` insertion (ps)
     - 89.3
     - 56.3
     -
   * - ``pclk`` skew (ps)
     - 2.6
     - 4.5
     -

The figures cover 11,808 clock pins of ``core_clk``, of which 22 are on the 12 macros. The
macros' clock pins arrive between 250.5 and 270.5 ps at SS, around the mean of 266.5 ps. Figures
at the macros rest on their typical timing views and are estimates. The tree has 1,051 buffers from the builder, 11 in the trunk
and H-tree and 12 beside the macros, all SLVT.

The trunk's layers, from ``make trunk-layers`` on the final DEF (um of wire):

::

   net rule M2 M3 M4 M5 M6 M7 off_M6_M7
   clock_arm_east_out clock_trunk 0.0 0.0 0.0 0.0 1.1 61.1 0.1
   clock_arm_west_out clock_trunk 0.0 0.0 0.0 0.0 2.9 61.0 0.1
   clock_centre_out clock_trunk 0.0 0.0 0.1 0.0 98.3 0.4 0.1
   clock_root_out clock_trunk 0.0 0.0 0.0 0.0 1.0 39.1 0.1
   clock_trunk_1_out clock_trunk 0.1 0.0 0.1 0.0 16.7 21.3 0.1
   clock_trunk_2_out clock_trunk 0.0 0.0 0.0 0.0 38.4 0.8 0.1
   clock_trunk_3_out clock_trunk 0.0 0.0 0.2 0.0 37.6 0.2 0.2
   core_clk clock_trunk 0.0 0.0 0.0 0.1 0.6 2.2 0.2
   trunk_layers: 0 trunk nets with more than 5.0 um off M6 and M7

East-west runs are on M6 and north-south runs on M7. The check was seen to fail once, on
``tests/cases/trunk_layers_bad.def``, whose root net turns onto M4 for 25 um (exit 1). The
rule's double width is not kept: the width tables of M6 and M7 have no 64 nm, so the router
wrote these wires at 32 nm with the double spacing (``DRT-9973``).

The whole sign-off run on the same layout measured the tree at all three corners with its own
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - limit
   * - mean ``core_clk`` arrival at the registers (ps)
     - 269.6
     - 212.1
     - 182.5
     -
   * - port registers, largest distance from the mean (ps)
     - 19.1
     - 15.5
     - 14.1
     - 45.5
   * - clock slew at the registers (ps)
     -
     - 37.1
     -
     - 60

Its clock skew figure is 37.1 ps. The flow measures insertion and skew at SS and FF only, since
it loads those two corners. Sign-off's mean arrival at TT lies between those at FF and SS.
