# STAGE CHECKS AFTER THE TREE
# The checks of the earlier stages, less the macro outline checks, since macros no longer move.
# Once the port delays count from a register of the tree (-reference_pin), the timer lists every
# input port that drives nothing as an unconstrained endpoint. Those ports are unused bits of the
# interface, and sign-off leaves such idle ports out too, so they are dropped here, along with
# the tool's own messages that the report catches.
set block [ord::get_db_block]

# Timing
with_output_to_variable timing_problems {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set left {}
foreach line [split $timing_problems "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match {\[*\] *} $name] || [string match "Warning: There are * unconstrained endpoints." $name]} {
    continue
  }
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ![llength [[$port getNet] getITerms]]} {
    continue
  }
  lappend left $line
}
if {[llength $left]} {
  puts "checks: [join $left "\n"]"
  error "checks: the constraints leave paths untimed"
}

# Macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "checks: macro [$inst getName] is not fixed in place"
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "checks: passed"
