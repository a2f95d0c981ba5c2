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
  "_49126_",
  "_49127_",
  "_49128_",
  "_49131_",
  "_49132_",
  "_49133_",
  "_64093_",
  "_64094_",
  "_64095_",
  "_64096_",
  "_64097_",
  "_64098_",
  "_64099_",
  "_64100_",
  "_64101_",
  "_64102_",
  "_64103_",
  "_64104_",
  "_64105_",
  "_64106_",
  "_64107_",
  "_64108_",
  "_64109_",
  "_64110_",
  "_64111_",
  "_64112_",
  "_64113_",
  "_64114_",
  "_64115_",
  "_64116_",
  "_64117_",
  "_64118_",
  "_64119_",
  "_64120_",
  "_64121_",
  "_64122_",
  "_64123_",
  "_64124_",
  "_64125_",
  "_64126_",
  "_64127_",
  "_64128_",
  "_64129_",
  "_64130_",
  "_64131_",
  "_64132_",
  "_64133_",
  "_64134_",
  "_64135_",
  "_64136_",
  "_64137_",
  "_64138_",
  "_64139_",
  "_64140_",
  "_64141_",
  "_64142_",
  "_64143_",
  "_64144_",
  "_64145_",
  "_64146_",
  "_64147_",
  "_64148_",
  "_64149_",
  "_64150_",
  "_64151_",
  "_64152_",
  "_64153_",
  "_64154_",
  "_64155_",
  "_64156_",
  # hold buffers that the release put on the old read decode's nets
  "hold6607",
  "hold6608",
  "hold6609",
  "hold6610",
  "hold6611",
  "hold6612",
  "hold6613",
  "hold6614",
  "hold6615",
  "hold6616",
  "hold6617",
  "hold6618",
  "hold6621",
  "hold6622",
  "hold6625",
  "hold6626",
  "hold6634",
  "hold6635",
  "hold6642",
  "hold6643",
  "hold6699",
  "hold6700",
  "hold7335",
  "hold7336",
  "hold7339",
  "hold7340",
  "hold7341",
  "hold7342",
  "hold7345",
  "hold7346",
  "hold7347",
  "hold7348",
  "hold7349",
  "hold7350",
  "hold7351",
  "hold7352",
  "hold7353",
  "hold7354",
  "hold7357",
  "hold7358",
  "hold7359",
  "hold7360",
  "hold7361",
  "hold7362",
  "hold7365",
  "hold7366",
  "hold7371",
  "hold7372",
  "hold7379",
  "hold7380",
  "hold7395",
  "hold7396",
  "hold7399",
  "hold7400",
  "hold7409",
  "hold7410",
  "hold7411",
  "hold7412",
  "hold7432",
  "hold7441",
  "hold8076",
  "hold8077",
  "hold8078",
  # buffers and inverters that the release's repairs put on the old read decode's nets
  "rebuffer1627",
  "rebuffer1628",
  "rebuffer3231",
  "rebuffer4690",
  "rebuffer4691",
  "rebuffer4748",
  "rebuffer4953",
  # the new registers, sinks that the ECO adds to the clock tree, and their leaf buffer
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
  "rev2_clock_leaf",
]
reason = "revision 2 is a functional ECO: the patch removes the old read decode's cells and adds 32 registers to the clk tree"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

# The ECO touches 666 nets: 364 new, 140 removed and 162 start nets that gained or lost a pin or a
# load (make rev2-rerouted). The router also moves start nets beside them: 124 on release 1.9's
# start layout (run R39), 19%, where release 1.8's start needed less than the 15% then allowed, so
# 20% is allowed on top.
[[goal]]
figure = "nets_rerouted"
max = 800
