include = ["signoff/pembroke_sgl.limits.toml", "signoff/pembroke_sgl_shared.toml"]
name = "pembroke_sgl_respin"
design = "eco/design.json"
patience = 3

# The respin's netlist is proved against the synthesis of the patched RTL.
[files]
synth = "build/eco/synth/pembroke_sgl.v"
def = "build/respin/final/pembroke_sgl.def"
gds = "build/respin/final/pembroke_sgl.gds"

# MODES
# Both modes take core_clk's period in ps from the grade.
[[mode]]
name = "func"
sdc = ["constraints/pembroke_sgl_func.sdc"]
vars = { CORE_CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/pembroke_sgl_shift.sdc"]
vars = { CORE_CLK_PERIOD = "909" }

[frozen]
start = "build/flow/final/pembroke_sgl.def"
keep = ["ports", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline", "netlist"]
# The cells whose connections the late changes alter: the 12 spare cells that they take, and the
# base's cells whose inputs they rewire (flow/respin.tcl).
except = [
  "spare_104_2", "spare_104_4", "spare_104_5", "spare_104_7", "spare_25_2", "spare_25_3",
  "spare_25_4", "spare_25_5", "spare_75_6", "spare_78_4", "spare_78_5", "spare_78_7",
  "_048370_", "_048374_", "_055158_", "_055456_", "_055458_", "_055461_", "_055525_", "_055528_",
  "_055530_", "_055593_", "_055595_", "_055813_", "_056216_", "_056268_", "_056584_", "_056587_",
  "_056636_", "_056638_", "_073861_", "_074003_", "_074009_", "_074011_", "_074122_", "_074426_",
  "_074438_", "_075651_", "_075674_", "_076828_", "_076988_", "remap6346"
]
reason = "a metal-only change: the base's cells stay where they are, and only the spares and the cells whose inputs the late changes rewire change their connections"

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
