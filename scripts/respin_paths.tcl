source flow/setup.tcl
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(PATHS_EXTRA_SDC)] && $::env(PATHS_EXTRA_SDC) ne ""} {
  read_sdc $::env(PATHS_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# CONSTANT NETS
# A net of the respin that no timed path crosses passes only when it is a constant: a tie cell
# drives it, or an inverter whose input a tie cell drives.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc constant {net} {
  set inst [driver $net]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 1
  }
  if {![string match INV* $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [driver [$iterm getNet]]
      return [expr {$source ne "NULL" && [string match TIE* [[$source getMaster] getName]]}]
    }
  }
  return 0
}

# Routed length against the half perimeter of the pins' box, which shows a detour.
proc lengths {net} {
  set wire [$net getWire]
  set routed [expr {$wire eq "NULL" ? 0 : [ord::dbu_to_microns [$wire getLength]]}]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set box 0
  if {[llength $xs]} {
    set box [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  }
  return [format "wire %.1f um, pins' box %.1f um" $routed $box]
}

# SLACK THROUGH EACH CHANGED NET
# Setup at the slow corner and hold at the fast corner, on the respin's extracted wires.
set nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match respin_* [$net getName]]} {
    lappend nets $net
  }
}
if {![llength $nets]} {
  error "paths: no respin net in $::env(PATHS_DB)"
}

set report [open $::env(PATHS_REPORT) w]
set failed 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
  set name [$net getName]
  set slacks {}
  foreach {corner kind} [list $slow_corner max $fast_corner min] {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $kind -corner $corner]
    lappend slacks [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : ""}]
  }
  lassign $slacks setup hold
  if {$setup eq "" && $hold eq ""} {
    set verdict [expr {[constant $net] ? "PASS" : "FAIL"}]
    set text "untimed, [expr {$verdict eq "PASS" ? "a constant" : "and not a constant"}]"
  } elseif {$setup eq "" || $hold eq ""} {
    set verdict FAIL
    set text "timed at one corner only"
  } else {
    set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
    set text [format "setup %.1f ps, hold %.1f ps" $setup $hold]
  }
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts $report [format "%s %-36s %s; %s" $verdict $name $text [lengths $net]]
}
close $report

set report [open $::env(PATHS_REPORT)]
puts [read $report]
close $report
if {$failed} {
  error "paths: $failed of [llength $nets] changed nets fail"
}
puts "paths: every changed net meets setup and hold, or is a constant"
