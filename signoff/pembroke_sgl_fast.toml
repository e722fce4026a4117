include = ["signoff/pembroke_sgl_fast.limits.toml", "signoff/pembroke_sgl_shared.toml"]
name = "pembroke_sgl_fast"
design = "design_fast.json"
patience = 3

# The 1.2 GHz grade: the base's RTL, synthesized and laid out again for core_clk at 833 ps.
[files]
synth = "build/fast/synth/pembroke_sgl.v"
def = "build/fast/flow/final/pembroke_sgl.def"
gds = "build/fast/flow/final/pembroke_sgl.gds"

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
