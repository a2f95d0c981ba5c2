include = ["signoff/gemm_slice.limits.toml", "signoff/gemm_slice_common.toml"]
design = "design.json"

[files]
synth = "build/synth/gemm_slice.v"
def = "build/final/gemm_slice.def"
gds = "build/final/gemm_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

