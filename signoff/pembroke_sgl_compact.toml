include = ["signoff/pembroke_sgl_compact.limits.toml", "signoff/pembroke_sgl_shared.toml"]
name = "pembroke_sgl_compact"
design = "design.json"
patience = 3

# The compact derivative: the base's netlist laid out again in a smaller outline.
[files]
synth = "build/synth/pembroke_sgl.v"
def = "build/compact/flow/final/pembroke_sgl.def"
gds = "build/compact/flow/final/pembroke_sgl.gds"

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
