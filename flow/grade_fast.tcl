# 1.2 GHZ GRADE
# Every stage takes the base's settings; the period comes from the constraints.

# POWER ESTIMATE
# From the sign-off's workload count of the grade in run so-fast-1: Liberty power at the workload
# plus the specification's figure scaled to 1.2 GHz.
set power_macro_watts {fakeregfile_128x64 9.92e-3 fakeregfile_64x64 8.24e-3 fakeram7_64x256 7.76e-3}
set power_total_watts 138.2e-3
