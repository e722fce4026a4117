# DESIGN
set design_top pembroke_sgl
set func_sdc constraints/pembroke_sgl_func.sdc

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_names {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256}

# LIBRARIES
# LVT comes first, so it sets the units and gives the flops and clock buffers; SLVT is
# for the paths that need it.
proc corner_libs {corner} {
  global lib_dir macro_names
  set files {}
  foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_names {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [lmap macro $macro_names { string cat $lef_dir/$macro.lef }]

# CELL USE
# Weak cells stay out to ease routing, as in the kit's own list. Scan flops and clock gates
# are allowed, unlike there, because scan is swapped in after the floorplan. DFFHQx4 has no
# scan twin, and the design has no falling-edge flops or latches.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL*}
set synth_dont_use [concat $dont_use_cells SDF*]
set slvt_share_limit 0.25

# FLOORPLAN
# The outline was fixed at RTL freeze: 53% starting utilization of the frozen netlist, at 1.6:1.
# Every grade keeps it, with its pins.
set die_size {198.72 124.2}
set utilization 0.53
set aspect_ratio 1.6
set site asap7sc7p5t
set row_halo 2.0
set macro_channel 18.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_row_min 14.0
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# MACROS AND PINS
# Spans of pins are in um from the core's west edge.
set queue_place west_band
set metadata_place middle
set staging_south_inset 0.0
set scan_pin_span {10 45}
set apb_pin_from 55

# POWER GRID
# The M8 and M9 straps of the two nets alternate every 5.4 um, so that every macro column has
# a strap of each net above it. Over the macros, M5 straps every 1.08 um meet their M4 supply
# stripes, and pairs of M7 straps every 4.32 um bring the current down from M8.
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set strap_m8_width 1.6
set strap_m8_pitch 10.8
set strap_m9_width 1.6
set strap_m9_pitch 10.8
set macro_m5_pitch 2.16
set macro_m7_pitch 4.32

# SCAN
set core_chains 16
set sync_first_stage {*.stage1$*}
set chain_band 5.4

# PLACEMENT
set place_density 0.62
set spare_share 0.02
set spare_square 25.0
set spare_growth 1.2  ;# instances at the end per instance at placement, base run of release 1.1

# POWER ESTIMATE
# For the static drop at placement: each macro's power and the block's total from the sign-off's
# workload count of the 1.1 GHz grade in run signoff-2 (Liberty power at the workload plus the
# specification's figure).
set power_macro_watts {fakeregfile_128x64 9.08e-3 fakeregfile_64x64 7.55e-3 fakeram7_64x256 7.09e-3}
set power_total_watts 125.9e-3

# TIMING
set slow_corner slow
set fast_corner fast

# SPEED GRADE
# A grade other than the 1.1 GHz one changes some of the settings above, by stage.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne "base"} {
  source flow/grade_$::env(GRADE).tcl
}
