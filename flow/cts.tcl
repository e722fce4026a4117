source flow/setup.tcl
source $::env(LAYOUT_HOOKS)
read_db $flow_dir/placed.odb
read_constraints
set_routing_layers -signal $signal_layers -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that no port meets the logic directly.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
keep_port_buffers
keep_respin_nets

# CLOCK WIRE ESTIMATE
# The platform's clock wire value (51 ohm/um) is that of the lowest layers; the tree runs
# higher, so it is estimated on M5.
set_wire_rc -clock -layer M5

# CLOCK CELLS
set trunk_cell BUFx16f_ASAP7_75t_SL
set macro_clock_cell BUFx12f_ASAP7_75t_SL
set tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# A clock buffer placed by hand, centred on x.
proc clock_buffer {name master x y input_net} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  [$inst findITerm Y] getNet
}

# GEOMETRY
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]
set centre_x [expr {($core_west + $core_east) / 2}]
set centre_y [expr {($core_south + $core_north) / 2}]
set arm [expr {($core_east - $core_west) / 4}]
set leg [expr {($core_north - $core_south) / 4}]

set clock_port [$block findBTerm core_clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set clock_net [$clock_port getNet]

# MACRO CLOCK PINS
# The macros' clock pins leave the clock net now and return behind buffers of their own on the
# taps, so that the builder balances them with the registers instead of giving them a separate
# macro tree.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# A clock gate of a single macro clock pin is sized to drive it directly, since the gate of the
# netlist would take over 130 ps into the 25 fF pin at SS. Its net needs no tree.
set macro_gate_cell ICGx8DC_ASAP7_75t_L
set macro_gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster [$db findMaster $macro_gate_cell]
      lappend macro_gate_nets [$net getName]
      break
    }
  }
}

# TRUNK
# The trunk runs north on M7 from the clock pin at the southwest corner to the die's middle
# height, then east on M6 to the centre, with a repeater every trunk_step of wire.
set trunk_step 50.0
set root_y [expr {$core_south + 1.0}]
set rise [expr {$centre_y - $root_y}]
set run [expr {$centre_x - $pin_x}]
set length [expr {$rise + $run}]
set segments [expr {int(ceil($length / $trunk_step))}]

set trunk [list [clock_buffer clock_root $trunk_cell $pin_x $root_y $clock_net]]
for {set index 1} {$index <= $segments} {incr index} {
  set along [expr {$length * $index / $segments}]
  if {$along <= $rise} {
    set x $pin_x
    set y [expr {$root_y + $along}]
  } else {
    set x [expr {$pin_x + $along - $rise}]
    set y $centre_y
  }
  set name [expr {$index == $segments ? "clock_centre" : "clock_trunk_$index"}]
  lappend trunk [clock_buffer $name $trunk_cell $x $y [output_net [lindex $trunk end]]]
}
set centre [lindex $trunk end]

# H-TREE
# The centre drives an east and a west arm on M6, and each arm a north and a south leg on M7
# to the tap at the middle of its quadrant.
set taps {}
foreach {side direction} {west -1 east 1} {
  set arm_x [expr {$centre_x + $direction * $arm}]
  set arm_buffer [clock_buffer clock_arm_$side $trunk_cell $arm_x $centre_y [output_net $centre]]
  lappend trunk $arm_buffer
  foreach {half sense} {south -1 north 1} {
    set tap [clock_buffer clock_tap_${half}_$side $trunk_cell $arm_x [expr {$centre_y + $sense * $leg}] [output_net $arm_buffer]]
    lappend trunk $tap
    dict set taps $half $side $tap
  }
}

# SINKS TO TAPS
# Every register and clock gate on core_clk moves to the tap of its quadrant.
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $trunk $inst] >= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set half [expr {[ord::dbu_to_microns $y] < $centre_y ? "south" : "north"}]
  set side [expr {[ord::dbu_to_microns $x] < $centre_x ? "west" : "east"}]
  $iterm disconnect
  $iterm connect [output_net [dict get $taps $half $side]]
}

# Legal places for the trunk, which then stays where it is.
global_connect
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}

# TRUNK RULE
# Double width and double spacing on the trunk and H-tree nets, on M6 east-west and M7
# north-south. The widths of M6 and M7 come from a table (32, 160, 288 nm and up) that has no
# 64 nm, so the router keeps these wires at 32 nm and only the spacing holds.
create_ndr -name clock_trunk -width {M6 *2 M7 *2} -spacing {M6 *2 M7 *2}
set trunk_nets [list [$clock_net getName]]
set tap_nets {}
dict for {half sides} $taps {
  dict for {side tap} $sides {
    lappend tap_nets [[output_net $tap] getName]
  }
}
foreach inst $trunk {
  set name [[output_net $inst] getName]
  if {$name ni $tap_nets} {
    lappend trunk_nets $name
  }
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
keep_trunk_layers $trunk_nets M6 M7
set_dont_touch [concat [lmap inst $trunk {$inst getName}] $trunk_nets]

# TREES BELOW THE CLOCK GATES
# Gated branches are built first. Without their own trees, the gates drove up to 313
# registers each with slews of several hundred ps.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set name [[[$inst findITerm GCLK] getNet] getName]
    if {$name ni $macro_gate_nets} {
      lappend gated_nets $name
    }
  }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_cells -max_skew 20 -max_slew 50

# MACRO CLOCK BUFFERS
# Each macro gets its own clock buffer beside its clock pins, on the tap of its quadrant, so
# that the 25 fF pins load no register net.
set macro_clock_pins {}
foreach iterm $macro_pins {
  dict lappend macro_clock_pins [$iterm getInst] $iterm
}
set index 0
dict for {inst pins} $macro_clock_pins {
  set box [[lindex $pins 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set half [expr {$y < $centre_y ? "south" : "north"}]
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set buffer [clock_buffer clock_macro_$index $macro_clock_cell $x $y [output_net [dict get $taps $half $side]]]
  foreach iterm $pins {
    $iterm connect [output_net $buffer]
  }
  incr index
}
global_connect
detailed_placement

# TREES BELOW THE TAPS
# The builder counts the delay of the gated branches above and of the macro buffers, and
# balances them against the ungated registers.
clock_tree_synthesis -clk_nets [concat $tap_nets pclk] -buf_list $tree_cells -max_skew 20 -max_slew 50
detailed_placement

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/metrics.tcl
write_stage_metrics cts_tree

# QUADRANT BALANCE
# The builder balances each tap's tree on its own, so a quadrant whose clock gates were placed
# elsewhere comes out a level or two shallower and all its sinks arrive early. While the mean
# arrival at the slow corner of the earliest quadrant lies a pad buffer's delay or more before
# the latest's, a pad buffer goes in behind the earliest tap.
proc tap_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        lappend sinks [list [$inst getName] [[$iterm getMTerm] getName]]
      } else {
        lappend nets [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  global slow_corner
  set total 0.0
  set count 0
  foreach sink $sinks {
    lassign $sink inst_name pin_name
    set cell [get_cells [string map {[ \\[ ] \\]} $inst_name]]
    set pin [get_pins -of_objects $cell -filter "name == $pin_name"]
    with_output_to_variable text {report_arrival -scene $slow_corner -digits 2 $pin}
    if {![regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "quadrant balance: no core_clk arrival at $inst_name/$pin_name"
    }
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  expr {$total / $count}
}

set pad_delay 14.0
set pad_limit 4
set tap_ends {}
set pad_names {}
dict for {half sides} $taps {
  dict for {side tap} $sides {
    dict set tap_ends $tap [list $tap [tap_sinks [output_net $tap]]]
  }
}
for {set pads 0} {$pads < $pad_limit} {incr pads} {
  set means {}
  dict for {tap end} $tap_ends {
    dict set means $tap [mean_arrival [lindex $end 1]]
  }
  set order [lsort -real -stride 2 -index 1 $means]
  lassign [lrange $order 0 1] early_tap early_mean
  set late_mean [lindex $order end]
  puts [format "quadrant balance: tap means %s ps" [join [lmap {tap mean} $means {format "%s %.1f" [$tap getName] $mean}] ", "]]
  if {$late_mean - $early_mean < $pad_delay} {
    break
  }
  lassign [dict get $tap_ends $early_tap] driver sinks
  lassign [$early_tap getLocation] x y
  set net [output_net $driver]
  set pad [clock_buffer clock_pad_$pads $trunk_cell [expr {[ord::dbu_to_microns $x] + 1.0}] [ord::dbu_to_microns $y] $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver && [$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect [output_net $pad]
    }
  }
  lappend pad_names [$pad getName] [[output_net $pad] getName]
  dict set tap_ends $early_tap [list $pad $sinks]
  puts [format "quadrant balance: %s behind %s, %.1f ps before the latest" [$pad getName] [$driver getName] [expr {$late_mean - $early_mean}]]
  global_connect
  detailed_placement
  $pad setPlacementStatus FIRM
  estimate_parasitics -placement
}
if {[llength $pad_names]} {
  set_dont_touch $pad_names
}

# REPAIR
# Hold is repaired at both corners with a margin for the difference between estimated and
# extracted wires. It may use the kit's delay cells, which the list of cells not to use bars
# along with every other *xp* cell.
set hold_margin 10
unset_dont_use {HB*_ASAP7_75t_L}
repair_design
source flow/reserve.tcl
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

source flow/late_checks.tcl
save_stage cts
write_stage_metrics cts
