R08: scan chains in clock tree order, and ctl_clk delayed to the core tree
==========================================================================

The clock tree stage builds one tree for ``clk`` (9,900 registers, 9,074 of them behind 991 clock gates, and the
ten SRAMs hung on it afterwards) and one for ``ctl_clk`` (94 sinks), then repairs setup and hold. Run A is the stage as R07 ran it, on
the same placement. It left 4,093 hold buffers at the tree and 5,228 in R07's final layout, against 37,571 cells
after synthesis. The runs below were made with ``make cts NUM_THREADS=6``, and run D was taken through routing with
``make eco NUM_THREADS=6``. Run A reproduced R07's tree stage figure for figure.

Where the hold repairs sat
--------------------------

The tree of run A was saved before its repair and its hold checks read at FF in ``func``. Of 2,006 ends under the
5 ps margin, five kinds hold nearly all:

========================================== ====== ===================== ====================================
Ends (run A, before repair)                Count  Slack, worst / mean   Cause
========================================== ====== ===================== ====================================
scan inputs, neighbours behind other gates 1,022  -16.9 / 0.0 ps        skew between branches on a bare wire
SRAM data, address and enable pins         524    -61.7 / -17.9 ps      the SRAM model's 50 ps hold
data pins after stream and control ports   342    -25.3 / -15.6 ps      minimum input delay of 0
crossings between ``ctl_clk`` and ``clk``  42     -89.1 / -31.0 ps      ``ctl_clk`` tree 145 ps shallower
data pins that miss the margin alone       50     -3.5 / +3.0 ps        the 5 ps hold margin
========================================== ====== ===================== ====================================

The chains are stitched by location after the first global placement, before any tree exists. 4,925 of the
9,981 links joined flops on different clock nets, and the link from QN to SI has no logic on it, so some 20 ps of
skew between two branches of the balanced tree at FF is enough to fail it::

   134.19 ^ u_token_queues.expert[3].lane[6].entry[31]$_DFFE_PP_/CLK    (behind clockgate$_318)
   167.64 v u_token_queues.expert[3].lane[6].entry[35]$_DFFE_PP_/SI
   162.31 ^ u_token_queues.expert[3].lane[6].entry[35]$_DFFE_PP_/CLK    (behind clockgate$_319)
    -6.16   slack (VIOLATED)

The ``ctl_clk`` tree is three levels deep and reached its registers at 128 ps at SS, against 274 ps for ``clk``.
Every path from ``ctl_clk`` into ``clk`` lost that difference in hold::

    63.13 ^ ctl_rst_csr_axil$_DFF_P_/CLK
   144.10 v u_csr_axil.result_count[31]$_DFFE_PP_/D
   161.18 ^ u_csr_axil.result_count[31]$_DFFE_PP_/CLK
   -32.73   slack (VIOLATED)

The SRAM pins are launched by registers clocked about 4 ps after the SRAM on average, so the tree is not the cause
there. The SRAM model gives a flat hold time of 50 ps at every corner::

   135.60 ^ u_act_gather.addr_q[49]$_DFFE_PP_/CLK
   164.47 v u_act_bank6.u_ram/addr_in[1]
   172.41 ^ u_act_bank6.u_ram/clk
    50.00   library hold time
   -61.75   slack (VIOLATED)

An earlier SRAM clock would trade these buffers for setup into the SRAMs, which is the critical side (``addr_in``
of ``u_act_bank1`` missed setup by 97 ps at SS before repair, while the paths out of the SRAMs keep over 340 ps).
The SRAM connection was left as it is. The gated and ungated registers of ``clk`` were balanced already (mean
latency 273.6 and 275.6 ps at SS), so no change was made there either.

Changes
-------

After the tree, each chain keeps its flops and its first and last flop, and takes the rest in depth-first order
of the clock tree, from the ports through buffers and gates, west to east. Neighbours then share a leaf or hang
from sibling branches, and the links between different clock nets fell from 4,925 to 1,672 (run D, all chains).
The stage traces every chain again after the change and stops if a chain no longer runs through as many flops as
``scan_chains.txt`` gives.

Buffers are then put at the ``ctl_clk`` port one at a time, for as long as the summed hold deficit of the
crossings, both ways and in both modes at FF, falls. Run B aimed the control tree at a fixed 30 ps ahead of
``clk`` with 5 buffers, which moved the failures to the 38 paths from ``clk`` into ``ctl_clk``, since those carry
68 ps of hold uncertainty. The deficit rule stopped at 3 buffers and 68.5 ps ahead, and the deficit fell from
2,913 to 233 ps.

Run C had a fault: the chain trace did not pass inverters, so the trace of chain 5 ended after 576 of its 624
flops and only that part was ordered. The chain stayed whole, but the length check of run D stopped on it, and
the trace now passes inverters as well.

Results
-------

At the clock tree stage (flow figures; setup at SS in ``func``, ``shift`` met setup by over 410 ps in each run):

===== ==================================== ========== ============ ========== ======= ======= ================= ==========
Run   Change                               Hold ends  Hold buffers Setup (ps) Hold SS Hold FF Skew G, U, S (ps) Area (um2)
===== ==================================== ========== ============ ========== ======= ======= ================= ==========
A     R07's stage                          1,976      4,093        -6.7       +21.0   +1.8    38.2, 11.7, 51.8  7,555
B     chain order, ``ctl_clk`` 5 buffers   1,056      3,105        +5.8       +18.8   +1.6    38.2, 11.4, 51.8  7,477
C     chain order, ``ctl_clk`` 3 buffers   1,047      1,533        +8.9       +14.1   +0.9    38.2, 11.4, 51.8  7,360
D     as C, all of chain 5 ordered         979        1,348        +9.9       +14.9   +1.0    38.2, 11.2, 51.8  7,385
===== ==================================== ========== ============ ========== ======= ======= ================= ==========

Hold ends is the repair's first count of ends that miss hold. Hold buffers include the 22 that placement put in.
The ``ctl_clk`` registers moved from 128.4 ps to 205.3 ps at SS.

After routing and extraction (final stage):

================================= ================= ================= =================
Figure                            R07               C                 D
================================= ================= ================= =================
hold buffers                      5,228             4,065             2,640
setup, worst (SS, ``func``)       +25.0 ps          +29.4 ps          +22.9 ps
hold, worst (SS / FF)             +23.5 / +5.9 ps   +27.9 / +8.1 ps   +21.5 / +5.7 ps
skew G, U, S                      39.8, 16.0, 47.1  35.5, 16.7, 48.2  36.9, 15.2, 46.7
router violations, antennas       0, 0              0, 0              0, 0
cell area                         7,648 um2         7,559 um2         7,488 um2
placed cells                      47,299            not built         44,996
================================= ================= ================= =================

By the cell that each buffer drives first, D has 212 before scan inputs (R07: 2,026), 742 before data pins of
flip-flops (1,173), 256 before SRAM pins (262), 221 before output ports (284), 761 before logic gates (916) and
448 on nets that feed several kinds (567). ``make cells-check`` gave 44,996 placed cells, 10.0% under 50,000, the SLVT share rose from 8.8% to 11.9%
(limit 32%), and ``make layout-check`` and ``make flow-check`` passed.

What is left
------------

The hold margin now sets most of the count. The route stage of C found 23 ends that miss hold after detailed
routing, 20 of them by the margin alone, and put in 1,163 buffers for them, where D's routed repair found none.
The router warns that under its sign-off aim the 5 ps margin is paid twice. The margin stands with the other
repair settings and was left as it is. The stream input ports, with a minimum input delay of 0 against the
registers' mean arrival, and the SRAM model's 50 ps hold remain as causes that the tree does not reach.

Not checked
-----------

The scan shift simulation of D's final netlist (``make scan-shift``) passed through all 16 chains. Sign-off was not
run on D, and neither was the equivalence check of its netlist. The reordering changes only the scan inputs, which
``scan_en`` at 0 holds out of function. Timing through the SRAMs rests on their typical-only model and is an
estimate.
