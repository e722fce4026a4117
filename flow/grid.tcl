source flow/setup.tcl
read_db $flow_dir/floorplan.odb
read_constraints

# SUPPLY NETS
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, a strap mesh from M5 to M9, and the block's supply
# pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing 0.128 -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing [expr {$strap_m8_pitch / 2 - $strap_m8_width}] \
  -pitch $strap_m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing [expr {$strap_m9_pitch / 2 - $strap_m9_width}] \
  -pitch $strap_m9_pitch -offset 5.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays from M6 up stand too close for the kit's cut spacing, so the cuts
# are spread to 78 nm on V6 and V7 and to 114 nm on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 stripes. Each staging macro draws about 9 mW at the workload
# as the IR check counts it, which the core's M5 and M7 straps, one or two of each net over an
# 8.4 um macro, could not carry within 3%. The macro grid has its own, denser M5 and M7 straps.
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE \
  -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_stripe -grid macros -layer M5 -width $strap_m5_width -spacing [expr {$macro_m5_pitch / 2 - $strap_m5_width}] \
  -pitch $macro_m5_pitch -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width $strap_m7_width -spacing 0.128 -pitch $macro_m7_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078

pdngen
source flow/checks.tcl

save_stage grid
