include = ["signoff/gemm_slice.limits.toml", "signoff/gemm_slice_common.toml"]
name = "gemm_slice_rev2"
design = "eco/design_rev2.json"

[files]
synth = "build/rev2/synth/gemm_slice.v"
def = "build/rev2/final/gemm_slice.def"
gds = "build/rev2/final/gemm_slice.gds"

[frozen]
start = "build/fp/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = []
reason = "revision 2 is an ECO on release 1.2's routed database"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
