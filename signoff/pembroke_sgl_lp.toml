include = ["signoff/pembroke_sgl_lp.limits.toml", "signoff/pembroke_sgl_shared.toml"]
name = "pembroke_sgl_lp"
design = "design_lp.json"
patience = 3

# The low-power derivative: the base with every macro clock pin behind a clock gate, synthesized
# and laid out again in the base's outline.
[files]
synth = "build/lp/synth/pembroke_sgl.v"
def = "build/lp/flow/final/pembroke_sgl.def"
gds = "build/lp/flow/final/pembroke_sgl.gds"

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
