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

# Worst setup and hold slack at every corner, one line each, for the check to compare.
proc report_view_slacks {label corners} {
  foreach corner $corners {
    puts [format "views: slack %s %s setup %.2f hold %.2f" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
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
    # The budgets count from the register nearest the mean clock arrival at all three corners.
    set mode [string range $step 4 end]
    read_corner_libs $view_corners
    read_layout
    read_sdc constraints/${design_top}_$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    report_view_slacks $mode $view_corners
    # Mean clock arrivals for the integration notes
    if {$mode eq "func"} {
      foreach clock {core_clk pclk} {
        foreach corner $view_corners {
          puts [format "views: mean arrival %s %s %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
        }
      }
    }
    write_sdc -digits 4 $work_dir/${design_top}_$mode.sdc

    # The writer names the library of each driving cell. That name belongs to one corner, so it
    # is taken out, and so is the list of libraries in the header. Each macro derate is written
    # once for each corner's copy of the macro library and is kept once.
    set source [open $work_dir/${design_top}_$mode.sdc]
    set target [open $views_dir/${design_top}_$mode.sdc w]
    set derates {}
    foreach line [split [string trimright [read $source] \n] \n] {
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
      puts $target $line
    }
    close $source
    close $target
  }

  readback-* {
    # STAND-ALONE READ
    # A fresh session on the views alone: netlist, constraints and each corner's parasitics.
    set mode [string range $step 9 end]
    read_corner_libs $view_corners
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $views_dir/$design_top.v
    link_design $design_top
    puts "views: reading ${design_top}_$mode.sdc"
    read_sdc $views_dir/${design_top}_$mode.sdc
    puts "views: read ${design_top}_$mode.sdc"
    foreach corner $view_corners {
      read_spef -corner $corner $views_dir/${design_top}_[string tolower $corner].spef
    }
    report_view_slacks readback-$mode $view_corners
  }

  default {
    error "views: unknown step $step"
  }
}
