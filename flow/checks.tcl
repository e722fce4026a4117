# STAGE CHECKS
# Each stage fails on an unconstrained endpoint, a macro out of place or an unconnected supply;
# constraints that match nothing already stopped read_constraints.
set block [ord::get_db_block]

# Timing
with_output_to_variable timing_problems {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $timing_problems] ne ""} {
  puts $timing_problems
  error "checks: the constraints leave paths untimed"
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "checks: macro $name is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "checks: macro $name reaches outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "checks: macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
if {[$block findNet VDD] ne "NULL" && [llength [[$block findNet VDD] getSWires]]} {
  check_power_grid -net VDD
  check_power_grid -net VSS
}
puts "checks: passed"
