# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan ports carry no functional data, so in func mode they get the command port's budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# Shift mode runs every port from the tester at 100 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# CROSSINGS
# Both resets are asynchronous at the pins and reach only their two-flop synchronizers, which
# assert at once and release on the clock.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "core reset pin, asynchronous to core_clk, into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "APB reset pin, asynchronous to pclk, into its reset synchronizer"

# The register access handshake is a four-phase level handshake. Its request and acknowledge,
# each side's reset flag and the other side's acknowledge of that flag are single bits through
# two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.reg_req", "u_regs.reg_ack", "u_regs.core_flag", "u_apb_bridge.core_flag_ack", "u_apb_bridge.apb_flag", "u_regs.apb_flag_ack"]
reason = "request, acknowledge, reset flags and their acknowledges of the register access handshake, each a level held until the other side answers"

# The payload of an access stays in its register from the request until the acknowledge has
# fallen, and the other side takes it only after it has seen the synchronized request or
# acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.reg_addr", "u_apb_bridge.reg_strb", "u_apb_bridge.reg_wdata", "u_apb_bridge.reg_write"]
reason = "address, strobes, write data and direction held by the bridge while reg_req is high; the core uses them only once u_regs.u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.reg_error"]
reason = "read data and error held by the core while reg_ack is high; the bridge captures them only once u_apb_bridge.u_ack_sync shows the acknowledge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos", "axi_arsize[0]"]
reason = "fixed AXI read attributes: INCR bursts, normal access, modifiable, unprivileged, no QoS; ARSIZE is 3 or 5, so its low bit is always 1"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "the command context has 116 bits; the descriptor's identifier byte is not used; RRESP bit 1 alone tells an error from OKAY"
