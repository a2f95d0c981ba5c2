include = ["signoff/gemm_slice.limits.toml", "signoff/gemm_slice_common.toml"]
name = "gemm_slice_rev3"
design = "eco/design_rev3.json"

[files]
synth = "build/rev3/synth/gemm_slice.v"
def = "build/rev3/final/gemm_slice.def"
gds = "build/rev3/final/gemm_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
