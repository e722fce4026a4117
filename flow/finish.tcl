source flow/setup.tcl
read_db $flow_dir/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set final_dir $flow_dir/final
file mkdir $final_dir

# FILLERS
# Every gap in the rows gets a filler cell of the flavour beside it. Decap cells are left out,
# since placed after routing their metal can break spacing to the wires.
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose
source flow/late_checks.tcl

# ROUTING CHECK
drt::check_drc -output_file $final_dir/drc.rpt
set report [open $final_dir/drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
  error "finish: $markers routing markers in $final_dir/drc.rpt"
}

# FINAL VIEWS
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog -remove_cells [list $tap_master FILLER*] $final_dir/$design_top.v

# FINAL TIMING
source flow/metrics.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design_top.spef
read_spef $final_dir/$design_top.spef
write_stage_metrics final
write_clock_table final
