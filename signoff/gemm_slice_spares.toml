include = ["signoff/gemm_slice.limits.toml", "signoff/gemm_slice_common.toml"]
name = "gemm_slice_spares"
design = "eco/design_rev2.json"

[files]
synth = "build/rev2/synth/gemm_slice.v"
def = "build/spares/final/gemm_slice.def"
gds = "build/spares/final/gemm_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the base drops into the cluster's floorplan in place of release 1.2's part, so its outline, pins,
# pin order and power straps are release 1.2's; placement and the clock tree are its own.
# make start-def-check holds the start to release 1.2's released checksum.
[frozen]
start = "build/final/gemm_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
