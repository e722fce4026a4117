include = [
  "signoff/pembroke_sgl_fast.limits.toml", "signoff/pembroke_sgl_shared.toml",
  "signoff/pembroke_sgl_fast_respin.except.toml",
]
name = "pembroke_sgl_fast_respin"
design = "eco/design_fast.json"
patience = 3

# The respin's netlist is proved against the synthesis of the patched RTL.
[files]
synth = "build/fast/eco/synth/pembroke_sgl.v"
def = "build/fast/respin/final/pembroke_sgl.def"
gds = "build/fast/respin/final/pembroke_sgl.gds"

# MODES
# Both modes take core_clk's period in ps from the grade.
[[mode]]
name = "func"
sdc = ["constraints/pembroke_sgl_func.sdc"]
vars = { CORE_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/pembroke_sgl_shift.sdc"]
vars = { CORE_CLK_PERIOD = "833" }

[frozen]
start = "build/fast/flow/final/pembroke_sgl.def"
keep = ["ports", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline", "netlist"]
# The cells whose connections the late changes alter, the spares that they take and the cells
# whose inputs they rewire, are in the included exception list, which the ECO writes.
reason = "a metal-only change: the build's cells stay where they are, and only the spares and the cells whose inputs the late changes rewire change their connections"

# RESPIN TARGETS
# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
