include = "signoff/pembroke_sgl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pembroke_sgl.v"
def = "build/flow/final/pembroke_sgl.def"
gds = "build/flow/final/pembroke_sgl.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pembroke_sgl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pembroke_sgl_shift.sdc"]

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
