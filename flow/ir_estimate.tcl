source flow/setup.tcl
set stage $::env(IR_STAGE)
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# Ohms per square from the platform's wire values at each layer's minimum width, and ohms per
# cut. The platform gives M8 and M9 no value, so they take M7's, which is the highest of the
# three in the extraction rules.
set sheet {M1 {70.4175 0.018} M2 {46.2311 0.018} M3 {36.3251 0.018} M4 {20.3083 0.024}
  M5 {19.3005 0.024} M6 {11.8619 0.032} M7 {12.5311 0.032} M8 {12.5311 0.032} M9 {12.5311 0.032}}
dict for {layer values} $sheet {
  lassign $values ohms_per_um width
  [$tech findLayer $layer] setResistance [expr {$ohms_per_um * $width}]
}
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $cuts {
  [$tech findLayer $layer] setResistance $ohms
}

# LOAD
# Each macro draws its power from the grade's settings (power_macro_watts), and the standard
# cells share the rest of the grade's total (power_total_watts) by area.
set cell_area 0.0
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_total [expr {$macro_total + [dict get $power_macro_watts [$master getName]]}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set watts_per_area [expr {($power_total_watts - $macro_total) / $cell_area}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set watts [dict get $power_macro_watts [$master getName]]
  } elseif {[$master getType] eq "CORE"} {
    set watts [expr {$watts_per_area * [$master getWidth] * [$master getHeight]}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}

# ANALYSIS
# The block's M9 pins are the sources, as the chip's bumps feed them.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $flow_dir/ir_$net.csv
}
