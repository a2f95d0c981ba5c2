R19: the 1,250 MHz grade, SRAM clocks trimmed after the tree's repair
=====================================================================

Run R18's layout taken again from the tree stage with the grade's trim step (``flow/1250/clock_repaired.tcl``), then ``make -k grade-signoff SIGNOFF_BARS=--record`` (sign-off, writing the grade's first rows into ``runs/signoff.csv``, then every own check of the grade). The same commands rebuilt release 1.2's tree stage, since the stage script gained the hook point: its database came out byte for byte as before, so the later stages did not run again, and ``make start-def-check`` passed on the final DEF.

The trim
--------

.. code-block:: text

    cts: ungated registers at 147.3 ps at FF, so the SRAMs aim at 97.3 ps
    cts: ungated registers at 156.3 ps at FF after the repair
    cts: u_act_bank7.u_ram leads by 56.9 ps at FF after 0 trim buffers
    cts: u_wgt_buf0.u_ram leads by 47.0 ps at FF after 1 trim buffers

The stages from the tree to the routed repair took 3.9 minutes. The routed repair left 1,446 hold buffers (R18: 1,360), the flow's timer +13.2 ps of setup and +2.2 ps of hold, no overflow and no router violation.

Sign-off
--------

.. code-block:: text

    PASS  bench        16 of 16 items passed, 658 s
    PASS  clocks       16 of 16 items passed, 564 s
    PASS  constrained  19 of 19 items passed, 564 s
    PASS  corners      11 of 11 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 764 s
    PASS  crossings    6 of 6 items passed, 188 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  drc          3 of 3 items passed, 1001 s
    PASS  electrical   13 of 13 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  exceptions   3 of 3 items passed, 563 s
    PASS  frozen       6 of 6 items passed, 104 s
    PASS  gatesim      24 of 24 items passed, 956 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 175 s
    PASS  macros       7 of 7 items passed, 269 s
    PASS  mutants      2 of 2 items passed, 1097 s
    PASS  parasitics   3 of 3 items passed, 223 s
    PASS  placement    4 of 4 items passed, 126 s
    PASS  power        4 of 4 items passed, 814 s
    PASS  routing      5 of 5 items passed, 719 s
    PASS  rtl          7 of 7 items passed, 640 s
    PASS  sdc          21 of 21 items passed, 565 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  slack        36 of 36 items passed, 225 s
    PASS  structure    7 of 7 items passed, 48 s
    SIGNOFF PASS gemm_slice_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup kept +76.4 ps at SS in ``func`` (+4,229.2 ps in ``shift``) and hold +7.7 ps at FF. The drop was 1.87% (13.1 mV), the workload's array utilization 94.9% at 800 ps, power 91.37 mW, wire length 376,959 um, and 45,227 placed cells.

The worst setup path at SS, as sign-off reports it, is a stream input into the result egress, through four hold buffers that the hold repair put on the port path:

.. code-block:: text

         5    7.1510    0.0147    0.0325    0.2299 ^ clkbuf_0__10637_/Y (BUFx16f_ASAP7_75t_L)
        16    8.9621    0.0349    0.0414    0.2712 ^ clkbuf_leaf_4__10637_/Y (BUFx4_ASAP7_75t_L)
                        0.0350    0.0008    0.2720 ^ u_mac_array.column[4].row[0].u_mac_cell.product[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.3550    0.6270 ^ input external delay
         1    5.3452    0.0241    0.0093    0.6363 ^ res_ready (in)
         3   17.2790    0.0376    0.0241    0.6604 ^ input5854/Y (BUFx6f_ASAP7_75t_SL)
         2    1.7512    0.0313    0.0310    0.6915 v remap5506/Y (NOR2x2_ASAP7_75t_SL)
         1    0.5708    0.0150    0.0470    0.7384 v hold8470/Y (BUFx4_ASAP7_75t_R)
         1    0.6420    0.0151    0.0408    0.7792 v hold8471/Y (BUFx4_ASAP7_75t_R)
         3    1.8655    0.0316    0.0221    0.8013 ^ _41401_/Y (INVx1_ASAP7_75t_R)
         1    0.6948    0.0144    0.0379    0.8392 ^ _64561_/Y (OA21x2_ASAP7_75t_R)
         1    0.5536    0.0106    0.0259    0.8651 ^ hold7669/Y (BUFx2_ASAP7_75t_R)
         1    0.5875    0.0108    0.0246    0.8896 ^ hold7670/Y (BUFx2_ASAP7_75t_R)
                        0.0108    0.0000    0.8897 ^ u_res_egress.in_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    ...
                                  0.0000    0.9974   clock reconvergence pessimism
                                 -0.0314    0.9660   library setup time
                                            0.9660   data required time
    -------------------------------------------------------------------------------------
                                            0.9660   data required time
                                           -0.8897   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0764   slack (MET)

The worst hold path at FF is a scan shift hop in the result egress:

.. code-block:: text

    Startpoint: u_res_egress.res_data[56]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_res_egress.res_data[57]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
                                  0.0075    0.1546   library hold time
                                            0.1546   data required time
    -------------------------------------------------------------------------------------
                                            0.1546   data required time
                                           -0.1624   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0077   slack (MET)

The classes of the starting point (R17, release 1.2's layout at 800 ps) against the grade, setup at SS (``make slack-classes`` on each run's sessions):

===================================== ================== ==================
Class                                 R17 worst, < 100   R19 worst, < 100
===================================== ================== ==================
multiply-accumulate                   +2.1 ps, 681       +97.8 ps, 2
stream ports                          +19.8 ps, 41       +76.4 ps, 10
AXI4-Lite ports                       +56.7 ps, 7        +135.3 ps, 0
clock gate enables                    +62.4 ps, 38       +148.8 ps, 0
arbiter                               +73.8 ps, 17       +120.1 ps, 0
register file                         +74.4 ps, 4        +120.7 ps, 0
scan ports                            +96.7 ps, 1        +105.2 ps, 0
SRAM inputs                           +99.3 ps, 1        +184.8 ps, 0
SRAM read to gather                   +194.1 ps, 0       +332.7 ps, 0
``clk``/``ctl_clk`` crossings         +209.5 ps, 0       +283.1 ps, 0
===================================== ================== ==================

Synthesis at 800 ps and repair at the flow's aim took the accumulate add from +2.1 to +97.8 ps, the class that held 681 of the 791 ends under 100 ps. Hold at FF kept at least +7.7 ps in every class.

Own checks
----------

Every own check of the grade passed (``make grade-own-checks``, exit 0): the floorplan check (53.0% at the floorplan, 57.5% placed against 62%), pins and upper obstructions equal to release 1.2's, scan shift through 16 chains of 623 to 624 flops, the reset check at 800 ps on the RTL and the netlist, both latency bounds at SS and FF at 800 ps, 45,227 placed cells (-9.5%) with 15.4% SLVT and 1,446 hold buffers against 2,400, the bump sites, the SRAM clocks on the tree (spread 10.0 ps, mean lead 52.9 ps, launch registers at most 12.8 ps ahead) and on the extracted layout (13.9 ps, 52.5 ps, 12.7 ps), the views against flat timing and against sign-off's timing at SS and FF, the SPEF at SS, FF and TT, the SRAM pin slack (+184.8 ps setup at SS, +24.4 ps hold at FF), power by group and the hold classes.
