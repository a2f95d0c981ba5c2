# the grade's starting point (run R17): release 1.2's own layout timed at the grade's clocks
# with the grade's limits; a study, not a release configuration
include = ["signoff/gemm_slice_1250.limits.toml", "signoff/gemm_slice_common.toml"]
name = "gemm_slice_start1250"
design = "design_1250.json"

[files]
synth = "build/synth/gemm_slice.v"
def = "build/final/gemm_slice.def"
gds = "build/final/gemm_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period_ps = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
