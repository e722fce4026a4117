source flow/setup.tcl
read_db $::env(RESPIN_BASE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/metrics.tcl
source flow/pin_access.tcl
set block [ord::get_db_block]
set touched {}
set used {}

# EDIT PROCEDURES
# The respin changes connections alone. Every gate that it adds to the logic is a spare cell of
# the base, and every net whose pins change is routed again.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "respin: no instance $name in the base"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "respin: pin $name/$pin has no net"
  }
  return [$iterm getNet]
}

proc touch {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

# A spare's inputs leave its group's tie net, which the base keeps out of repair.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc move_pin {name pin net} {
  attach [find_inst $name] $pin $net
}

# A free spare of the master nearest the named cell. A spare is free while its output drives
# nothing.
proc take_spare {change master near} {
  global used
  lassign [[find_inst $near] getLocation] x y
  set best ""
  set distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[lsearch -exact $used $inst] >= 0} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[$output getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set here [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $here < $distance} {
      set best $inst
      set distance $here
    }
  }
  if {$best eq ""} {
    error "respin: no free spare $master left"
  }
  lappend used $best
  $best setDoNotTouch 0
  puts [format "respin: %s takes %s (%s), %.1f um from %s" $change [$best getName] $master \
    [ord::dbu_to_microns $distance] $near]
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] respin_$name]
  touch $net
  return $net
}

# A spare gate with its inputs on the given nets and its output on a new net, or on the net
# given to it.
proc gate {change master near output inputs {net ""}} {
  set inst [take_spare $change $master $near]
  foreach {pin net_in} $inputs {
    attach $inst $pin $net_in
  }
  if {$net eq ""} {
    set net [new_net ${change}_$output]
  }
  set output_pin [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}}] 0]
  attach $inst $output_pin $net
  return $net
}

# Every load of the named driver's net moves to a new net, which a spare then drives.
proc take_loads {name pin change output} {
  set new [new_net ${change}_$output]
  foreach iterm [[pin_net $name $pin] getITerms] {
    if {![$iterm isOutputSignal]} {
      attach [$iterm getInst] [[$iterm getMTerm] getName] $new
    }
  }
  return $new
}

proc cell {kind} {
  return ${kind}_ASAP7_75t_L
}

global_route -start_incremental

# GUARD-CONTINUE
# The check stop flop becomes the poisoned flag, so its output reads ~poisoned. Its old loads
# see no stop, and the check result no longer ends the metadata beat. While poisoned the guard
# takes its computed value with bit 0 inverted. The result register loads at every check step
# until the first failure and holds from there.
set poisoned_n [pin_net {u_pi_engine.check_stop$_SDFF_PP0_} QN]
set reset_engine [pin_net _076368_ B]
set no_load [pin_net _057268_ A1]
set step_fail [pin_net _076367_ Y]
set insert_n [pin_net {u_pi_engine.cmd_insert$_DFFE_PP_} QN]
set check_n [pin_net {u_pi_engine.cmd_check$_DFFE_PP_} QN]
set step_n [pin_net _069922_ Y]
set crc16_n [pin_net {u_pi_engine.u_crc16.crc[0]$_DFFE_PP_} QN]
set crc16 [pin_net _055441_ Y]
set crc64_n [pin_net {u_pi_engine.u_crc64.crc[0]$_DFFE_PP_} QN]
set crc64 [pin_net _055354_ Y]
set insert [pin_net _048211_ Y]

set high [gate guard [cell TIEHIx1] _055470_ high {}]
move_pin _055470_ A2 $high
foreach {name pin} {remap6352 B _073567_ C _073602_ A _073633_ A2 _073638_ A2 _073649_ A2 _073756_ B1
                    _073763_ A _074159_ C _074162_ A2} {
  move_pin $name $pin $high
}

set poisoned [gate guard [cell INVx1] {u_pi_engine.check_stop$_SDFF_PP0_} poisoned [list A $poisoned_n]]
set keep [gate guard [cell AO22x1] {u_pi_engine.check_stop$_SDFF_PP0_} keep \
  [list A1 $reset_engine A2 $no_load B1 $reset_engine B2 $no_load]]
set poisoned_next [gate guard [cell AO22x1] {u_pi_engine.check_stop$_SDFF_PP0_} poisoned_next \
  [list A1 $keep A2 $poisoned B1 $keep B2 $step_fail]]
move_pin {u_pi_engine.check_stop$_SDFF_PP0_} D $poisoned_next
move_pin _076636_ A $poisoned_n

# While poisoned the guard takes its computed value, with bit 0 inverted.
set guard_select [gate guard [cell NAND2x1] _057304_ guard_select [list A $insert_n B $poisoned_n]]
foreach {name pin} {_057304_ A3 _057305_ A3 _057306_ C _057313_ A3 _057314_ A3 _057315_ C _057322_ A3
                    _057323_ A3 _057332_ A3 _057333_ A3 remap6368 C} {
  move_pin $name $pin $guard_select
}
set guard_select_n [gate guard [cell NOR2x1] _057324_ guard_select_n [list A $insert B $poisoned]]
move_pin _057324_ D $guard_select_n

set crc16_bit [gate guard [cell AO22x1] _055848_ crc16_bit [list A1 $crc16_n A2 $poisoned_n B1 $crc16 B2 $poisoned]]
move_pin _055848_ B1 $crc16_bit
set crc64_bit [gate guard [cell AO22x1] _056497_ crc64_bit [list A1 $crc64_n A2 $poisoned_n B1 $crc64 B2 $poisoned]]
foreach name {_056140_ _056497_ _056836_ _057188_} {
  move_pin $name B3 $crc64_bit
}

set normal_end [pin_net _073565_ Y]
set stop_now_n [pin_net _073567_ Y]
set stop_now [pin_net _073568_ Y]
set check_step [gate guard [cell NOR2x1] _073607_ check_step [list A $step_n B $check_n]]
set end_select [gate guard [cell AO22x1] _073607_ end_select \
  [list A1 $normal_end A2 $poisoned_n B1 $check_step B2 $poisoned_n]]
move_pin _073607_ B $end_select
set end_select_n [gate guard [cell AOI22x1] _073600_ end_select_n \
  [list A1 $normal_end A2 $poisoned_n B1 $check_step B2 $poisoned_n]]
move_pin _073600_ C $end_select_n

set stop_select [gate guard [cell NOR2x1] _073743_ stop_select [list A $stop_now_n B $poisoned]]
foreach {name pin} {_073608_ B1 _073617_ B1 _073634_ B2 _073653_ A2 _073662_ A2 _073672_ A2 _073681_ B
                    remap6429 A3 _073743_ A1 _073743_ B1 _073746_ A2 _073763_ B} {
  move_pin $name $pin $stop_select
}
set stop_select_n [gate guard [cell NAND2x1] _073642_ stop_select_n [list A $stop_now B $poisoned_n]]
foreach {name pin} {_073600_ B _073607_ A _073625_ B3 _073642_ A2 _073642_ A3 _073693_ B3 _073700_ C
                    _073708_ C _073725_ C _073738_ B1} {
  move_pin $name $pin $stop_select_n
}

# The load enable's whole tree takes the new enable, but for result_held, which keeps the old.
# The enable has a stop select of its own, since the one above drives ten result pins.
set held_enable [pin_net _073569_ Y]
set load_enable [take_loads _073569_ Y guard enable]
set enable_stop_n [gate guard [cell NAND2x1] _073569_ enable_stop_n [list A $stop_now B $poisoned_n]]
gate guard [cell NAND2x1] _073569_ enable [list A $end_select_n B $enable_stop_n] $load_enable
move_pin _076331_ B2 $held_enable

# STICKY META_SHORT
# STATUS bit 1 takes the walker's meta_short as its set term, held off in reset. The routed
# base has no inverter on the walker flop's output, so a spare gives one.
set short_n [pin_net {u_walker.meta_short$_SDFF_PP0_} QN]
set reset_regs [pin_net _073878_ B]
set status_next [pin_net _073878_ Y]
set short [gate status [cell INVx1] {u_walker.meta_short$_SDFF_PP0_} short [list A $short_n]]
set status_set [gate status [cell AO22x1] {u_regs.status_q[1]$_SDFF_PP0_} next \
  [list A1 $status_next A2 $reset_regs B1 $short B2 $reset_regs]]
move_pin {u_regs.status_q[1]$_SDFF_PP0_} D $status_set

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "respin: [llength $used] spare cells taken, [llength $touched] nets routed again"
global_route -end_incremental
set blockages [block_pin_columns]
detailed_route -output_drc $flow_dir/respin_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
clear_pin_columns $blockages
check_antennas -report_file $flow_dir/respin_antennas.rpt

source flow/late_checks.tcl
save_stage eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
write_stage_metrics eco

# TOUCHED PATHS
# Worst setup slack at SS and hold slack at FF through each net that a change drives.
set report [open $flow_dir/respin_paths.rpt w]
foreach net [lsort [lmap net $touched {expr {[string match respin_* [$net getName]] ? [$net getName] : [continue]}}]] {
  set slacks {}
  foreach {corner kind} [list $slow_corner max $fast_corner min] {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -corner $corner]
    lappend slacks [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
  }
  puts $report [format "%-36s setup %8s  hold %8s" $net {*}$slacks]
}
close $report
