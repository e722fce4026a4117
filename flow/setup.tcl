source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
define_corners $slow_corner $fast_corner
foreach lib $slow_libs {
  read_liberty -corner $slow_corner $lib
}
foreach lib $fast_libs {
  read_liberty -corner $fast_corner $lib
}

# LEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Every stage reads the constraints the same way after its design is loaded. While the SDC is
# read, each name or pattern given to a query must match something, so that a constraint on a
# renamed port or clock stops the flow instead of vanishing with a warning.
proc strict_query {command args} {
  if {"-of_objects" ni $args && "-filter" ni $args} {
    foreach word $args {
      if {[string match -* $word]} {
        continue
      }
      foreach pattern $word {
        if {![llength [::flow::$command -quiet $pattern]]} {
          error "constraints: $command $pattern matches nothing"
        }
      }
    }
  }
  ::flow::$command {*}$args
}

proc read_constraints {} {
  global func_sdc platform_dir dont_use_cells
  namespace eval ::flow {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::flow::$command
    interp alias {} ::$command {} strict_query $command
  }
  set failed [catch {read_sdc $func_sdc} message]
  foreach command $queries {
    interp alias {} ::$command {}
    rename ::flow::$command ::$command
  }
  if {$failed} {
    error $message
  }

  # The flow times scan shift paths together with the functional ones, so that hold repair
  # covers the chains; the sign-off modes hold scan_en by case analysis.
  unset_case_analysis [get_ports scan_en]

  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  source $::env(PNR_HOOKS)
}

# Each switching port meets exactly its own buffer. Once the ports are buffered, every later
# repair leaves the buffer and the port's net alone, or setup repair may rebuffer the port net
# and put a logic load on the port.
proc keep_port_buffers {} {
  set kept {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend kept [$inst getName] [$net getName]
    }
  }
  if {![llength $kept]} {
    error "port buffers: no buffered port found"
  }
  set_dont_touch $kept
  puts "port buffers: [expr {[llength $kept] / 2}] buffers and their port nets kept out of repair"
}

# The respin reconnects named nets of the base (specification, Late changes). Each drives one or
# two pins, and repair would otherwise merge them into their readers or rename them.
proc keep_respin_nets {} {
  set block [ord::get_db_block]
  set kept {}
  foreach name {tag_bad check_step step_fail load_clear check_stop_next check_last_next beat_fail result_load} {
    lappend kept u_pi_engine.$name
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend kept "u_regs.status_next\[$bit\]"
  }
  foreach name $kept {
    if {[$block findNet $name] eq "NULL"} {
      error "respin nets: no net $name"
    }
  }

  # Repair gives a tie net's extra pins tie cells of their own, and the respin would then miss
  # them, so the revision field's ties and their nets stay whole.
  set ties {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set tie NULL
    foreach kind {high low} {
      set found [$block findInst "u_regs.g_revision\\\[$bit\\\].u_tie.g_$kind.u_cell"]
      if {$found ne "NULL"} {
        set tie $found
      }
    }
    if {$tie eq "NULL"} {
      error "respin nets: no tie cell for revision bit $bit"
    }
    lappend ties [$tie getName]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend kept [[$iterm getNet] getName]
      }
    }
  }
  set_dont_touch [get_nets $kept]
  set_dont_touch [get_cells $ties]
  puts "respin nets: [llength $kept] nets and [llength $ties] tie cells kept out of repair"
}

# A stage ends by saving its database and a DEF of it.
proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}
