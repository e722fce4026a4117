source flow/setup.tcl
read_db $flow_dir/scan.odb
read_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# The clock port that reaches a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - INV* - CKINV* { set net [[$inst findITerm A] getNet] }
      default { break }
    }
  }
  return ""
}

# GLOBAL PLACEMENT
# Timing-driven placement resizes and rebuffers too, so the respin's nets are kept from here on.
keep_respin_nets
global_placement -timing_driven -density $place_density

# SPARES AND CHAINS
source flow/spares.tcl
source flow/chains.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
source flow/reserve.tcl
repair_timing -setup
detailed_placement
check_placement -verbose

source flow/checks.tcl
save_stage placed
write_verilog -remove_cells [list $tap_master] $flow_dir/placed.v

# REPORTS
source flow/report.tcl
