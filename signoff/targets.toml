# folders of each configuration's run, under the build folder
[configuration.gemm_slice]
run = "signoff/gemm_slice"
final = "final"
flow = "fp"

[configuration.gemm_slice_rev2]
run = "signoff/gemm_slice_rev2"
final = "rev2/final"
flow = "rev2/fp"

[configuration.gemm_slice_1250]
run = "signoff/gemm_slice_1250"
final = "1250/final"
flow = "1250/fp"

[configuration.gemm_slice_spares]
run = "signoff/gemm_slice_spares"
final = "spares/final"
flow = "spares/fp"

[configuration.gemm_slice_rev3]
run = "signoff/gemm_slice_rev3"
final = "rev3/final"
flow = "rev3/fp"

# release 1.2
[[target]]
key = "release_placed_cells"
configuration = "gemm_slice"
figure = "placed cells"
reader = "figure"
file = "{run}/report.json"
name = "placed_cells"
min = 42500
max = 57500
release = "release 1.4"
basis = "the requirements' 50,000 placed cells, held within 15% since release 1.4"

[[target]]
key = "release_slvt"
configuration = "gemm_slice"
figure = "SLVT share of the final netlist's cells"
reader = "slvt"
file = "{final}/gemm_slice.v"
unit = "%"
max = 32
release = "release 1.2"
basis = "the requirements' SLVT limit of 32% of cells"

[[target]]
key = "release_hold_buffers"
configuration = "gemm_slice"
figure = "hold buffers in the final layout"
reader = "hold_buffers"
file = "{final}/gemm_slice.def"
max = 2400
release = "release 1.2"
basis = "release 1.2's targets"

[[target]]
key = "release_cell_area"
configuration = "gemm_slice"
figure = "cell area"
reader = "figure"
file = "{run}/report.json"
name = "cell_area_um2"
unit = "um2"
below = 7585
release = "release 1.2"
basis = "release 1.2's targets, below release 1.1's cell area"

[[target]]
key = "release_power"
configuration = "gemm_slice"
figure = "power at the workload"
reader = "figure"
file = "{run}/report.json"
name = "power_mw"
unit = "mW"
below = 81.6
release = "release 1.2"
basis = "release 1.2's targets, below release 1.1's power"

# revision 2
[[target]]
key = "rev2_placed_cells"
configuration = "gemm_slice_rev2"
figure = "placed cells"
reader = "figure"
file = "{run}/report.json"
name = "placed_cells"
min = 42500
max = 57500
release = "release 1.4"
basis = "the requirements' 50,000 placed cells, held within 15% since release 1.4"

[[target]]
key = "rev2_slvt"
configuration = "gemm_slice_rev2"
figure = "SLVT share of the final netlist's cells"
reader = "slvt"
file = "{final}/gemm_slice.v"
unit = "%"
max = 32
release = "release 1.3"
basis = "the requirements' SLVT limit of 32% of cells"

# the 1,250 MHz grade
[[target]]
key = "grade_setup_margin"
configuration = "gemm_slice_1250"
figure = "worst setup slack of both modes, at SS"
reader = "figure"
file = "{run}/report.json"
name = "setup_slack_ns"
scale = 1000
unit = "ps"
min = 16
release = "release 1.5"
basis = "specification, power recovery of the 1,250 MHz grade, margin kept"

[[target]]
key = "grade_power_groups"
configuration = "gemm_slice_1250"
figure = "clock tree, registers, logic and hold buffers at the workload"
reader = "power_groups"
file = "{run}/power/instances.tsv"
groups = ["clock tree", "registers", "combinational", "hold buffers"]
unit = "mW"
max = 20.47
release = "release 1.5"
basis = "release 1.5's targets for the recovered grade"

[[target]]
key = "grade_power"
configuration = "gemm_slice_1250"
figure = "power at the workload"
reader = "figure"
file = "{run}/report.json"
name = "power_mw"
unit = "mW"
below = 91.37
release = "release 1.5"
basis = "release 1.5's targets, below release 1.4's grade"

[[target]]
key = "grade_slvt"
configuration = "gemm_slice_1250"
figure = "SLVT share of the final netlist's cells"
reader = "slvt"
file = "{final}/gemm_slice.v"
unit = "%"
max = 10
release = "release 1.5"
basis = "release 1.5's targets for the recovered grade"

[[target]]
key = "grade_placed_cells"
configuration = "gemm_slice_1250"
figure = "placed cells"
reader = "figure"
file = "{run}/report.json"
name = "placed_cells"
min = 42500
max = 45227
release = "release 1.5"
basis = "release 1.5's targets, at most release 1.4's grade, and since release 1.8 at least the requirements' 50,000 placed cells less 15%, as for every configuration"

[[target]]
key = "grade_hold_buffers"
configuration = "gemm_slice_1250"
figure = "hold buffers in the final layout"
reader = "hold_buffers"
file = "{final}/gemm_slice.def"
max = 923
release = "release 1.6"
basis = "specification, the grade's fourth attempt, the bound derived from sign-off's need on run R25's layout"

[[target]]
key = "grade_hold_buffer_classes"
configuration = "gemm_slice_1250"
figure = "hold buffers of the worst class over sign-off's need at 0 ps"
reader = "hold_classes"
file = "{flow}/holds/tree/final/need_0.txt"
unit = "%"
max = 10
release = "release 1.5"
basis = "release 1.5's targets, each class within 10% of its need (specification, hold need by class)"

[[target]]
key = "grade_ir_vdd"
configuration = "gemm_slice_1250"
figure = "static drop on VDD"
reader = "drop"
file = "{run}/report.json"
rail = "VDD"
unit = "%"
max = 1.53
release = "release 1.5"
basis = "release 1.5's targets for the recovered grade"

[[target]]
key = "grade_ir_vss"
configuration = "gemm_slice_1250"
figure = "static drop on VSS"
reader = "drop"
file = "{run}/report.json"
rail = "VSS"
unit = "%"
max = 1.59
release = "release 1.5"
basis = "release 1.5's targets, the specification's estimate for the grade"

# the spare-cell base
[[target]]
key = "spares_setup_margin"
configuration = "gemm_slice_spares"
figure = "worst setup slack of both modes, at SS"
reader = "figure"
file = "{run}/report.json"
name = "setup_slack_ns"
scale = 1000
unit = "ps"
min = 16
release = "release 1.6"
basis = "specification, spare-cell base, base settings"

[[target]]
key = "spares_power"
configuration = "gemm_slice_spares"
figure = "clock tree, registers, logic, hold buffers and spares against revision 2's four groups in the same run"
reader = "power_share"
file = "{run}/power/instances.tsv"
groups = ["clock tree", "registers", "combinational", "hold buffers", "spares"]
reference = "gemm_slice_rev2"
reference_groups = ["clock tree", "registers", "combinational", "hold buffers"]
unit = "%"
max = 98
release = "release 1.6"
basis = "release 1.6's targets for the base"

[[target]]
key = "spares_slvt"
configuration = "gemm_slice_spares"
figure = "SLVT share of the final netlist's cells"
reader = "slvt"
file = "{final}/gemm_slice.v"
unit = "%"
max = 10
release = "release 1.6"
basis = "release 1.6's targets for the base"

[[target]]
key = "spares_placed_cells"
configuration = "gemm_slice_spares"
figure = "placed cells"
reader = "figure"
file = "{run}/report.json"
name = "placed_cells"
min = 42500
max = 57500
release = "release 1.6"
basis = "the requirements' 50,000 placed cells, held within 15% as for every configuration"

[[target]]
key = "spares_hold_buffers"
configuration = "gemm_slice_spares"
figure = "hold buffers in the final layout"
reader = "hold_buffers"
file = "{final}/gemm_slice.def"
max = 1555
release = "release 1.6"
basis = "release 1.6's targets, fewer than revision 2's 1,556"

[[target]]
key = "spares_hold_buffer_classes"
configuration = "gemm_slice_spares"
figure = "hold buffers of the worst class over sign-off's need at the repair's 4 ps"
reader = "hold_classes"
file = "{flow}/holds/tree/final/need_4.txt"
unit = "%"
max = 10
release = "release 1.6"
basis = "release 1.6's targets, each class within 10% of sign-off's need at 4 ps"

[[target]]
key = "spares_ir_vdd"
configuration = "gemm_slice_spares"
figure = "static drop on VDD"
reader = "drop"
file = "{run}/report.json"
rail = "VDD"
unit = "%"
max = 1.16
release = "release 1.6"
basis = "release 1.6's targets, release 1.2's drop"

[[target]]
key = "spares_ir_vss"
configuration = "gemm_slice_spares"
figure = "static drop on VSS"
reader = "drop"
file = "{run}/report.json"
rail = "VSS"
unit = "%"
max = 1.43
release = "release 1.6"
basis = "release 1.6's targets, release 1.2's drop"

[[target]]
key = "spares_share"
configuration = "gemm_slice_spares"
figure = "spare cell area as a share of all cell area"
reader = "spares"
file = "{final}/spares_check.txt"
name = "share_pct"
unit = "%"
max = 3
release = "release 1.6"
basis = "specification, spare-cell base, islands and reach"

[[target]]
key = "spares_reach"
configuration = "gemm_slice_spares"
figure = "farthest register from a spare of some kind"
reader = "spares"
file = "{final}/spares_check.txt"
name = "farthest_um"
unit = "um"
max = 35
release = "release 1.6"
basis = "specification, spare-cell base, islands and reach"

# revision 3
[[target]]
key = "rev3_cells_resized"
configuration = "gemm_slice_rev3"
figure = "cells resized against the base"
reader = "figure"
file = "{run}/report.json"
name = "cells_resized"
max = 0
release = "release 1.6"
basis = "specification, revision 3's ECO, no cell resized; sign-off's goals bound only the cells added, removed and moved"

[[target]]
key = "rev3_rerouted_nets"
configuration = "gemm_slice_rev3"
figure = "start nets rerouted that the ECO did not touch"
reader = "rerouted"
file = "{flow}/rerouted_nets.txt"
cause = "moved beside a touched net"
max = 4
release = "release 1.6"
basis = "revision 3's sign-off configuration, 15% of neighbours on top of the 24 nets that the ECO touches (28 less 24)"

[[target]]
key = "rev3_slvt"
configuration = "gemm_slice_rev3"
figure = "SLVT share of the final netlist's cells"
reader = "slvt"
file = "{final}/gemm_slice.v"
unit = "%"
max = 32
release = "release 1.6"
basis = "the requirements' SLVT limit of 32% of cells"

[[target]]
key = "rev3_placed_cells"
configuration = "gemm_slice_rev3"
figure = "placed cells"
reader = "figure"
file = "{run}/report.json"
name = "placed_cells"
min = 42500
max = 57500
release = "release 1.6"
basis = "the requirements' 50,000 placed cells, held within 15% as for every configuration"

[[target]]
key = "rev3_spare_share"
configuration = "gemm_slice_rev3"
figure = "spare cell area as a share of all cell area"
reader = "spares"
file = "{final}/spares_check.txt"
name = "share_pct"
unit = "%"
max = 3
release = "release 1.6"
basis = "specification, spare-cell base, islands and reach"

[[target]]
key = "rev3_spare_reach"
configuration = "gemm_slice_rev3"
figure = "farthest register from a free spare of some kind"
reader = "spares"
file = "{final}/spares_check.txt"
name = "farthest_um"
unit = "um"
max = 35
release = "release 1.6"
basis = "specification, spare-cell base, islands and reach, which a fix must leave for the next"

# the wide-bank derivative
[configuration.gemm_slice_wide]
run = "signoff/gemm_slice_wide"
final = "wide/final"
flow = "wide/fp"

[[target]]
key = "wide_ir_vdd"
configuration = "gemm_slice_wide"
figure = "static drop on VDD"
reader = "drop"
file = "{run}/report.json"
rail = "VDD"
unit = "%"
max = 1.16
release = "wide-bank derivative"
basis = "specification, wide-bank derivative, release 1.2's drop, so that the cluster keeps its share of the 3%"

[[target]]
key = "wide_ir_vss"
configuration = "gemm_slice_wide"
figure = "static drop on VSS"
reader = "drop"
file = "{run}/report.json"
rail = "VSS"
unit = "%"
max = 1.43
release = "wide-bank derivative"
basis = "specification, wide-bank derivative, release 1.2's drop, so that the cluster keeps its share of the 3%"

[[target]]
key = "wide_power"
configuration = "gemm_slice_wide"
figure = "power at the workload, an estimate on the SRAMs' typical-only views"
reader = "figure"
file = "{run}/report.json"
name = "power_mw"
unit = "mW"
max = 81.48
release = "wide-bank derivative"
basis = "release 1.2's 81.48 mW at the workload (R15), with the same 30 mW of SRAM supply on six instances"

[[target]]
key = "wide_slvt"
configuration = "gemm_slice_wide"
figure = "SLVT share of the final netlist's cells"
reader = "slvt"
file = "{final}/gemm_slice.v"
unit = "%"
max = 32
release = "wide-bank derivative"
basis = "the requirements' SLVT limit of 32% of cells"

[[target]]
key = "wide_placed_cells"
configuration = "gemm_slice_wide"
figure = "placed cells"
reader = "figure"
file = "{run}/report.json"
name = "placed_cells"
min = 42500
max = 57500
release = "wide-bank derivative"
basis = "the requirements' 50,000 placed cells, held within 15% as for every configuration"
