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

# a metal-only ECO on the spare-cell base's routed layout: the base's cells stand where they were,
# fill included, and the grid layers are untouched. make spares-def-check holds the start to the
# base's pinned checksum.
[frozen]
start = "build/spares/final/gemm_slice.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO touches 24 nets in trial E5 of run R29: 7 new, 17 start nets that gained or lost a pin
# (make rev3-rerouted gives each with its cause). The router moved no other net there; 15% is
# allowed on top, as for revision 2.
[[goal]]
figure = "nets_rerouted"
max = 28
