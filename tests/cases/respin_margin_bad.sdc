# 200 ps more setup uncertainty on core_clk, which takes every path of the respin below its margin.
set_clock_uncertainty -setup 227 [get_clocks core_clk]
