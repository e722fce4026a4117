source flow/setup.tcl
read_db $flow_dir/groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/metrics.tcl
source flow/pin_access.tcl

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock M4-M7
set blockages [block_pin_columns]
detailed_route -output_drc $flow_dir/routed_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
clear_pin_columns $blockages

# ANTENNAS
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so this
# only confirms that nothing is found.
check_antennas -report_file $flow_dir/routed_antennas.rpt

# The database is saved before extraction, which drops the router's patches.
source flow/late_checks.tcl
save_stage routed

# ROUTED TIMING
# Markers that the router leaves are shorts or spacing faults, which extraction refuses; they
# go to the next stage, so the figures here are taken across them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $flow_dir/routed.spef
read_spef $flow_dir/routed.spef
write_stage_metrics routed
