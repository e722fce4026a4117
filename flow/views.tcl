source flow/config.tcl
set_thread_count $::env(THREADS)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set step $::env(VIEWS_STEP)
set layout_db $work_dir/in/$design_top.odb
set spef $work_dir/$design_top.spef
set view_corners {SS TT FF}

proc read_corner_libs {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Worst setup and hold slack at every corner, of all paths and of the port paths, one line each,
# and the worst slack at each endpoint of a port path in a file, for the check to compare.
proc report_view_slacks {label corners} {
  global work_dir
  foreach corner $corners {
    puts [format "views: slack %s %s all setup %.2f hold %.2f" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    set table [open $work_dir/slacks-$label-$corner.txt w]
    foreach {group ends} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
      set worst {}
      foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -corner $corner {*}$ends \
          -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $paths]} {
          error "views: no $side path in the $group at $corner"
        }
        set slacks {}
        foreach path $paths {
          set endpoint [get_full_name [get_property $path endpoint]]
          # A path from an input to an output counts with the outputs, whose delays carry the
          # port's common path credit.
          if {$group eq "inputs" && [string first / $endpoint] < 0} {
            continue
          }
          set slack [get_property $path slack]
          puts $table [format "%s %s %s %.4f" $group $side $endpoint $slack]
          lappend slacks $slack
        }
        lappend worst [tcl::mathfunc::min {*}$slacks]
      }
      puts [format "views: slack %s %s %s setup %.2f hold %.2f" $label $corner $group {*}$worst]
    }
    close $table
  }
}

proc read_layout {} {
  global layout_db
  read_db $layout_db
  set ::clock_tree_built 1
}

switch -glob $step {
  layout {
    # LAYOUT VIEWS
    read_db $layout_db
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    write_verilog -remove_cells [list $tap_master FILLER*] $views_dir/$design_top.v

    # PARASITICS
    # The kit has one set of extraction rules, without corners or temperature, so one extraction
    # serves every corner.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $view_corners {
      file copy -force $spef $views_dir/${design_top}_[string tolower $corner].spef
    }
  }

  SS - TT - FF {
    # TIMING MODEL
    # One corner a session, because with the slow corner loaded beside it the fast model took
    # the slow minimum period. The constraints are a copy without the port driving cells, which
    # the model would otherwise count into every arc.
    read_corner_libs $step
    read_layout
    read_sdc $work_dir/func_no_driver.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    report_view_slacks model $step
    set name ${design_top}_[string tolower $step]
    write_timing_model -library_name $name $views_dir/$name.lib
  }

  sdc-* {
    # MODE CONSTRAINTS
    # All three corners are loaded, as for the database's own timing, so that the constraints
    # pick the same reference registers. Each corner's file takes that corner's arrivals.
    set mode [string range $step 4 end]
    read_corner_libs $view_corners
    read_layout
    read_sdc constraints/${design_top}_$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    report_view_slacks $mode $view_corners
    set insertion {}
    foreach clock {core_clk pclk} {
      foreach corner $view_corners {
        dict set insertion $corner $clock [mean_clock_arrival $clock $corner]
        puts [format "views: mean arrival %s %s %.2f" $clock $corner [dict get $insertion $corner $clock]]
      }
    }
    write_sdc -digits 4 $work_dir/${design_top}_$mode.sdc
    set source [open $work_dir/${design_top}_$mode.sdc]
    set lines [split [string trimright [read $source] \n] \n]
    close $source

    # REFERENCE ARRIVALS
    # OpenSTA counts a maximum input delay and a minimum output delay from the late clock arrival
    # at the reference pin, and the other two from the early one, so both arrivals are kept.
    set references {}
    foreach line $lines {
      if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
             $line -> clock pin]} {
        dict set references $pin $clock
      }
    }
    set arrival {}
    dict for {pin clock} $references {
      foreach corner $view_corners {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin]}
        if {![regexp [format {\(%s \^\) r\s+([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
          error "views: no rising $clock arrival at $pin at $corner"
        }
        dict set arrival $corner $pin [list $early $late]
        puts [format "views: reference %s %s %s early %.4f late %.4f" $clock $pin $corner $early $late]
      }
    }

    # COMMON PATH CREDIT
    # Against a reference pin, OpenSTA also credits an output path with the pessimism of the clock
    # path that its launching register shares with the reference register. A number can't carry
    # that, so each output delay takes the credit of its port's worst slack, from a second timing
    # with the credit off.
    set port_slacks {}
    foreach enabled {1 0} {
      set sta_crpr_enabled $enabled
      foreach corner $view_corners {
        foreach side {max min} {
          foreach path [find_timing_paths -to [all_outputs] -path_delay $side -corner $corner \
                          -group_path_count 100000 -endpoint_path_count 1] {
            dict set port_slacks $enabled $corner $side [get_full_name [get_property $path endpoint]] [get_property $path slack]
          }
        }
      }
    }
    set sta_crpr_enabled 1
    set credit {}
    foreach corner $view_corners {
      foreach side {max min} {
        dict for {port slack} [dict get $port_slacks 1 $corner $side] {
          dict set credit $corner $side $port [expr {$slack - [dict get $port_slacks 0 $corner $side $port]}]
        }
      }
    }

    # ONE FILE A CORNER
    # The writer names the library of each driving cell. That name belongs to one corner, so it
    # is taken out, and so is the list of libraries in the header. Each macro derate is written
    # once for each corner's copy of the macro library and is kept once. Every reference pin
    # goes, and its arrival is folded into the delay.
    foreach corner $view_corners {
      set target [open $views_dir/${design_top}_${mode}_[string tolower $corner].sdc w]
      set derates {}
      foreach line $lines {
        if {[string match "# libraries:*" $line]} {
          continue
        }
        if {[string match set_timing_derate* $line]} {
          if {$line in $derates} {
            continue
          }
          lappend derates $line
        }
        if {[string match set_driving_cell* $line]} {
          regsub { -library \S+} $line {} line
        }
        if {[regexp {^(set_(in|out)put_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
               $line -> command direction delay options pin rest]} {
          if {[string match "*-clock_fall*" $options] || [regexp -- {-max} $options] == [regexp -- {-min} $options]} {
            error "views: a delay on the falling clock edge or on both sides: $line"
          }
          lassign [dict get $arrival $corner $pin] early late
          set side [expr {[string match "*-max*" $options] ? "max" : "min"}]
          if {$direction eq "in"} {
            set delay [expr {$side eq "max" ? $delay + $late : $delay + $early}]
          } else {
            regexp {\[get_ports \{([^\}]+)\}\]$} $rest -> port
            set shared [expr {[dict exists $credit $corner $side $port] ? [dict get $credit $corner $side $port] : 0.0}]
            set delay [expr {$side eq "max" ? $delay - $early - $shared : $delay - $late + $shared}]
          }
          set line [format "%s %.4f %s%s" $command $delay $options $rest]
        }
        puts $target $line
        if {[regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $line -> clock]} {
          puts $target [format "# %s mean insertion at %s %.2f" $clock $corner [dict get $insertion $corner $clock]]
          dict for {pin reference} $references {
            if {$reference eq $clock} {
              puts $target [format "# %s port delays count from %s at %s, early %.4f late %.4f" \
                $clock $pin $corner {*}[dict get $arrival $corner $pin]]
            }
          }
        }
      }
      close $target
    }
  }

  readback-* {
    # STAND-ALONE READ
    # A fresh session on the views alone: netlist, one corner's constraints, libraries and
    # parasitics.
    lassign [split $step -] - mode corner
    read_corner_libs $corner
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $views_dir/$design_top.v
    link_design $design_top
    set name ${design_top}_${mode}_[string tolower $corner]
    puts "views: reading $name.sdc"
    read_sdc $views_dir/$name.sdc
    puts "views: read $name.sdc"
    read_spef -corner $corner $views_dir/${design_top}_[string tolower $corner].spef
    report_view_slacks readback-$mode $corner
  }

  default {
    error "views: unknown step $step"
  }
}
