source flow/setup.tcl
read_db $::env(MARGIN_DB)

# CONSTRAINTS AND WIRES
# A database after the clock tree is timed with propagated clocks on its extracted wires,
# the placed one with ideal clocks on estimated wires, as each stage reports itself.
set spef [expr {[info exists ::env(MARGIN_SPEF)] ? $::env(MARGIN_SPEF) : ""}]
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_constraints
if {[info exists ::env(MARGIN_EXTRA_SDC)] && $::env(MARGIN_EXTRA_SDC) ne ""} {
  read_sdc $::env(MARGIN_EXTRA_SDC)
}
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# REGISTERS OF THE RESPIN
# The guard and tag compares, the PI insert select and the command stop in pi_engine, by the
# names of the registers around them. Every pattern must find a register.
set margin 120.0
set engine u_pi_engine

proc registers {patterns} {
  global engine
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach cell [get_cells -quiet $engine.$pattern] {
      if {[string match {*DF*} [get_property $cell ref_name]]} {
        lappend found $cell
        incr matched
      }
    }
    if {!$matched} {
      error "margin: no register matches $engine.$pattern"
    }
  }
  return $found
}

set compare_inputs {u_crc16.crc* u_crc64.crc* guard_expect* apptag_bad* reftag_bad*}
set select_inputs {u_crc16.crc* u_crc64.crc* guard_mask* meta_line* cmd_pi_word* cmd_pi16*}
set stop_inputs [concat $compare_inputs {meta_error* cmd_check*}]
set beat_registers {media_beat* skid_beat*}
set stop_registers {
  engine_state* result* line_index* line_last* block_index* block_last* ref_tag* meta_head*
  prefix_done* last_seen* cmd_*
}

# Everything in the engine but the CRC units, whose own state feeds back inside them.
set outside_crc {}
foreach cell [registers *] {
  if {![string match $engine.u_crc* [get_full_name $cell]]} {
    lappend outside_crc $cell
  }
}

# The kept select term is a register in the base. The respin puts a spare INV and AOI22, or
# tag_bad and the AOI22, in its place, and the AOI22 drives the first level of the register's
# tree, some 26 pins, so those paths keep a larger reserve (specification, Late changes).
set select_margin 200.0
set groups [list \
  "guard compare" $margin [registers $compare_inputs] $outside_crc \
  "PI insert select" $margin [registers $select_inputs] [registers $beat_registers] \
  "guard take select" $select_margin [registers guard_take*] [registers $beat_registers] \
  "command stop" $margin [registers $stop_inputs] [registers $stop_registers]]

# SLACK AT THE SLOW CORNER
set report [open $::env(MARGIN_REPORT) w]
set failed 0
puts $report [format "design setup WNS at %s: %.1f ps" $slow_corner [worst_slack -max -corner $slow_corner]]
foreach {name group_margin from to} $groups {
  set ends [find_timing_paths -path_delay max -corner $slow_corner -from $from -to $to \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $ends]} {
    error "margin: no timed path in the $name"
  }
  set short 0
  foreach end $ends {
    if {[get_property $end slack] < $group_margin} {
      incr short
    }
  }
  set worst [lindex $ends 0]
  set verdict [expr {$short ? "FAIL" : "PASS"}]
  if {$short} {
    incr failed
  }
  puts $report [format "%s %s: worst %.1f ps to %s from %s; %d of %d endpoints below %.0f ps" $verdict $name \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
    [get_full_name [get_property $worst startpoint]] $short [llength $ends] $group_margin]
  foreach end [lrange $ends 0 9] {
    puts $report [format "    %7.1f  %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}
close $report

set report [open $::env(MARGIN_REPORT)]
puts [read $report]
close $report
if {$failed} {
  error "margin: $failed of [expr {[llength $groups] / 4}] groups below their reserve"
}
puts "margin: every group keeps its reserve"
