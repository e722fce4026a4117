source flow/setup.tcl
read_db $flow_dir/routed.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_dont_use {HB*_ASAP7_75t_L}
keep_port_buffers
keep_respin_nets
source flow/metrics.tcl
source flow/pin_access.tcl

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_before.spef
read_spef $flow_dir/eco_before.spef
write_stage_metrics eco_before

# REPAIR ON THE ROUTED DATABASE
# Only the changed nets are routed again. Hold keeps a smaller margin here, because the wires
# are extracted.
set hold_margin 5
global_route -start_incremental
repair_design
source flow/reserve.tcl
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# A hold buffer goes in beside its driver and can be left to drive a long wire to its loads,
# which the first repair of slew never saw, so slew is repaired once more.
repair_design
detailed_placement
check_placement -verbose
global_route -end_incremental
set blockages [block_pin_columns]
detailed_route -output_drc $flow_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
clear_pin_columns $blockages
check_antennas -report_file $flow_dir/eco_antennas.rpt

source flow/late_checks.tcl
save_stage eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
write_stage_metrics eco
