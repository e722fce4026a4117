# STAGE FIGURES
# Each stage after placement writes NAME.metrics, one name and value a line, with times in ps
# and areas in um2, and its worst paths to NAME_setup.rpt and NAME_hold.rpt.

# Earliest and latest clock arrival at the register and macro clock pins, derates included.
proc clock_spread {clock corner} {
  with_output_to_variable text {report_clock_latency -clock $clock -corner $corner -digits 1}
  if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
    error "metrics: no clock latency for $clock at $corner"
  }
  list $early $late
}

proc write_stage_metrics {name} {
  global flow_dir slow_corner fast_corner
  set block [ord::get_db_block]
  set metrics [open $flow_dir/$name.metrics w]

  # Cells and area
  set cells 0
  set cell_area 0.0
  set buffers 0
  set slvt 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts $metrics "cells $cells"
  puts $metrics "buffers $buffers"
  puts $metrics [format "cell_area %.1f" $cell_area]
  puts $metrics [format "utilization %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $metrics [format "slvt_share %.1f" [expr {100.0 * $slvt / $cells}]]

  # Timing
  foreach corner [list $slow_corner $fast_corner] {
    puts $metrics [format "setup_wns_%s %.1f" $corner [worst_slack -max -corner $corner]]
    puts $metrics [format "setup_tns_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts $metrics [format "hold_wns_%s %.1f" $corner [worst_slack -min -corner $corner]]
    puts $metrics [format "hold_tns_%s %.1f" $corner [total_negative_slack -min -corner $corner]]
    foreach clock {core_clk pclk} {
      lassign [clock_spread $clock $corner] early late
      puts $metrics [format "insertion_%s_%s %.1f" $clock $corner $late]
      puts $metrics [format "skew_%s_%s %.1f" $clock $corner [expr {$late - $early}]]
    }
  }
  close $metrics

  report_checks -path_delay max -corner $slow_corner -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $flow_dir/${name}_setup.rpt
  report_checks -path_delay min -corner $fast_corner -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $flow_dir/${name}_hold.rpt
  file delete $flow_dir/${name}_clock.rpt
  foreach corner [list $slow_corner $fast_corner] {
    report_clock_latency -corner $corner -digits 1 >> $flow_dir/${name}_clock.rpt
    report_clock_skew -corner $corner -digits 1 >> $flow_dir/${name}_clock.rpt
  }
}

# CLOCK ARRIVALS
# Insertion and skew of each clock at each corner, over every register and macro clock pin.
# A pin's arrival is taken midway between its early and late arrival, as sign-off takes it,
# so that the skew is the tree's own and not the 5% derates; the latest late arrival gives
# the insertion delay.
proc write_clock_table {name} {
  global flow_dir slow_corner fast_corner

  # all_registers gives one clock pin of a macro, so every macro clock pin is added by query.
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
      foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        dict set macro_pins [get_full_name $pin] $pin
      }
    }
  }

  set table [open $flow_dir/$name.clock w]
  puts $table "clock corner sinks macros insertion_late mid_earliest mid_mean mid_latest skew_mid"
  foreach clock {core_clk pclk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set pins [get_full_name $pin] $pin
    }
    dict for {label pin} $macro_pins {
      dict set pins $label $pin
    }
    foreach corner [list $slow_corner $fast_corner] {
      set mids {}
      set latest 0.0
      set macros 0
      dict for {label pin} $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
        if {![regexp [format {\(%s \^\) r\s+([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
          continue
        }
        lappend mids [expr {($early + $late) / 2}]
        set latest [expr {max($latest, $late)}]
        if {[dict exists $macro_pins $label]} {
          incr macros
        }
      }
      set first [tcl::mathfunc::min {*}$mids]
      set last [tcl::mathfunc::max {*}$mids]
      set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
      puts $table [format "%s %s %d %d %.1f %.1f %.1f %.1f %.1f" $clock $corner [llength $mids] $macros \
        $latest $first $mean $last [expr {$last - $first}]]
    }
  }
  close $table
}
