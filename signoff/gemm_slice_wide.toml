include = ["signoff/gemm_slice_wide.limits.toml", "signoff/gemm_slice_common.toml"]
name = "gemm_slice_wide"
design = "design_wide.json"

[files]
synth = "build/wide/synth/gemm_slice.v"
def = "build/wide/final/gemm_slice.def"
gds = "build/wide/final/gemm_slice.gds"

# the release's constraints, then the derates of the 256x128 banks' typical-only view
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/wide_banks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/wide_banks.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the derivative drops into the cluster's floorplan in place of release 1.2's part, so its outline,
# pins, pin order and power straps above M7 are release 1.2's; below them the layout is its own.
# make start-def-check holds the start to release 1.2's released checksum.
[frozen]
start = "build/final/gemm_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
