include = ["signoff/pembroke_sgl.limits.toml", "signoff/pembroke_sgl_shared.toml"]
name = "pembroke_sgl_respin"
design = "eco/design.json"
patience = 3

# The respin's netlist is proved against the synthesis of the patched RTL.
[files]
synth = "build/eco/synth/pembroke_sgl.v"
def = "build/respin/final/pembroke_sgl.def"
gds = "build/respin/final/pembroke_sgl.gds"

[frozen]
start = "build/flow/final/pembroke_sgl.def"
keep = ["ports", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline", "netlist"]
# The cells whose connections the late changes alter: the 17 spare cells that they take, and the
# base's cells whose inputs they rewire (flow/respin.tcl).
except = [
  "spare_101_4", "spare_113_1", "spare_115_4", "spare_16_1", "spare_16_2", "spare_46_2",
  "spare_55_1", "spare_55_2", "spare_55_4", "spare_55_6", "spare_55_7", "spare_6_1", "spare_6_3", "spare_6_4",
  "spare_76_4", "spare_39_4", "spare_86_5",
  "_055470_", "_055848_", "_056140_", "_056497_", "_056836_", "_057188_", "_057304_", "_057305_",
  "_057306_", "_057313_", "_057314_", "_057315_", "_057322_", "_057323_", "_057324_", "_057332_",
  "_057333_", "_073567_", "_073570_", "_073600_", "_073602_", "_073607_", "_073608_", "_073617_",
  "_073625_", "_073633_", "_073634_", "_073638_", "_073642_", "_073649_", "_073653_", "_073662_",
  "_073672_", "_073681_", "_073693_", "_073700_", "_073708_", "_073725_", "_073738_", "_073743_",
  "_073746_", "_073756_", "_073763_", "_074159_", "_074162_", "_076331_", "_076636_",
  "rebuffer1388", "remap6352", "remap6368", "remap6429", "u_pi_engine.check_stop$_SDFF_PP0_",
  "u_regs.status_q[1]$_SDFF_PP0_"
]
reason = "a metal-only change: the base's cells stay where they are, and only the spares and the cells whose inputs the two late changes rewire change their connections"

# RESPIN TARGETS
# A metal-only change removes, moves and resizes no cell.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
