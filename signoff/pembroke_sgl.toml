include = ["signoff/pembroke_sgl.limits.toml", "signoff/pembroke_sgl_shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/pembroke_sgl.v"
def = "build/flow/final/pembroke_sgl.def"
gds = "build/flow/final/pembroke_sgl.gds"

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
