source flow/setup.tcl
read_db $flow_dir/grid.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same drive and flavour, with its enable on
# scan_en. Until the chains are stitched after global placement, each scan input reads the
# flop's own data net, which keeps every endpoint timed and the function the same. The
# reset synchronizers have no scan twin, and a synchronizer's first stage stays a plain flop
# so that nothing but the foreign signal reaches it.
set scan_en [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match $sync_first_stage $name]} {
    lappend kept $name
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm D] getNet]
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept plain"
foreach name $kept {
  puts "scan: kept $name"
}
source flow/checks.tcl

save_stage scan
