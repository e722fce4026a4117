source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# OUTLINE
# The die is the one fixed at RTL freeze, 1.6 times as wide as it is high, with a margin of
# whole rows and sites round the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_height 0.27
set site_width 0.054
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# Each pair faces a shared channel with its pin edges: all pins sit on a macro's west edge, so
# the west one is mirrored (MY) and the east one stays R0. The core edges are named in microns.
set core_west $margin_x
set core_east [expr {$die_width - $margin_x}]
set core_south $margin_y
set core_north [expr {$die_height - $margin_y}]

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Macro pins sit on M4 tracks, so place_macro rounds a macro's y to the track pitch. Rounding
# down at the north edge and up at the south edge keeps the macros inside the core.
set track_m4 0.048
proc north_y {height} {
  global core_north track_m4
  expr {floor(($core_north - $height) / $track_m4) * $track_m4}
}
set south_y [expr {ceil($core_south / $track_m4) * $track_m4}]

proc place_pair {west east x y} {
  global macro_channel
  lassign [macro_size $west] width
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $macro_channel}] $y] -orientation R0
}

proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

# Staging lanes by lane number, the even line's macro first.
set staging {}
foreach inst [find_macros fakeregfile_128x64] {
  set name [$inst getName]
  regexp {(\d+)} [regsub -all {u_macro} $name {}] -> lane
  set parity [expr {[string match -nocase *odd* $name] ? 1 : 0}]
  dict set staging $lane $parity $inst
}
set descriptor_queues [find_macros fakeram7_64x256]
set metadata [find_macros fakeregfile_64x64]
if {[dict size $staging] != 4 || [llength $descriptor_queues] != 2 || [llength $metadata] != 2} {
  error "floorplan: expected 8 staging, 2 descriptor queue and 2 metadata macros"
}

# Staging lanes 0 and 1 along the north edge and 2 and 3 along the south edge, each row two
# pairs back to back, the north row against the east edge and the south row staging_south_inset
# from it.
lassign [macro_size [dict get $staging 0 0]] lane_width lane_height
set pair_width [expr {2 * $lane_width + $macro_channel}]
set staging_west [expr {$core_east - 2 * $pair_width}]
set staging_south_west [expr {$staging_west - $staging_south_inset}]
foreach {lane x y} [list \
    0 $staging_west [north_y $lane_height] \
    1 [expr {$staging_west + $pair_width}] [north_y $lane_height] \
    2 $staging_south_west $south_y \
    3 [expr {$staging_south_west + $pair_width}] $south_y] {
  place_pair [dict get $staging $lane 0] [dict get $staging $lane 1] $x $y
}

# Descriptor queues in the northwest, either east of the band of port registers or back to
# back with the north staging row, where the band takes what is left.
lassign [macro_size [lindex $descriptor_queues 0]] queue_width queue_height
switch $queue_place {
  west_band {
    set west_band [expr {$tap_row_min + $row_halo}]
    set queue_x [expr {$core_west + $west_band}]
  }
  back_to_back {
    set queue_x [expr {$staging_west - 2 * $queue_width - $macro_channel}]
  }
  default { error "floorplan: queue_place must be west_band or back_to_back" }
}
set queue_y [north_y $queue_height]
place_pair {*}$descriptor_queues $queue_x $queue_y

# Metadata pair either a channel west of the staging column, at mid height beside the engine
# and a channel clear of the descriptor queues above it, or back to back with the south
# staging row on the south edge.
lassign [macro_size [lindex $metadata 0]] meta_width meta_height
switch $metadata_place {
  middle {
    set meta_x [expr {$staging_west - 2 * $meta_width - 2 * $macro_channel}]
    set meta_y [expr {($core_south + $core_north - $meta_height) / 2}]
    set queue_east [expr {$queue_x + 2 * $queue_width + $macro_channel}]
    if {$meta_x < $queue_east + $macro_channel} {
      set meta_y [expr {min($meta_y, $queue_y - $macro_channel - $meta_height)}]
    }
    set south_macro_west $staging_south_west
  }
  south {
    set meta_x [expr {$staging_south_west - 2 * $meta_width - $macro_channel}]
    set meta_y $south_y
    set south_macro_west $meta_x
  }
  default { error "floorplan: metadata_place must be middle or south" }
}
place_pair {*}$metadata $meta_x $meta_y

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
# Rows keep 2 um from the macros. A piece of row under 14 um would get no tap and is dropped;
# the limit stands 1 um lower to allow for rounding at the halos.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width [expr {$tap_row_min - 1}]

# PINS
# Ports are spread evenly, in the given order, over a stretch of one edge: west and east on
# the horizontal pin layer, south on the vertical one. Bits of a bus stay together.
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_side {side names from to} {
  global die_width pin_layer_horizontal pin_layer_vertical
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      west { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $along] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $along] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $along 0] -force_to_die_boundary }
    }
    incr index
  }
}

# West: command, descriptors and AR in the north half, R in the south half.
set middle [expr {$die_height / 2}]
place_side west [lreverse [ports_like {cmd_* desc_* axi_ar*}]] [expr {$middle + 1}] [expr {$core_north - 1}]
place_side west [lreverse [ports_like {axi_r*}]] [expr {$core_south + 1}] [expr {$middle - 1}]

# East: completion and media between the staging rows, where the engine sits, and down to the
# south edge where the south staging row leaves a strip of rows along the east edge.
set engine_south [expr {$staging_south_inset > 0 ? $core_south + 1 : $core_south + $lane_height + $row_halo}]
set engine_north [expr {$core_north - $lane_height - $row_halo}]
place_side east [lreverse [ports_like {cpl_* media_*}]] $engine_south $engine_north

# South: core_clk and core_rst_n at the southwest corner, then scan, then APB with its clock
# and reset, all west of the first macro on the south edge.
lassign $scan_pin_span scan_from scan_to
place_side south {core_clk core_rst_n} [expr {$core_west + 1}] [expr {$core_west + 5}]
place_side south [ports_like {scan_en scan_in* scan_out*}] [expr {$core_west + $scan_from}] [expr {$core_west + $scan_to}]
place_side south [ports_like {pclk presetn apb_*}] [expr {$core_west + $apb_pin_from}] [expr {$south_macro_west - 10}]

global_connect
source flow/checks.tcl

save_stage floorplan
