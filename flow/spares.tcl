# SPARE CELLS
# The core is cut into squares of the rule's 25 um or of at most half that, so that each square of
# the rule holds a whole one, made small enough that the spares reach their share of the
# instances that the finished layout will have. Every
# square that holds logic gets one group near its centre: a scan flop and eight gates, with their
# inputs tied low by the group's own TIELO.
set block [ord::get_db_block]
set db [ord::get_db]
set spare_masters {
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
}
set group_size [expr {[llength $spare_masters] + 1}]

set logic {}
set instance_count 0
foreach inst [$block getInsts] {
  incr instance_count
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend logic $inst
}

set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

foreach split {1 2 2.5 3 4 5 6 8} {
  set square [expr {$spare_square / $split}]
  set squares {}
  foreach inst $logic {
    lassign [$inst getLocation] x y
    set column [expr {int(([ord::dbu_to_microns $x] - $core_x) / $square)}]
    set row [expr {int(([ord::dbu_to_microns $y] - $core_y) / $square)}]
    dict lappend squares "$column $row" $inst
  }
  set groups [dict size $squares]
  set final_count [expr {$spare_growth * ($instance_count + $groups * $group_size)}]
  if {$groups * $group_size >= $spare_share * $final_count} {
    break
  }
}
puts [format "spares: %d groups of %d cells in %.2f um squares, %d instances before" \
  $groups $group_size $square $instance_count]

# A spare flop takes core_clk, but pclk in squares where pclk flops are a quarter of the flops
# or more, and at least in the square with the most of them, so that the APB area has its own.
set pclk_squares {}
set busiest ""
set most 0
dict for {key members} $squares {
  set counts {core_clk 0 pclk 0}
  foreach inst $members {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict incr counts [clock_root [$inst findITerm CLK]]
    }
  }
  set apb [dict get $counts pclk]
  if {$apb > 0 && 4 * $apb >= [dict get $counts core_clk]} {
    lappend pclk_squares $key
  }
  if {$apb > $most} {
    set most $apb
    set busiest $key
  }
}
if {![llength $pclk_squares] && $busiest ne ""} {
  lappend pclk_squares $busiest
}

set scan_en [$block findNet scan_en]
set index 0
dict for {key members} $squares {
  lassign $key column row
  set x [expr {$core_x + ($column + 0.5) * $square}]
  set y [expr {$core_y + ($row + 0.5) * $square}]
  set clock [expr {$key in $pclk_squares ? "pclk" : "core_clk"}]

  set tie_net [odb::dbNet_create $block spare_${index}_low]
  set cells {}
  set position 0
  foreach master_name [concat SDFHx1_ASAP7_75t_L $spare_masters] {
    set cell [odb::dbInst_create $block [$db findMaster $master_name] spare_${index}_$position]
    lappend cells $cell
    incr position
  }
  foreach cell $cells {
    set master_name [[$cell getMaster] getName]
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {[string match TIELO* $master_name] && $pin eq "L"} {
        $iterm connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        switch $pin {
          CLK { $iterm connect [$block findNet $clock] }
          SE { $iterm connect $scan_en }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
    }
  }

  $tie_net setDoNotTouch 1

  # Side by side in one row near the square's centre; legalization spreads them.
  set left [expr {$x - 1.5}]
  foreach cell $cells {
    $cell setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
    $cell setPlacementStatus PLACED
    set left [expr {$left + [ord::dbu_to_microns [[$cell getMaster] getWidth]]}]
    if {![string match SDFH* [[$cell getMaster] getName]]} {
      $cell setDoNotTouch 1
    }
  }
  incr index
}
global_connect
