# PLACEMENT REPORT
# Figures go to placed.metrics, one name and value a line, for the run table, and paths to
# their own reports. Times are in ps, areas in um2.
set block [ord::get_db_block]
set metrics [open $flow_dir/placed.metrics w]

# Cells and area
set counts {cells 0 spares 0 taps 0 slvt 0 flops 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spares
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    dict incr counts slvt
  }
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    dict incr counts flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
dict for {name value} $counts {
  puts $metrics "$name $value"
}
puts $metrics [format "cell_area %.1f" $cell_area]
puts $metrics [format "macro_area %.1f" $macro_area]
puts $metrics [format "core_area %.1f" $core_area]
puts $metrics [format "utilization %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $metrics [format "slvt_share %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $metrics [format "spare_share %.2f" [expr {100.0 * [dict get $counts spares] / [llength [$block getInsts]]}]]

# Timing
estimate_parasitics -placement
puts $metrics [format "setup_wns %.1f" [worst_slack -max -corner $slow_corner]]
puts $metrics [format "setup_tns %.1f" [total_negative_slack -max -corner $slow_corner]]
puts $metrics [format "hold_wns %.1f" [worst_slack -min -corner $fast_corner]]
report_checks -path_delay max -corner $slow_corner -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $flow_dir/placed_setup.rpt
report_checks -path_delay max -corner $slow_corner -group_path_count 200 -format end -digits 1 \
  > $flow_dir/placed_setup_ends.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 20 -format end -digits 1 \
  > $flow_dir/placed_hold_ends.rpt

close $metrics

# Congestion
# A trial global route gives the overflow, which make takes from its report into the figures.
# The placed database is saved already, so the routes go nowhere.
global_route -allow_congestion -verbose
