source flow/config.tcl
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty -dont_use $synth_dont_use $slow_libs
read_lef [concat $tech_lef $cell_lefs $macro_lefs]
source $platform_dir/setRC.tcl

# REGISTERS
# Registers keep their names, polarity and count, constant or equal ones too, so that the
# sign-off register check and eqcheck can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n presetn}

# The size table's per-unit counts come from a build that keeps the units as modules, with
# logic still optimised across their borders.
if {[info exists ::env(SYNTH_UNITS)]} {
  set_keep_hierarchy -all -across
}

# DESIGN
read_rtl -top $design_top $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $func_sdc

# A line of the SDC that synthesis cannot run is only a warning, so the grade's clock is checked.
set core_period [get_property [get_clocks core_clk] period]
if {$core_period != $::env(CORE_CLK_PERIOD)} {
  error "synthesis: core_clk has a period of $core_period ps, the grade $::env(CORE_CLK_PERIOD) ps"
}

# Scan shift runs through the same clock gates, so scan_en must stay a live input here.
unset_case_analysis [get_ports scan_en]

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_netlist $out_dir/$design_top.v
write_reference $out_dir/reference.v

# REPORTS
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_register_record $out_dir/registers.tsv
if {[info exists ::env(SYNTH_UNITS)]} {
  report_cell_usage > $out_dir/units.rpt
}
