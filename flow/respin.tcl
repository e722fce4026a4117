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
set changed {}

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

# A spare's inputs leave its group's tie net, and the respin's nets, both of which the base keeps
# out of repair, take new pins.
proc attach {inst pin net} {
  global changed
  if {[lsearch -exact $changed [$inst getName]] < 0} {
    lappend changed [$inst getName]
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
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

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "respin: no net $name in the base"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "respin: net [$net getName] has no driver"
}

# Every load of a kept net, repair buffers included, moves to a new net that a spare then drives.
# The kept net keeps its driver and so stays a source for the spares.
proc take_loads {name change output} {
  set net [find_net $name]
  set new [new_net ${change}_$output]
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      attach [$iterm getInst] [[$iterm getMTerm] getName] $new
      incr moved
    }
  }
  if {!$moved} {
    error "respin: net $name has no load to take"
  }
  puts "respin: $change takes $moved loads of $name"
  return $new
}

proc driver_name {name} {
  return [[[net_driver [find_net $name]] getInst] getName]
}

# The register that RTL name NAME became; its output is QN.
proc flop_of {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [string match *DF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "respin: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# A pin of the scan chain, or a cell that drives a port: both stay where they are.
proc scan_pin {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc buffer_output {inst} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Whether a load reaches the scan chain through the buffers and inverters behind it.
proc serves_scan {iterm} {
  if {[scan_pin $iterm]} {
    return 1
  }
  set net [buffer_output [$iterm getInst]]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [serves_scan $load]} {
      return 1
    }
  }
  return 0
}

# The inverse of a new net, made once, from one more spare inverter or from the command that a
# change gives for it in complements. The inverse of that is the new net itself.
set inverses [dict create]
set complements [dict create]

proc inverse {change net near} {
  global inverses complements
  set name [$net getName]
  if {![dict exists $inverses $name]} {
    set output [string range $name [string length respin_${change}_] end]_inverse
    if {[dict exists $complements $name]} {
      set inverted [{*}[dict get $complements $name] $change $near $output]
    } else {
      set inverted [gate $change [cell INVx1] $near $output [list A $net]]
    }
    dict set inverses $name $inverted
    dict set inverses [$inverted getName] $net
  }
  return [dict get $inverses $name]
}

# Every logic load of NET moves to NEW, and with it the tree of buffers and inverters behind the
# load. A buffer or an inverter that also feeds the scan chain stays, and its own logic loads
# move instead, behind an inverter, to the inverse of NEW.
proc take_tree {change net new} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [scan_pin $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {![serves_scan $iterm]} {
      attach $inst [[$iterm getMTerm] getName] $new
      incr moved
    } elseif {[string match INV* [[$inst getMaster] getName]]} {
      puts "respin: inverter [$inst getName] serves both the scan chain and the logic"
      incr moved [take_tree $change [buffer_output $inst] [inverse $change $new [$inst getName]]]
    } else {
      incr moved [take_tree $change [buffer_output $inst] $new]
    }
  }
  return $moved
}

# Every logic load of a register's QN moves to a new net that a spare then drives, with the
# buffers and inverters that repair put behind it, so the whole tree takes the new value. The
# scan chain keeps its path from QN.
proc take_flop_loads {flop change output} {
  set new [new_net ${change}_$output]
  set moved [take_tree $change [pin_net $flop QN] $new]
  if {!$moved} {
    error "respin: $flop drives no logic"
  }
  puts "respin: $change takes $moved loads of $flop"
  return $new
}

proc cell {kind} {
  return ${kind}_ASAP7_75t_L
}

global_route -start_incremental

# GUARD-CONTINUE
# The check stop flop becomes the poisoned flag, and its QN reads ~poisoned. Everything that read
# the check stop now reads 0, and the beat's failed flag reads 0. The result loads at every check
# step until the first failure, and the correction follows the first failure on any block.
set engine u_pi_engine
set poisoned_flop [flop_of $engine.check_stop]
set poisoned_n [pin_net $poisoned_flop QN]
set step_fail [find_net $engine.step_fail]
set check_step [find_net $engine.check_step]
set tag_bad [find_net $engine.tag_bad]
set load_clear [find_net $engine.load_clear]

set stop_high [take_flop_loads $poisoned_flop guard stop_high]
gate guard [cell TIEHIx1] $poisoned_flop stop_high {} $stop_high
# Every spare TIELO ties its own group's inputs, so a low comes from an inverter on the TIEHI.
set beat_low [take_loads $engine.beat_fail guard beat_low]
gate guard [cell INVx1] [driver_name $engine.beat_fail] beat_low [list A $stop_high] $beat_low

set poisoned [gate guard [cell INVx1] $poisoned_flop poisoned [list A $poisoned_n]]
set keep_n [gate guard [cell NOR2x1] $poisoned_flop keep_n [list A $step_fail B $poisoned]]
set poisoned_next [take_loads $engine.check_stop_next guard poisoned_next]
gate guard [cell NOR2x1] $poisoned_flop poisoned_next [list A $keep_n B $load_clear] $poisoned_next

set last_next [take_loads $engine.check_last_next guard last_next]
gate guard [cell AO22x1] [driver_name $engine.check_last_next] last_next [list A1 $step_fail A2 $poisoned_n] $last_next

set result_load [find_net $engine.result_load]
set load_next [take_loads $engine.result_load guard result_load]
gate guard [cell AO22x1] [driver_name $engine.result_load] result_load \
  [list A1 $result_load A2 $poisoned_n B1 $check_step B2 $poisoned_n] $load_next

# The kept select term's register gives way to ~(poisoned | tag_bad), which then drives the
# register's whole buffer tree, so every select pin and both inversions take it. Where an
# inverter behind the register also feeds the scan chain, the loads behind it take
# poisoned | tag_bad from an AO22 of the same terms, beside the AOI22 rather than behind it, to
# keep a gate off the select path.
proc take_complement {change near output} {
  global tag_bad poisoned
  return [gate $change [cell AO22x1] $near $output [list A1 $tag_bad A2 $tag_bad B1 $poisoned B2 $poisoned]]
}
dict set complements respin_guard_take_n take_complement

set take_flop [flop_of $engine.guard_take]
set take_n [take_flop_loads $take_flop guard take_n]
gate guard [cell AOI22x1] $take_flop take_n [list A1 $tag_bad A2 $tag_bad B1 $poisoned B2 $poisoned] $take_n

# STICKY META_SHORT
# STATUS bit 1 takes the walker's meta_short as its set term, ahead of the reset. The routed
# base has no inverter on the walker flop's output, so a spare gives one.
set short_flop [flop_of u_walker.meta_short]
set short_n [pin_net $short_flop QN]
set short [gate status [cell INVx1] $short_flop short [list A $short_n]]
set status_hold [find_net {u_regs.status_next[1]}]
set status_set [take_loads {u_regs.status_next[1]} status next]
gate status [cell AO22x1] [flop_of {u_regs.status_q[1]}] next \
  [list A1 $status_hold A2 $status_hold B1 $short B2 $short] $status_set

# REVISION
# Bits 0 and 1 of the ID register's revision field move from their kept tie cells to spares of
# the other value, which reads REVISION 2.
# Every spare TIELO ties its own group's inputs, so bit 0's low comes from an inverter on bit 1's
# TIEHI.
proc tie_loads {bit} {
  set tie [find_inst u_regs.g_revision\[$bit\].u_tie.g_[expr {$bit ? "low" : "high"}].u_cell]
  set tie_net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  return [list [$tie getName] [take_loads [$tie_net getName] revision bit$bit]]
}
lassign [tie_loads 1] tie_1 bit_1
gate revision [cell TIEHIx1] $tie_1 bit1 {} $bit_1
lassign [tie_loads 0] tie_0 bit_0
gate revision [cell INVx1] $tie_0 bit0 [list A $bit_1] $bit_0

# FROZEN EXCEPTIONS
# The cells whose connections changed, for the sign-off's frozen check of this build's respin.
set except [open $flow_dir/respin_except.toml w]
puts $except "# Generated by flow/respin.tcl in the respin of GRADE=$::env(GRADE), and copied here by\n# make GRADE=$::env(GRADE) respin-except-update. Do not edit."
puts $except "\[frozen\]"
puts $except "except = \["
foreach name [lsort $changed] {
  puts $except "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $except "\]"
close $except
puts "respin: [llength $changed] cells change their connections"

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
