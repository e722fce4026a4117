# SCAN CHAINS
# Scan flops are taken along a serpentine over horizontal bands, so that neighbours in a chain
# are neighbours on the die. The core_clk flops are cut into equal runs for chains 0 to 15,
# and the pclk flops form chain 16. Each chain starts at its scan_in port and ends in a buffer
# on its scan_out port, in place of the constant that the netlist ties there.
set block [ord::get_db_block]
set db [ord::get_db]

proc serpentine {insts} {
  global chain_band
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $chain_band)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set core_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root [$inst findITerm CLK]] {
    pclk { lappend pclk_flops $inst }
    core_clk { lappend core_flops $inst }
    default { error "chains: [$inst getName] has a clock that reaches neither core_clk nor pclk" }
  }
}
set core_flops [serpentine $core_flops]
set pclk_flops [serpentine $pclk_flops]

set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains $pclk_flops

set chain 0
set lengths {}
foreach flops $chains {
  set previous [$block findNet "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[$flop getId]]
      [$flop findITerm QN] connect $previous
    }
  }

  # The old driver of scan_out ties it low; a buffer from the chain's last flop takes its place.
  set port_net [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  lappend lengths [llength $flops]
  incr chain
}
global_connect
puts "chains: lengths $lengths"

# Drivers left with nothing to drive once the chains took the scan outputs.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIELO|TIEHI)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        incr removed
        set found 1
        break
      }
    }
  }
}
puts "chains: $removed idle drivers removed"
