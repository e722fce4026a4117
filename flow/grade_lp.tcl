# LOW-POWER DERIVATIVE
# Every stage takes the base's settings and floorplan.

# POWER ESTIMATE
# The plan's estimate (specification, Low-power derivative): the base's Liberty power of each macro
# with its clock pins clocked only in their access cycles, plus the specification's figure.
set power_macro_watts {fakeregfile_128x64 5.86e-3 fakeregfile_64x64 1.68e-3 fakeram7_64x256 4.14e-3}
# The block's total is the plan's estimate, the base's total less the saving. Run lp-1 measured
# the same 82.70 mW at the workload, itself an estimate, since it rests on the macros' typical views.
set power_total_watts 82.7e-3
