# GRADE
# The core_clk period in ps of the speed grade being built or signed off: 909 for the 1.1 GHz grade
# and 833 for the 1.2 GHz grade. Make exports it to synthesis and layout, and each sign-off
# configuration gives it to its modes; without it, reading stops.
if {![info exists ::env(CORE_CLK_PERIOD)]} {
  error "constraints: CORE_CLK_PERIOD is not set"
}
set core_period $::env(CORE_CLK_PERIOD)

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in functional mode, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set axi_outputs [get_ports {axi_arvalid axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arlock axi_arcache axi_arprot axi_arqos axi_aruser axi_rready}]
set_load 4 [all_outputs]
set_load 8 $axi_outputs

# CORE_CLK PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# AXI read address and read data
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid axi_rdata axi_rresp axi_rlast}]
set_input_delay {*}$core_outside -max 455 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 455 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Command context and descriptors
set host_inputs [get_ports {cmd_valid cmd_data desc_valid desc_data desc_meta desc_last}]
set host_outputs [get_ports {cmd_ready desc_ready}]
set_input_delay {*}$core_outside -max 365 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 365 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Completion
set_input_delay {*}$core_outside -max 365 [get_ports cpl_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$core_outside -max 365 [get_ports {cpl_valid cpl_data}]
set_output_delay {*}$core_outside -min 0 [get_ports {cpl_valid cpl_data}]

# Media output
set media_outputs [get_ports {media_valid media_data media_be media_last media_end media_abort}]
set_input_delay {*}$core_outside -max 320 [get_ports media_ready]
set_input_delay {*}$core_outside -min 0 [get_ports media_ready]
set_output_delay {*}$core_outside -max 320 $media_outputs
set_output_delay {*}$core_outside -min 0 $media_outputs

# Scan chains 0 to 15
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 365 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside -max 365 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# PCLK PORTS
set apb_outside [at_mean_arrival pclk]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chain 16, with the same budget as the core_clk chains
set_input_delay {*}$apb_outside -max 365 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max 365 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# RESETS
# Both resets are asynchronous at the pins and reach only their synchronizers, whose outputs also
# pull the interface valids and readies low. One core_clk period bounds that path across the die;
# a hold check means nothing for an asynchronous edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# CROSSINGS BETWEEN PCLK AND CORE_CLK
# The register access handshake and the reset flags pass through two-flop synchronizers, and the
# payload is held until the request or acknowledge has been synchronized. One core_clk period keeps
# the payload wires shorter than the synchronizer delay; hold is meaningless between these clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
