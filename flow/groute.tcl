source flow/setup.tcl
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_dont_use {HB*_ASAP7_75t_L}
keep_port_buffers
keep_respin_nets
source flow/metrics.tcl

# GLOBAL ROUTE
# A tenth of each layer's tracks is held back for the detailed router. With a quarter, as the
# platform sets, 50 gcell edges at the pin edges of the descriptor queues and the metadata
# pair came out over that reduced capacity, though each still had free tracks. Upper clock
# nets stay on M4 and above.
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.10
global_route -congestion_iterations 50 -verbose -congestion_report_file $flow_dir/groute_congestion.rpt
estimate_parasitics -global_routing
write_stage_metrics groute_first

# REPAIR
# The same repairs as after the tree, on wires from the global routes, with the routes of the
# changed nets redone at the end.
set hold_margin 10
global_route -start_incremental
repair_design
source flow/reserve.tcl
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_dir/groute_congestion_repaired.rpt
estimate_parasitics -global_routing

source flow/late_checks.tcl
save_stage groute
write_stage_metrics groute
