include = ["signoff/pembroke_sgl.limits.toml", "signoff/pembroke_sgl_shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/pembroke_sgl.v"
def = "build/flow/final/pembroke_sgl.def"
gds = "build/flow/final/pembroke_sgl.gds"
