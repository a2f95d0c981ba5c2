include = ["signoff/gemm_slice.limits.toml", "signoff/gemm_slice_common.toml"]
name = "gemm_slice_rev2"
design = "eco/design_rev2.json"

[files]
synth = "build/rev2/synth/gemm_slice.v"
def = "build/rev2/final/gemm_slice.def"
gds = "build/rev2/final/gemm_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
# release 1.2's routed database as its DEF, since sign-off's reader refuses the router's newer database schema
start = "build/final/gemm_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
# the list below is written by eco/frozen_except.py from eco/rev2_removals.txt, which the synthesized
# netlists give before the ECO is placed, and from the patch's new registers (make rev2-frozen-except);
# make rev2-frozen-check fails when it or the final layout's removals differ from that list
except = [
  # gates of the old read decode, which only the changed registers' old data inputs read
  "_48983_",
  "_48984_",
  "_48985_",
  "_48987_",
  "_48988_",
  "_48989_",
  "_64259_",
  "_64260_",
  "_64261_",
  "_64262_",
  "_64263_",
  "_64264_",
  "_64265_",
  "_64267_",
  "_64268_",
  "_64269_",
  "_64270_",
  "_64271_",
  "_64272_",
  "_64273_",
  "_64274_",
  "_64275_",
  "_64276_",
  "_64277_",
  "_64278_",
  "_64279_",
  "_64280_",
  "_64281_",
  "_64282_",
  "_64283_",
  "_64284_",
  "_64285_",
  "_64286_",
  "_64287_",
  "_64288_",
  "_64289_",
  "_64290_",
  "_64291_",
  "_64292_",
  "_64293_",
  "_64294_",
  "_64295_",
  "_64296_",
  "_64297_",
  "_64298_",
  "_64299_",
  "_64300_",
  "_64301_",
  "_64302_",
  "_64303_",
  "_64304_",
  "_64305_",
  "_64306_",
  "_64307_",
  "_64308_",
  "_64309_",
  "_64310_",
  "_64311_",
  "_64312_",
  "_64313_",
  "_64314_",
  "_64315_",
  "_64316_",
  "_64317_",
  "_64318_",
  "_64319_",
  "_64320_",
  "_64321_",
  "_64322_",
  # hold buffers that the release put on the old read decode's nets
  "hold6393",
  "hold6394",
  "hold6395",
  "hold6402",
  "hold6403",
  "hold6404",
  "hold6432",
  "hold6433",
  "hold6454",
  "hold6455",
  "hold6462",
  "hold6463",
  "hold6475",
  "hold6476",
  "hold6483",
  "hold6484",
  "hold6496",
  "hold6497",
  "hold6498",
  "hold6499",
  "hold6504",
  "hold6505",
  "hold6514",
  "hold6515",
  "hold6520",
  "hold6521",
  "hold6549",
  "hold6550",
  "hold6557",
  "hold6558",
  "hold6566",
  "hold6567",
  "hold6572",
  "hold6573",
  "hold6940",
  "hold6941",
  "hold6942",
  "hold6943",
  "hold6958",
  "hold6959",
  "hold6970",
  "hold6971",
  "hold6972",
  "hold6973",
  "hold7678",
  "hold7684",
  "hold7686",
  "hold7688",
  "hold7689",
  "hold7692",
  "hold7693",
  # buffers and inverters that the release's repairs put on the old read decode's nets
  "load_slew4127",
  "load_slew4128",
  "rebuffer1435",
  "rebuffer1539",
  "rebuffer1591",
  "rebuffer1592",
  "rebuffer2929",
  "rebuffer3468",
  "rebuffer3744",
  "rebuffer3892",
  # the new registers, sinks that the ECO adds to the clock tree
  "u_csr_axil.frozen_count[0]$_DFF_P_",
  "u_csr_axil.frozen_count[10]$_DFF_P_",
  "u_csr_axil.frozen_count[11]$_DFF_P_",
  "u_csr_axil.frozen_count[12]$_DFF_P_",
  "u_csr_axil.frozen_count[13]$_DFF_P_",
  "u_csr_axil.frozen_count[14]$_DFF_P_",
  "u_csr_axil.frozen_count[15]$_DFF_P_",
  "u_csr_axil.frozen_count[1]$_DFF_P_",
  "u_csr_axil.frozen_count[2]$_DFF_P_",
  "u_csr_axil.frozen_count[3]$_DFF_P_",
  "u_csr_axil.frozen_count[4]$_DFF_P_",
  "u_csr_axil.frozen_count[5]$_DFF_P_",
  "u_csr_axil.frozen_count[6]$_DFF_P_",
  "u_csr_axil.frozen_count[7]$_DFF_P_",
  "u_csr_axil.frozen_count[8]$_DFF_P_",
  "u_csr_axil.frozen_count[9]$_DFF_P_",
  "u_csr_axil.starved_count[0]$_DFF_P_",
  "u_csr_axil.starved_count[10]$_DFF_P_",
  "u_csr_axil.starved_count[11]$_DFF_P_",
  "u_csr_axil.starved_count[12]$_DFF_P_",
  "u_csr_axil.starved_count[13]$_DFF_P_",
  "u_csr_axil.starved_count[14]$_DFF_P_",
  "u_csr_axil.starved_count[15]$_DFF_P_",
  "u_csr_axil.starved_count[1]$_DFF_P_",
  "u_csr_axil.starved_count[2]$_DFF_P_",
  "u_csr_axil.starved_count[3]$_DFF_P_",
  "u_csr_axil.starved_count[4]$_DFF_P_",
  "u_csr_axil.starved_count[5]$_DFF_P_",
  "u_csr_axil.starved_count[6]$_DFF_P_",
  "u_csr_axil.starved_count[7]$_DFF_P_",
  "u_csr_axil.starved_count[8]$_DFF_P_",
  "u_csr_axil.starved_count[9]$_DFF_P_",
]
reason = "revision 2 is a functional ECO: the patch removes the old read decode's cells and adds 32 registers to the clk tree"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

# The ECO touches 674 nets: 369 new, 130 removed and 175 start nets that gained or lost a pin. The
# router also moves start nets beside them, for which about 15% is allowed on top.
[[goal]]
figure = "nets_rerouted"
max = 775
