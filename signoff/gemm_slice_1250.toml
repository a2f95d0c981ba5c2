include = ["signoff/gemm_slice_1250.limits.toml", "signoff/gemm_slice_common.toml"]
name = "gemm_slice_1250"
design = "design_1250.json"

[files]
synth = "build/1250/synth/gemm_slice.v"
def = "build/1250/final/gemm_slice.def"
gds = "build/1250/final/gemm_slice.gds"

# the functional constraints read the grade's period ahead of their default
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period_ps = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the grade drops into the cluster's floorplan in place of release 1.2's part, so its outline, pins,
# pin order and power straps are release 1.2's; placement and the clock tree are its own.
# make start-def-check holds the start to release 1.2's released checksum.
[frozen]
start = "build/final/gemm_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
