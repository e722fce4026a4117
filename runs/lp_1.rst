The low-power derivative, run lp-1
==================================

The derivative is the base with each of the 22 macro clock pins behind a clock gate that the macro's access enables, synthesized and laid out again in the base's outline with the base's scripts. Its plan is in the specification (Low-power derivative), and its two reviews gave rows R6-1 to R6-10 of the design review before the first RTL change. Lp-1 is the first layout of the reviewed plan, built with ``make GRADE=lp`` at 8 threads, and it met the power goal and every other limit without a second attempt. Its whole sign-off run (``signoff run signoff/pembroke_sgl_lp.toml``, so-lp-1) ran before the layout's GDS was written, so drc and lvs had no file and failed. They passed in a second run of those two checks on the GDS (``--only drc,lvs``), and the run had no row in ``runs/signoff.csv`` yet, which only a recorded run writes. Every other check passed.

Power
-----

The power at the workload (test=workload, 11,430 ns at 909 ps) fell from 125.99 mW in the base's release 1.3 run to 82.70 mW, 34.4% less, against the goal of 100 mW. The split comes from ``make lp-power-split`` on so-lp-1 and ``scripts/power_split.py`` on the base's run. Every figure rests on the macros' typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - part (mW)
     - base, release 1.3
     - lp-1
   * - macro clock pins
     - 65.10
     - 21.78
   * - macro other pins
     - 0.21
     - 0.21
   * - macro leakage
     - 1.55
     - 1.55
   * - macro power of the specification
     - 35.00
     - 35.00
   * - clock network
     - 5.34
     - 5.42
   * - registers
     - 9.06
     - 9.14
   * - combinational logic and buffers
     - 9.72
     - 9.59
   * - total
     - 125.99
     - 82.70

The macro clock pins came out at exactly the plan's 21.78 mW: every pin has an edge in the same share of cycles as its enable is high (``--gated`` passes), from 0.16% on the descriptor queues to 50.71% on the write clocks of staging lane 2. The clock network rose by 0.08 mW. The 22 gates were sized to ICGx8DC at the clock tree stage, and the 12 macro clock buffers of the base are gone. The logic's other rows moved by less than 0.15 mW, which is the difference between two layouts of the same logic.

Clock tree
----------

Each gate sits beside its macro's clock pins, on the quadrant tree of its tap, and drives its pin directly. The builder balanced them with the registers: the clock tree check reads a latest arrival of 305.1 ps at SS and 205.8 ps at FF, and a skew of 19.1 ps at SS and 18.3 ps at FF over 11,822 clock pins, the 22 macro pins included (base: 302.3 ps and 17.0 ps at SS). The quadrant balance added no pad buffer, since the four taps' mean arrivals at SS lay within 8.6 ps of each other (269.1 to 277.7 ps). The tree stage's own report gave 58.3 ps of skew from the flow's derated latencies, against 19.1 ps taken midway between early and late arrival as sign-off takes it.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup, SS (ps)
     - hold, FF (ps)
     - cells
     - utilization
     - SLVT
   * - placement
     - +46.9 (ideal clocks)
     - -14.1 (before repair)
     - 46,979
     - 58.8%
     - 7.2%
   * - clock tree
     - +34.0
     - +10.0
     - 54,083
     - 61.6%
     - 3.1%
   * - global route
     - +47.5
     - +10.0
     - 55,889
     - 62.1%
     - 3.1%
   * - final
     - +60.5
     - +10.0
     - 56,313
     - 62.2%
     - 3.1%
   * - sign-off (so-lp-1)
     - +75.3
     - +9.4
     - 56,674 placed
     - 62.7%
     - 3.0%

The worst setup path at SS in so-lp-1 is the input ``desc_valid`` into ``u_desc_queue.ready_q``, as in the grade. The tightest gate enable is the staging read enable of lane 1's even macro, +150.5 ps at SS from ``u_pi_engine.line_last`` through reseq's request, against the plan's estimate of about 154 ps. Global route had no overflow and detailed routing left no marker. The pictures are ``runs/lp_1_routed.png`` and ``runs/lp_1_congestion.png``.

Other checks
------------

- Testbench on the derivative's RTL and netlists: all ten runs pass, 130 cycles a block and 10 cycles head of line. Coverage 99.9% of lines and 99.1% of branches. Mutants: 30 of 30 and 20 of 20 caught, two of them on the new gates' enables (inverted at the staging read and metadata write gates).
- Equivalence: the derivative's synthesized netlist against its RTL, and the sign-off's own proofs, pass.
- Own scripts: scan shift of all 17 chains in the placed and routed netlists, the reset check of the RTL and of the placed netlist, the floorplan and layout checks (53.1% at the floorplan, 62.2% at the end, SLVT 3.0% of 56,674 cells, 1,314 spares or 2.17% of 60,618 instances with all 36 squares served), the trunk layers, and the respin margin check at placement and on the routed derivative (guard compare and insert select 202.5 ps, ``guard_take`` select 345.2 ps, command stop 215.9 ps, against reserves of 120, 120, 200 and 120 ps).
- Static drop: 1.06% on VDD and 1.08% on VSS in so-lp-1, against the base's 1.16% and 1.01% (the estimate at placement gave 1.09% on each rail). The drop at the macros did fall with the power. The drop count takes each macro at its Liberty power at the workload plus the specification's figure (3.0, 1.5 and 4.0 mW, the same in the base's and the derivative's limits), so a staging macro counts 5.8 to 6.0 mW against the base's 9.07 mW, and the worst macro pin went from 8.13 to 5.23 mV on VDD and from 7.07 to 4.53 mV on VSS. The worst point of both rails moved to the cells at (152, 33) um, at the east ends of the rows at the north end of the channel between staging lane 2's macros. These row ends are fed along their M1 and M2 rails from the nearest via stack of each rail, about 5 um to the west. In those rows the base has the south-east quadrant's tap buffer and one macro clock buffer, and the derivative the same tap buffer, lane 2's odd read and write gates, four leaf and branch buffers of that quadrant and seven INVx4 drivers of staging write masks. The clock cells switch on every cycle of ``core_clk`` and the write masks with the writes, as in the base, so the gating does not lower them. The cells east of those stacks draw 197 uW against 107 uW in the base (101 uW against 58 uW of it in clock cells), the stacks carry 0.43 mA on VSS and 0.42 mA on VDD against 0.21 and 0.19 mA, and the drop at the row ends rose from 5.5 to 7.4 mV on VDD and from 5.6 to 7.6 mV on VSS. The estimate at placement spreads the logic's power by cell area before the clock tree exists, so it saw 2.4 mV there. The macros' share of that point's drop was not split out, since that takes a new run. These figures come from the ir and power folders of the whole runs of the base and the derivative in the release 1.4 run, whose derivative layout is lp-1's, and are estimates.
- Views: written into ``build/views/lp`` and checked. The LEF has the base's size and every pin as in the base's LEF.

The base's, the 1.2 GHz grade's and the compact derivative's final DEFs, rebuilt after the clock tree script gained the gate sizing step, equal those of the release 1.3 run (``make released-check``).
