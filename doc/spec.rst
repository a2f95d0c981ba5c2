Stitchbird-GEMM slice
=====================

``gemm_slice`` is one slice of a mixture-of-experts inference accelerator. It holds up to 64 resident tokens of 256 INT8 activations and the weight tiles of its eight local experts, sorts routing words into per-expert queues as they arrive, and multiplies each routed (token, expert) pair by its expert's 256 x 8 tile in a 5 x 8 output-stationary array. Each pair gives eight exact INT32 partial sums over the slice's 256-deep chunk of the hidden dimension, and a neighbour slice adds the chunks. The block is a flat ASAP7 hard macro with ten ``fakeram_256x64`` SRAMs, signed off at SS, 0.63 V, 100 C with 5% OCV at 1.125 GHz, and at FF for hold.

Ports, stream formats, registers, resets and the scheduling rules are specified in the interface specification (doc/interface.rst). The signals between units are listed in doc/units.rst. This document gives the structure, the clocking, the floorplan and the budgets behind them.

Structure
---------

================== =================================================================
Unit               Function
================== =================================================================
``rt_ingress``     routing port, skid buffer, word decode and checks, error events
``slot_table``     per-slot state, routed flag, pass and pending pair count
``token_queues``   per-expert queues, one 8-entry lane per bank
``group_arbiter``  weight-buffer states, group choice, token pick, release, k step counter
``act_ingress``    activation port, framing, bank writes in cycles without a read
``wgt_ingress``    weight port, framing, tile load into a free buffer
``act_gather``     bank read addresses, gather crossbar, row registers, byte select
``wgt_broadcast``  weight buffer reads, capture, buffer select and column broadcast
``mac_array``      ``ROWS`` x 8 ``mac_cell``, column clock gates
``mac_cell``       operand registers, 8 x 8 signed product, 32-bit accumulator
``drain``          copy of finished accumulators, result beat assembly
``res_egress``     result port register, registered ``res_ready``, skid buffer
``freeze_ctrl``    freeze request register and its replicas
``csr_axil``       AXI4-Lite slave and register file on ``ctl_clk``
``sram_256x64``    wrapper of ``fakeram_256x64``
``clock_gate``     wrapper of ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
``reset_sync``     three-flop reset synchronizer with scan bypass
================== =================================================================

Array size
~~~~~~~~~~

``ROWS`` was set after the first synthesis. The cycle model of the scheduling rules (``model/schedule.py --table``, 400 tokens, seeds 1 to 10) gives the steady-state utilization below. Rows 3, 4 and 5 reach 90% in every seed, 6 does not.

==== ======= ======= =======
Rows Mean    Minimum Maximum
==== ======= ======= =======
3    97.7%   97.0%   98.4%
4    96.9%   95.8%   97.7%
5    96.0%   94.5%   97.7%
6    90.7%   87.1%   93.5%
==== ======= ======= =======

MAC pipeline
------------

A group runs 256 k steps. The arbiter's step register issues one step per cycle, and each step passes these edges:

===== =========================================== ==============================================
Edge  Weight path                                 Activation path
===== =========================================== ==============================================
0     read address register                       bank read address register, every eighth step
1     SRAM read (218 ps)                          SRAM read
2     capture register beside the buffer          capture into the row's 64-bit register
3     buffer select and column broadcast register byte select and row broadcast register
4     operand registers in every cell             operand registers
5     product register, 16 bits
6     accumulator, 32 bits
===== =========================================== ==============================================

A weight word so reaches every multiplier of its column at the fourth edge after its read address is registered. The accumulator loads the product at step 0, adds it at every other step and holds on a bubble or a freeze. At the edge after a group's last step accumulates, the drain copies the accumulators while they load the next group's first product, so groups follow each other without a gap.

Freeze
~~~~~~

The array freezes when the drain still holds the previous group's beats as the next handover comes near. The request register is set from the position of the group's last step (in the operand or product registers, or finished and waiting for the drain) and from the rows that the drain will still hold after the next edge, a copy left out: any row behind the head row, and the head row itself while the registered ``res_ready`` (``in_ready`` of ``res_egress``) is low, because a result beat leaves the output register only at an edge where ``res_ready`` is high. Whether the drain would empty in time depends on future ``res_ready``, so the request is raised whenever a row stays, which costs a few cycles only under back-pressure. The request's replicas, one for each column and for the capture and broadcast stages, drive the clock gates' enables, so the registered ready reaches the request, the replicas and the gates in three register stages, and the array from the capture stage to the accumulators is frozen at the third edge after the edge that registered ``res_ready``. The step register, the read address registers and the SRAM read enables hold one edge earlier, straight from the request register, and are released one edge earlier. No SRAM read is so in flight across a frozen edge, which matters because ``fakeram_256x64`` drives its output unknown in every cycle without a read.

The arbiter issues a group only from a fully loaded tile, so a weight underrun shows as cycles with no valid step. Those bubbles travel down the pipeline, and the column clock gates close as they arrive, so the array holds without a freeze request.

Latency bounds in routed timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both latency bounds hold when every register stage on their paths meets timing and the chains have no more stages than the bounds, so they are checked stage by stage on the routed layout with extracted parasitics, at SS and at FF in separate sessions. The stages are listed below.

====== ===== ============================================= ================================================================
Chain  Stage Start                                         End
====== ===== ============================================= ================================================================
freeze 1     result port ready register (``in_ready``),    freeze request register
             drain rows (``row_full``) and ``pending``
freeze 2     freeze request register                       its replicas
freeze 3     column replica (``freeze_column``)            enables of that column's three clock gates and its step flags
freeze 3     capture and broadcast replicas                enables of the capture and broadcast clock gates
weight 1     read address register                         address and enable pins of both weight SRAMs
weight 2     weight SRAM output                            capture register beside that SRAM
weight 3     capture registers and buffer select           column broadcast register
weight 4     column broadcast register                     weight operand register of every cell in that column
====== ===== ============================================= ================================================================

A stage passes when every end is reached from a start register without another register in between, either at its data pin or at the enable of the gate that clocks it, when each path is captured at the next edge, and when its worst setup and hold slacks are not negative. An end that is not found also fails the check. The length of each chain is counted apart from the table, through the whole netlist: from ``in_ready`` to the enables of the array's 37 clock gates, and from the weight read address to the 320 weight operand registers, each end counts at the first stage that reaches it, a register behind a clock gate counts at the stage of the gate's enable, and scan inputs are not followed. The freeze chain must take at most 3 stages and the weight chain at most 4. Note that ``res_ready_q`` is not on the freeze chain, because it only feeds the result count.

Clocking and resets
-------------------

``clk`` (889 ps) clocks every unit but the register file. ``ctl_clk`` (1778 ps) comes from the cluster's divider on its own port, 0 to 60 ps after ``clk``, and clocks ``csr_axil``. Paths between the clocks are timed as synchronous paths of one core period, and no synchronizer stands between them. An error event from the core is held for two core cycles, so that the next ``ctl_clk`` edge always sees it.

The flow delays ``ctl_clk`` at its port by a counted number of buffers, so that the ``ctl_clk`` registers of the crossings lead the ``clk`` registers they talk to by 30 ps at FF, the centre of the window. Crossings into ``ctl_clk`` carry the window as 60 ps of extra hold uncertainty, so at that lead both directions keep the same hold margin. The count is the lead before delay, less 30 ps, over the step of one buffer as measured on the placed tree, and the clock tree stage logs both.

SRAM clock plan
~~~~~~~~~~~~~~~

Each SRAM is clocked 50 ps ahead of the mean arrival of the ungated ``clk`` registers at FF. Each SRAM's own lead must lie between 40 and 60 ps, which also keeps the ten within a spread of 20 ps.

The lead serves the SRAM's input hold check at FF. Let G be the nominal clock arrival at the launching register, S that at the SRAM, P that at the tree net where the SRAM's tap branch leaves the launching register's clock path, and d the shortest data path, all at FF. With k for the 5% OCV, the check needs

.. code-block:: text

    (G - S) + d  >=  h + u + m + k * ((G - P) + (S - P) + d)

where h is the SRAM's hold time with its 10% margin (55 ps), u the hold uncertainty (8 ps) and m the flow's hold margin (2 ps). Removing clock pessimism gives back the OCV of the common path above P only. The OCV of the SRAM's own tap branch below P, of the launching register's branch and of the data path stays. The launching registers sit behind clock gates, so G - S is the lead L less the gated register's offset g ahead of the ungated registers, and the lead must be

.. code-block:: text

    L  >=  65 ps + g - d + k * ((G - P) + (S - P) + d)

Each SRAM taps the tree's root net (P near 35 ps) or the ``clk`` port (P near 7 ps) and arrives near 95 ps, and the launching registers near 140 ps, so the OCV term is 10 to 13 ps. The shortest paths, a register and one gate, take about 35 ps, The plan had taken the gated registers that launch into the SRAMs to run up to 27 ps ahead of the ungated ones, a figure that no run record holds, and in run R14 they stood at most 12.8 ps ahead. The worst pair therefore asks for a lead of 53 to 56 ps on R14's layout, and of 67 to 70 ps with registers 27 ps ahead. The planned 50 ps leave the hold buffers 3 to 6 ps on R14's worst pair and 17 to 20 ps with registers 27 ps ahead, and an SRAM at the band's lower edge 10 ps more. In run R14, 120 SRAM input ends of release 1.2's layout carried 233 hold buffers, and 63 of those ends were at ``u_wgt_buf1``, which leads by 42.7 ps.

In R14, the input ``addr_in[6]`` of ``u_wgt_buf1`` from ``u_wgt_broadcast.addr0[6]`` kept 2.9 ps of hold slack at FF without a buffer. Its common path to the tree's root net carried 4.9 ps of pessimism, which was removed, while the OCV left on the launching branch (5.3 ps), on the SRAM's tap branch (3.4 ps) and on the data path (2.0 ps) took 10.7 ps.

The band is the spread bound centred on the plan, so every SRAM lies within 10 ps of it. At the band's lower edge an SRAM's inputs need 10 ps more from hold buffers than at the plan, and at its upper edge they give 10 ps more of their setup slack. The mean and the spread alone would pass one SRAM leading by 22 ps while the other nine lead by 42 ps. The tap stage itself stops only on the spread. In R14 it printed ``u_wgt_buf1`` 39.1 ps ahead as the taps were placed, before the later taps loaded the root net and before the ``ctl_clk`` delay and the repair, and the checks then read 44.5 ps on the clock tree database and 42.7 ps on the extracted layout.

The lead costs the same 50 ps at the SRAM inputs' setup checks, where the worst one kept 153.5 ps at SS in sign-off's timing of R11's layout, while its path (``ce_in`` of bank 0) carried eight hold buffers that the lead makes unnecessary. The read paths gain the lead for setup, and for hold they keep well over 100 ps, since the SRAM's clock-to-output is at least 196 ps at FF.

A later release should raise the lead to 70 ps. At the band's lower edge (60 ps) that still covers R14's worst pair, and at the plan it covers gated registers up to 27 ps ahead. The SRAM inputs' setup, 188.3 ps at SS in R13, would lose what the lead gains at SS. On release 1.2's layout the flow's timer still needs 71 of the 233 SRAM input hold buffers at its own margin, and with every SRAM 20 ps earlier it would need none, as estimated by ``make hold-correlation`` in run R14 from the slack and delay of each buffer. A layout repaired at the new lead would so lose most of the class's 233 buffers. Release 1.2's layout keeps its taps.

The tree builder leaves the SRAMs off the register tree. Each SRAM then takes the ungated tree net, or the ``clk`` port's own net, whose arrival comes nearest the plan, through a driver at the tap and a buffer at the SRAM's pin, and delay buffers at the tap make up what remains. Clock gates are never taps. The stage prints each SRAM's arrival and stops if the spread passes 20 ps. The repair and legalization later in the stage move the ungated registers' mean (release 1.2 in run R41: from 150.9 to 163.8 ps at FF), so every configuration then measures the mean again and trims each SRAM towards the plan in both directions, as the grade's section gives. ``make clock-check`` and ``make clock-check-final`` hold each SRAM's lead to the band, and the spread and the mean lead to the plan, on the tree and on the extracted layout.

Each reset passes through ``reset_sync`` (three plain flip-flops, bypassed while ``scan_mode`` is high) and then one distribution register per unit. Every other register has a synchronous reset or none, because ASAP7 has no scan flip-flop with an asynchronous reset. Only control state is reset.

Timing budgets
--------------

All budgets are at SS with 5% OCV on cells and wires, 27 ps of setup uncertainty and 8 ps of hold uncertainty.

================================ ============================================================
Path                             Budget
================================ ============================================================
register to register             889 - 27 - about 45 of OCV - about 70 of clock-to-output and setup, so about 750 ps of logic and wire
port register path (streams)     889 - 355 outside - uncertainty and OCV, so about 480 ps inside
AXI4-Lite port path              1778 - 980 outside, so about 750 ps inside on ``ctl_clk``
SRAM read                        218 ps access, 240 ps once derated by 10% for its typical-only view
SRAM setup and hold              50 ps each in the view, 55 ps once derated by 10%
================================ ============================================================

The SRAM has a typical view only, so every figure it gives carries a margin of 10% at both corners: its delays are derated by 0.90 and 1.10, and its setup and hold times by 1.10 on both sides, which is the pessimistic side of each check. The worst SRAM pin still keeps +188.3 ps of setup at SS and +24.0 ps of hold at FF with the margin in, in sign-off's timing of the layout of run R13 (``make sram-slack``).

The gather crossbar, the buffer select and column broadcast, the freeze distribution, the arbiter's choice and the 256-bit drain selection each have a register stage of their own, so that every one fits in one cycle with scan flip-flops and clock gates in.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge south, sized for 53% utilization at the floorplan, counting the synthesized cells and the ten SRAMs (7,022 um2). With core area ``A = (cells + 7022) / 0.53``, the core is ``sqrt(2A)`` wide and half as high, rounded up to an even number of rows.

The RTL is frozen, and the outline with it. At freeze the netlist held 37,561 cells of 6,039 um2, which gave a die of 225.720 x 112.860 um and a core of 223.560 x 110.700 um with a 1.08 um margin, at 52.8% utilization. From freeze on, an RTL change needs a reason from a report, a review or a failing test.

The SRAMs stand in one row along the north edge in mirrored pairs, so that two pin edges face one shared channel of about 10 um: activation banks 0 to 3, the two weight buffers in the middle, then banks 4 to 7. Pairs stand back to back, and the spare width lies at the die edges under a placement blockage. The flow inserts no taps in rows under 14 um beside a macro, so the floorplan script places a tap in every channel row. The gather crossbar and the row registers lie below the SRAM row with the weight select at the centre, the MAC array below them with columns 0 to 7 from west to east, and the drain and result registers at the south edge below their columns.

The four streams leave the south edge in the router's port order (routing, activation, result, weight, west to east), and the result lanes leave in column order below their columns. AXI4-Lite and scan enter from the north, and the clocks and resets at the north centre.

Power
-----

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2 followpins, M5 straps on a 5.4 um pitch that cross the SRAMs and reach their M4 supply pins, M6 on 5.4 um and M7 on 10.8 um, and an M8 and M9 mesh of 1.6 um straps on a 10 um pitch. M9 is the kit's top layer, so the supply enters at bumps above the block. Sign-off feeds each rail at bump sites on a 40 um pitch for each rail, the VSS array offset by half a pitch both ways, and each bump is taken as a 16 um pad that feeds every point of its rail's M9 straps under it. The cluster's grid and bumps add their drop to the block's, so the 3% limit is shared between the two levels, and the integration notes give the block's share. The drop analysis adds 3 mW to each SRAM, and at the workload the block draws 82 mW, 63 mW of it in the SRAM row.

Test
----

Full scan in 16 chains, balanced within 5% in length, is stitched by location after the first global placement. Synthesis maps every flip-flop to ``DFFHQNx*``, and the flow swaps each for its ``SDFHx*`` twin after the floorplan. Both clock ports carry one scan clock in shift, and one chain passes from the ``ctl_clk`` flip-flops into ``clk`` flip-flops through a lockup latch. Every clock gate opens while ``scan_en`` is high. The modes for sign-off are ``func`` and ``shift``. In ``shift`` only ``scan_mode`` is held at 1, and ``scan_en`` is timed as an input on the scan clock.

Revision 2
----------

Revision 2 adds the ``STALLS`` register of the interface specification's revision 2 section and the new ``ID`` value. Its layout is an ECO on release 1.2's routed database, and every start cell keeps its place.

The two 16-bit counts sit in ``csr_axil`` beside the result count and, like it, are clocked by ``clk`` and cleared by a synchronous reset from either domain's distribution register. Each adds its increment rather than loading under an enable, so synthesis infers no clock gate for them, and their 32 flip-flops hang on ungated leaf nets of the ``clk`` tree, at most three on a leaf, on the nearest leaves that clock no register of a port, so that the models' port arcs keep their clock. ``FROZEN`` takes the array's freeze from column 0's freeze register, and ``STARVED`` takes ``STATUS.QUEUED`` from the arbiter's status register and the step register's valid bit, so both read registers only. The read decode of ``csr_rdata``, ``csr_rresp`` and ``csr_bresp`` changes with the new offset.

The new flip-flops are ``SDFHx*`` scan flops like the rest. Each is stitched into a chain after the nearest ``clk`` flip-flop whose successor is also on ``clk``, and no chain takes more than an eighth of them, which keeps the new flops in the chains that pass nearest while the chains stay within 1% of each other in length (628 against 623). Each scan enable hangs on the nearest leaf of the ``scan_en`` tree, at most three on a leaf, so the port keeps its load. Where the new logic or a new scan input reads a start net, it does so through a buffer of its own beside the start driver, so that the start paths see one small pin more and no repair buffers a start net.

The new cells other than those buffers lie south of the SRAM row, outside its channels, its halos and a 2 um band under it, which hold the SRAMs' capture registers and their hold buffers.

1,250 MHz speed grade
---------------------

The grade ``gemm_slice_1250`` is the same slice, RTL and bench with ``clk`` at 800 ps and ``ctl_clk`` at 1,600 ps, closed on a layout of its own. It keeps release 1.2's outline, rows, pins and pin order, M8 and M9 grid and bump sites, so a cluster can place either part in the same spot. Its placement and clock tree are its own. Every other bar keeps its 1,125 MHz value: 27 ps of setup and 8 ps of hold uncertainty, the streams' 355 ps and AXI4-Lite's 980 ps outside the block, shift at 100 MHz, 3% of IR drop, 32% of SLVT, signals to M7 and 90% array utilization on the workload. The drop analysis counts 3.34 mW for each SRAM, the 3 mW at 1,125 MHz scaled with the access rate.

The functional constraints take the core period from a variable whose default is release 1.2's 889 ps. The grade's flow reads ``constraints/grade_1250.sdc`` ahead of them, and its sign-off configuration sets the variable for the functional mode, so the clock and the reset paths' bound follow the grade. The bench runs at ``+period_ns=0.8``, which sign-off takes from the grade's design description. The grade's settings stand in ``flow/1250``, read over the release's.

Starting point
~~~~~~~~~~~~~~

Run R17 timed release 1.2's routed layout (run R15's) at the grade's clocks with sign-off's timing checks and a working configuration outside the release. It met every timing check: setup +2.1 ps at SS and hold +10.0 ps at FF. The table classes every timed end of the functional mode by its path (``make slack-classes`` on sign-off's own sessions), with the ends under 100 ps of setup at SS and under 30 ps of hold at FF. Each end counts once, in the class of its worst path, and a dash marks a class that holds no end's worst path.

===================================== ======== ========= ======== =========
Class                                 Setup    worst, ps Hold     worst, ps
                                      < 100 ps at SS     < 30 ps  at FF
===================================== ======== ========= ======== =========
multiply-accumulate                   681      +2.1      660      +11.1
stream ports                          41       +19.8     188      +13.6
AXI4-Lite ports (``ctl_clk``)         7        +56.7     21       +18.7
clock gate enables                    38       +62.4     0        +63.1
arbiter                               17       +73.8     349      +11.9
register file (``ctl_clk``)           4        +74.4     113      +13.9
scan ports                            1        +96.7     7        +17.4
SRAM inputs                           1        +99.3     22       +24.0
drain and egress                      0        +190.1    2638     +10.0
SRAM read to gather                   0        +194.1    0        --
``clk``/``ctl_clk`` crossings         0        +209.5    13       +20.7
weight broadcast and array inputs     0        +309.1    341      +11.4
freeze distribution (``ctl_clk``)     0        +318.7    9        +20.4
weight SRAM read and broadcast        0        +541.0    0        +125.0
===================================== ======== ========= ======== =========

Ends in the other units (queues, ingress, slot table, reset distribution) keep at least 93.6 ps of setup. In shift, setup keeps 4,491 ps and hold is as in the functional mode. Release 1.2's +91.1 ps at 889 ps leaves +2.1 ps at 800 ps, on the ``clk`` paths of the accumulate add alone. ``ctl_clk`` paths lose 178 ps rather than 89, and AXI4-Lite port paths keep 593 ps inside the block rather than 771: they still keep +56.7 ps. Hold does not depend on the period, so every hold figure stands.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

================================ ============================================================
Path                             Budget at SS, with 5% OCV
================================ ============================================================
register to register             800 - 27 - about 40 of OCV - about 70 of clock-to-output and setup, so about 660 ps of logic and wire
accumulate add                   the product register to the 32-bit sum with its clear and hold, in one cycle: the same 660 ps, of which release 1.2's path uses all but 2.1 ps
SRAM read                        240 ps of access (218 ps and the view's 10%), then wire and bank select to the gather register, which kept 194 ps in R17 (an estimate, since the view is typical only)
stream ports                     800 - 355 outside - 27, so at most 418 ps inside for the register, wire and uncertainty of OCV
AXI4-Lite ports                  1,600 - 980 outside - 27, so 593 ps inside on ``ctl_clk``
``clk`` to ``ctl_clk``           one core period, 800 ps, with 27 ps of setup uncertainty
``ctl_clk`` to ``clk``           one core period, 800 ps, with 87 ps of setup uncertainty (the 60 ps port window added)
================================ ============================================================

Clocking
~~~~~~~~

The SRAM clock plan stands at the grade: each SRAM 50 ps ahead of the ungated ``clk`` registers at FF, each within 40 to 60 ps. The hold check that the lead serves holds no period term, and its OCV count is unchanged (10 to 13 ps). The lead costs the SRAM inputs' setup, whose worst end kept +99.3 ps in R17. A 70 ps lead would leave that end about +79 ps and take the gated launch registers up to 27 ps ahead, but the grade's hold buffers are not near their bound, so the 70 ps lead stays listed for a later release.

The tree stage taps the SRAMs against the ungated registers' mean as it stands once the tree is built. At 800 ps the repair that follows in the same stage moves that mean about 9 ps later, which took one SRAM to 61.1 ps on the tree database in run R18. The tree stage therefore measures the mean again after the repair and trims the taps, in every configuration (below).

The ``ctl_clk`` port delay is counted as before: the lead of the ``ctl_clk`` registers before delay, less 30 ps, over one buffer's step, all measured on the grade's placed tree at FF. The port window of 0 to 60 ps is the cluster's, and does not change with the period.

Sign-off's skew window for port registers shrinks from 44.5 to 40 ps, 5% of the period. The tree builder's skew bound of 35 ps stays under it.

The SRAM lead was derived for gated registers that launch into the SRAM inputs running at most 27 ps ahead of the ungated mean at FF. Release 1.2 measures 18.1 ps on its tree database and 15.4 ps on its extracted layout (run R41). The grade holds the same 27 ps bound, and ``make grade-clock-check`` and ``make grade-clock-check-final`` fail above it. The grade uses no useful skew at first. If a later attempt does, it moves only the leaf nets of the accumulate registers, never one that clocks a register launching into an SRAM or a port register, and the clock checks still hold the 27 ps bound.

Planned fixes
~~~~~~~~~~~~~

- Multiply-accumulate: synthesis at the grade's period. A trial synthesis at 800 ps reads -96.7 ps in synthesis's own estimate, which carries 10% of extra derate and 45 ps of uncertainty, against -157.6 ps for release 1.2's netlist at 889 ps, for 0.3% more cell area and 6.3% of SLVT cells against 2.8%. The flow's timer aims about 69 ps below sign-off (+22.1 against +91.1 ps on release 1.2's layout), so its repair leaves the class that much in hand. SLVT goes only where repair needs it, within 32%.
- Stream and scan ports: synthesis at the grade's period. The grade uses no useful skew, so port registers keep the tree's skew bound.
- AXI4-Lite ports and the register file: synthesis at 1,600 ps for ``ctl_clk``, which reads -77.0 ps in the trial's estimate, then repair. The pins stay where release 1.2 has them, at the north-west.
- Clock gate enables and the arbiter: repair.
- Hold: repair at the release's 2 ps margin. Each class keeps at least +10 ps on release 1.2's layout at FF.

Power and IR drop
~~~~~~~~~~~~~~~~~

At the workload, release 1.2 draws 81.48 mW (R15): clock tree 6.10, registers 6.96, logic 4.99, hold buffers 0.37, SRAM cells 33.06, and 30 mW of SRAM supply that the limits add. Scaled by 889/800 for dynamic power, with the SRAM supply at 3.34 mW each, the grade draws about 6.8, 7.7, 5.5, 0.4, 36.6 and 33.4 mW, about 90.5 mW in all. The grid is unchanged, so the drop scales with the current: about 1.29% on VDD and 1.59% on VSS, against release 1.2's 1.16% and 1.43%, within the 3%. The cluster's share of the 3% drops from 1.57% to about 1.41%. The integration notes give the grade's measured share, and a cluster that takes the grade must run its drop analysis again. Run R19 measured 1.53% and 1.87%, above the estimate: the average drop rose with the power, but the worst ``VSS`` point moved to a cell in the top row of the channel between ``u_act_bank6`` and ``u_act_bank7`` and rose by 30%. That leaves the cluster 1.13%.

Floorplan
~~~~~~~~~

The outline is frozen, and the release's floorplan check holds the floorplan utilization to 53% +/- 2%. Synthesis at 800 ps can add more cell area than the 9% that this leaves. For the grade, ``make grade-layout-check`` holds the die, core and rows equal to release 1.2's and prints the floorplan utilization without judging it. It holds the placed utilization (cells, taps and SRAMs over the core) to at most 62% instead: release 1.2 placed at 57.1% and routed clean at 58.4%, and the trial synthesis adds less than a point.

Power recovery of the 1,250 MHz grade
-------------------------------------

Release 1.4's grade met every target at 800 ps, but every stage of its layout repaired against the router's sign-off aim, which reads setup and hold with allowances that sign-off does not count. The recovery takes that margin back at its cause and hands over a grade that draws less at the same period, with the same RTL, bench, outline, pins, pin order and M8/M9 grid.

Where the margin went
~~~~~~~~~~~~~~~~~~~~~

Run R23 timed release 1.4's grade (run R19's layout) end by end in the router's timer, on its own extraction as its repairs read it, under each of its aims, and in sign-off's own sessions (``make grade-timer-correlation``). Every end under 100 ps of setup at SS or 30 ps of hold at FF in either timer counts. The figures are sign-off's slack less the router's, so a positive figure is pessimism that the repairs paid for.

.. code-block:: text

    aim signoff (release 1.4)
    mode   class                   count  minimum   median  maximum flow worst sign-off worst
    func   all                      1004     26.1     74.3    152.1       17.1           76.4
    func   stream ports              124     26.1     47.6    136.5       17.1           76.4
    func   AXI4-Lite ports            11     77.0     89.7     99.5       35.8          135.3
    func   SRAM inputs                16    102.5    139.0    152.1       75.3          184.8
    func   multiply-accumulate       642     55.2     73.4     95.2       24.3           97.8
    func   the rest                  209     45.1     85.8    136.7       48.1          120.1
    FF hold: 14,879 ends, minimum +3.3, median +7.6; stream +24.1, SRAM inputs +43.8, scan hops +5.9,
             drain and egress +11.9, multiply-accumulate +19.4, the rest +26.5 (medians)

    aim none
    func   all                        21     -1.4      2.8     14.8       75.8           76.4
    func   stream ports               12     -1.4      1.8      4.0       75.8           76.4
    func   multiply-accumulate         9      2.8      4.0     14.8       93.7           97.8
    FF hold: 9,051 ends, minimum -3.4, median -0.4; every class's median within -1.4 to -0.4

Under the aim the router read a median 74 ps less setup than sign-off and up to 152 ps, and 7.6 ps less hold at the median. The aim multiplies late data by a share for gates where clocks meet data and for clock gates, adds an allowance for neighbours that switch together, delays gates that wait for stacked inputs, and grows port delays with the period that a missed clock would need. The SRAM inputs and the AXI4-Lite ports, with the longest wires and the most clock gates behind them, lost the most. With the aim off the two timers agree within 2.8 ps of setup and 0.4 ps of hold at the median. What is left is the router's own extraction, which gives the nets more capacitance than sign-off's (run R12): setup reads up to 14.8 ps pessimistic, and hold up to 3.4 ps optimistic, on scan hops whose short wires the extra capacitance slows. The derates are the same in both timers. The port budgets' reference pins count only where they are picked on different arrivals: picked before the extraction was read, they moved the output ports' hold by 24 ps in R23's first pass, and picked again on the extracted tree, as the final stages pick them, by none. The aim ``tables``, which keeps the aim's port treatment, read the accumulate ends up to 48 ps pessimistic.

Hold need by class
~~~~~~~~~~~~~~~~~~

A hold end at FF needs its data to arrive after the capture clock, late by the 5% OCV on the capture branch, plus the register's hold time and 8 ps of uncertainty, less the common path's pessimism. The ``hold`` column of ``make grade-hold-classes`` gives that requirement over the capture clock's arrival, and ``skew`` the capture clock less the launch clock, both medians at FF on release 1.4's grade. A stream input's launch is the reference register's mean arrival with a 0 ps minimum delay, so its skew is the capture register's distance from the mean, early-derated at the reference. The buffers are what sign-off's timing on the same layout needs: every hold buffer whose delay, with its chain's, leaves sign-off's slack at 0 or more is counted as not needed (``scripts/hold_correlation.py --margin 0`` on run R23).

===================== ======= ======= ======== ======== ============ =================================================
Class                 Buffers Ends    Hold, ps Skew, ps Sign-off     Derivation
                      R19                               needs
===================== ======= ======= ======== ======== ============ =================================================
stream inputs         731.0   324     15.7     19.1     304          0 ps minimum delay at the mean arrival (144 ps at FF), gated capture registers 19 ps later, 7 ps of early derate at the reference: about 42 ps against the port buffer and wire, one or two buffers an input
SRAM inputs           258.5   180     58.6     -25.1    0            the 55 ps derated SRAM hold and 8 ps, less the 50 ps lead: met by clock-to-output and wire alone
scan hops             137.5   75      6.2      27.1     36           only hops between leaf nets far apart in the tree need delay
drain and egress      24.5    18      9.5      25.5     4.5          registers behind the drain's and egress's own gates
the rest              294.5   946     2.6      17.8     24.5         mostly ``scan_en`` into the shift paths
total                 1,446                             369
===================== ======= ======= ======== ======== ============ =================================================

The grade therefore needs about 370 hold buffers, a quarter of release 1.4's. The count leaves out the change in each driver's load once a buffer goes, so the recovered layout is measured the same way, on its own timing.

SLVT by class
~~~~~~~~~~~~~

Release 1.4's grade holds 6,975 SLVT cells, 15.4% of its cells, against 2,424 (6.3%) after synthesis. Sign-off's setup at SS on the same layout (``make slack-classes`` with ``SLACK_VT=SL``, run R23) puts 3,329 of them on some end's worst path, counted in the class of the worst. The rest lie only on paths that are no end's worst, which keep at least their end's slack.

===================================== ========= ========= ==========
Class                                 SLVT      50 to 100 100 ps
                                      cells     ps        and more
===================================== ========= ========= ==========
multiply-accumulate                   1,944     30        1,914
SRAM inputs                           337       0         337
arbiter                               293       0         293
clock gate enables                    173       0         173
stream ports                          137       9         128
drain and egress                      113       0         113
other units (queues, ingress, gather) 200       0         200
AXI4-Lite ports and register file     80        0         80
the rest                              52        0         52
===================================== ========= ========= ==========

No SLVT cell lies on a path under 50 ps at SS, so once the aim's surplus (a median 74 ps on these paths) is gone, each class can give most of its SLVT cells back to LVT or RVT.

Recovery settings
~~~~~~~~~~~~~~~~~

The grade keeps its synthesis and floorplan. Its own settings in ``flow/1250`` change the layout's repairs:

- Aim: none, from the floorplan on (``timing_aim``). The router then times as sign-off does, within the extraction's few ps.
- Setup margin: 18 ps for every repair, the 16 ps that the grade keeps at SS plus the 1.4 ps by which the router read setup above sign-off at worst, rounded up.
- Hold margin: 4 ps, the 3.4 ps by which the router read hold above sign-off at worst, rounded up. Hold repair pads only the ends that miss it, as before.
- Power recovery at the tree stage: after the tree's repair and the SRAM trim, every path with slack above the setup margin gives it back, by smaller cells and higher thresholds. On placement estimates it keeps 30 ps in hand for the wires to come, judged on the first trial at global route. The routed repair then gives back what is over 1% of the period above the margin, on the extraction.
- Power at the workload's activity: the router can price power by a test given as port waveforms, but the workload runs in sign-off's bench, which writes no port waveform for the layout's flow. The repairs price area instead, which follows the switched capacitance at the workload's near-uniform activity. This is listed.

The SRAM taps aim at the ungated mean as it stands after the repair, in both directions: an SRAM that leads by more than the plan's half step gets a delay buffer, and one that leads by less loses one of its delay buffers. The band is checked on the tree database and on the extracted layout, and the spread at SS is bounded too (``sram_clock_spread_ss``). An SRAM's clock moves its input paths' setup at SS by its distance from the others. The SRAM inputs kept +99.3 ps at the grade's start (R17), 83 ps over the 16 ps that the grade keeps. A quarter of that, 20 ps, is left to the earliest SRAM's half of the spread, so the SRAM clocks may spread over at most 40 ps at SS, which release 1.4's 38.4 ps just met.

Margin kept
~~~~~~~~~~~

The grade keeps at least +16 ps of setup at SS in both modes, 2% of the period and the record's tolerance, so that a rebuild within the record still meets timing, and at least 0 ps of hold at FF.

Approach
~~~~~~~~

A new layout, not a recovery stage on release 1.4's routed database. The aim shaped the timing-driven placement, the tree's repair and the hold buffers on the port paths, and a stage on the routed layout could only take cells out or make them smaller where they stand. A new layout costs about ten minutes. It keeps release 1.2's frozen outline, rows, pins, pin order and grid, which sign-off's frozen check and ``make grade-pins-check`` hold. Release 1.4's grade builds from commit b879e90, and its final DEF's sha256 (R20) is ``fb0872ab4f1202f2797c3a9a38db101b1270d2928745ac28d6399bb8630bc4ab``.

Changes from the plan
~~~~~~~~~~~~~~~~~~~~~

The recovery's trial layouts (run R24) changed three settings of the plan and added one:

- Power recovery at the tree stage changed no cell: the router's power recovery found nothing to give once the tree's repair had met its margin without the aim. It was dropped. Without the aim, that repair itself raised synthesis's 6.3% of SLVT cells to 14.7% through threshold swaps that cost no area. The repairs therefore keep each cell's threshold (``repair_keep_vt``), price area below the near-miss premium, so that they stop at their margin (``repair_area_per_period``), and give the slack beyond their target to area and power (``repair_spend_slack``).
- Threshold recovery in the routed repair, tried with the thresholds freed for it alone, changed no cell, so the routed repair recovers by size only. Its recovery round is taken back where it leaves an end under the margin, which happened in most trials.
- Hold repair deferred to global routing took 1,045 buffers against 873 from the tree stage on, so hold is repaired from the tree stage as before.
- Each SRAM's clock pin buffer moves along its row to the VSS strap over the row (V26 in the design review), which brought the VSS drop from 1.95% to 1.60% in the trials.

Fourth attempt
~~~~~~~~~~~~~~

Release 1.5's grade missed three targets: 20.49 mW in the four core groups against 20.47 mW, no hold-buffer class within 10% of sign-off's need, and 1.67% of ``VSS`` drop against 1.59%. The fourth attempt (run R27) planned one setting for each, in the grade's settings, with the same mechanisms open to other configurations:

- Drop: placement blockages over the dead ends of the channels' top two ``VSS`` rails, west of each rail's only via stack, with 1.458 um (one and a half pin buffer widths) kept clear each side of the stack. ``scripts/ir_hotspot.py --blockages 2`` derives them from a sign-off run, and ``place_blockages`` places them before global placement.
- Port buffers: an RVT input port buffer (``input_port_buffer``), since the stream data inputs keep over 80 ps of setup at SS.
- Hold margin: a margin of its own for the repairs on estimated wires (``estimated_hold_margin``), from the tree stage's correlation with sign-off on the final layout (``make grade-tree-correlation``). R25's stream inputs read a median 3.2 ps below sign-off there, so 1 ps.
- Power: a recovery whose take-back is partial, run ahead of the routed repair so that the repair sizes up only the ends left under the margin.

What changed in the trials:

- The blockages moved the worst ``VSS`` point out of the channel in every trial. It is now ``u_act_bank7.u_ram``'s own pin at 1.60%, which with the channels' top rows empty is the floor that the frozen grid sets, and the worst standard cell reads 1.53%. The target stays missed by 0.08 mV.
- The RVT port buffer took 235 SLVT cells out and left the stream inputs' hold buffers where they were (747 against 757), so the grade keeps ``BUFx2_ASAP7_75t_SL``.
- Single stream ends read up to 39 ps apart between the tree stage and sign-off, in both directions, so the lower margin did not cut the padding. The hold buffers rose from 713 to 895 with the new placement, within the derived bound of 923, and sign-off needs 598 of them at 0 ps and 704 at the routed repair's 4 ps.
- The recovery ahead of the routed repair changed no cell, so the routed repair's own round stays, kept or taken back whole. In the grade's layout it was kept.

The grade's layout is trial B's: 20.38 mW in the four groups, 90.35 mW in all, setup +26.2 ps at SS, hold +1.0 ps at FF, 6.4% SLVT and 1.29% and 1.60% of drop.

Spare-cell base
---------------

The base ``gemm_slice_spares`` is revision 2's RTL laid out anew at 889 ps and 1,778 ps, with islands of spare cells, so that later fixes can be made in metal alone. It keeps release 1.2's outline, rows, pins, pin order, M8 and M9 grid and bump sites, so it drops into the cluster in release 1.2's place. Revision 3 (the interface specification's section on it) is the first such fix, made on the base's routed database as ``gemm_slice_rev3``.

What a fix needs
~~~~~~~~~~~~~~~~

A fix mends control logic: the AXI4-Lite decode, the queues and arbiter, the stream ingress and egress, the freeze and drain control, or the array's operand control. Such a fix takes a few gates and a register or two beside the logic that it mends, a buffer where a new load or a hold miss needs one, and a constant where an input is re-tied. The datapath of the array is not mended in metal, since a change there touches 64 cells at once.

Cell mix
~~~~~~~~

Each island holds 23 cells, all RVT, the threshold that synthesis gives the flip-flops:

===================================== ===== =================================
Kind                                  Count Use
===================================== ===== =================================
``DFFHQNx1``                          2     a register or a pipeline stage
``INVx2``                             2     polarity
``NAND2x1``, ``NOR2x1``               2, 2  any two-input function
``AND2x2``, ``OR2x2``                 1, 1  gating and merging
``NAND3x1``, ``NOR3x1``               1, 1  three-input decode
``AND4x1``, ``OR4x1``                 1, 1  four-input decode
``AOI21x1``, ``OAI21x1``              1, 1  set, clear and enable terms
``AOI22x1``, ``OAI22x1``              1, 1  two-way select
``XOR2x1``                            1     compare and count
``BUFx2``, ``BUFx4``                  1, 1  a new load, a hold delay
``TIEHIx1``, ``TIELOx1``              1, 1  inputs re-tied within the island
===================================== ===== =================================

An island is 186 sites (10.0 um of row) and 2.71 um2, laid out in two abutting rows of at most 96 sites.

Islands and reach
~~~~~~~~~~~~~~~~~

A fix spends wire on the way to an island and back. At SS a spare of unit drive adds 6.4 ps per fF (``NAND2x1``, RVT, the Liberty table between 23 and 46 fF), and a signal wire carries 0.173 fF and 32.3 ohm per um (the kit's estimate), so a leg of *d* um costs about 1.11 *d* + 0.0028 *d*\ :sup:`2` ps. A fix may spend a tenth of the 889 ps period on its two legs, 89 ps, which two legs of 35 um take (85 ps). Every register of the design must therefore lie within 35 um, measured as the Manhattan distance between cell origins, of a spare of every kind.

Islands stand on a lattice over the logic: two rows at 17 um and 50 um above the core's lower edge and seven columns on a 32.25 um pitch from 16.1 um, 14 islands whose farthest point is 32.6 um away. The SRAM row's five channels hold a register band each, beyond the reach of the lower rows, so each channel takes one island at 92 um, 5 more. The 19 islands hold 437 cells, of which 38 are flip-flops, and 51.5 um2, 0.71% of the base's 7,262.7 um2 of cells as the spare check reads them on the final layout (run R30), inside the bound of 3%. An island that falls on a tap or a row end moves along its rows to the nearest free span.

How spares are held
~~~~~~~~~~~~~~~~~~~

The islands are placed by script before the first global placement, fixed, so that the placer puts the logic round them and no later legalisation moves them. Every spare input is tied to its island's ``TIELO`` output, and every output is left open. The combinational spares and the ties are marked don't-touch, which keeps them through every repair. They are not the design's function: the equivalence checks see them as logic without an observed output, and the power and cell counts give them as a group of their own.

Spare flip-flops
~~~~~~~~~~~~~~~~

The spare flip-flops are clocked from the ungated ``clk`` tree, on which the tree builder balances them like any sink, so a fix that uses one needs no change to the tree and sign-off times it at once. Their clock pins cost power at every edge, which the power figures give. They are not marked don't-touch, since the tree builder must be free to drive their clock pins. Their data inputs are tied low.

The spare flip-flops are plain ``DFFHQNx1`` and are not in the scan chains. A chain through a spare would change with every fix that uses it, and the chains keep their 16 lengths of release 1.2. A fix that uses a spare flip-flop adds a register that scan does not reach, which its own record must state.

Check
~~~~~

``make spares-check`` counts the spares by kind on the final layout against the plan above and measures every register's distance to the nearest free spare of each kind against the 35 um reach. The don't-touch marks are kept in the routed database and not in the DEF, so the check reads them from the database that the final DEF was written from. It fails on a free combinational spare, tie cell or tie net without the mark, and on a spare flip-flop with it.

After a revision that uses spares (``make rev3-spares-check``), a register beyond reach fails the check unless the miss is listed in ``signoff/pending`` under the revision's key (``rev3_spare_reach``) in a row that opens with the farthest distance and the count beyond reach that the check prints, and a listed key fails it once every register is within reach again. A tie net may lose its mark in an island whose spares are in use. Both targets write the check's figures, one name and value a line, to ``spares_check.txt`` in the configuration's final folder, with the registers beyond reach counted by unit, the first level of the instance name. The floorplan check still holds the die, core and rows to release 1.2's.

Base settings
~~~~~~~~~~~~~

The base is laid out with the recovered grade's settings (the section on its power recovery): no aim, repairs that keep synthesis's thresholds and give slack beyond the margin to power, the SRAM clock pin buffers on the VSS straps, and the two-way SRAM trim. Its margins come from a correlation of its own first layout with sign-off, at 889 ps. It keeps at least +16 ps of setup at SS in both modes and 0 ps of hold at FF, and its targets are those of release 1.6 in the README.

Changes from the plan
~~~~~~~~~~~~~~~~~~~~~

The base's trial layouts (run R28) changed two points of the plan:

- The spare flip-flops' clock pins carry the ``CLOCK`` signal type, which the island script first skipped, so trial B1 left them open and sign-off's structure and constrained checks failed on their 38 clock pins. The script connects them to ``clk`` before the first global placement, and the spare check fails on an open spare clock.
- The margins come from the base's own correlation on trial B2 (``make spares-timer-correlation``): sign-off read setup at most 8.4 ps below the router (an SRAM address input) and hold at most 4.0 ps below it. The setup margin is therefore 25 ps, the 16 ps that the base keeps at SS plus 8.4 ps, rounded up, and the hold margin stays 4 ps.

The base also takes the recovered grade's fourth-attempt settings (its section above): the blockages over the channels' rail dead ends, since the base has the same floorplan and grid, and a hold margin of 1 ps for the repairs on estimated wires.

Drop
~~~~

The base misses release 1.2's drop on both rails, with 1.27% against 1.16% on ``VDD`` and 1.45% against 1.43% on ``VSS`` (run R30), and both points were traced on the base's own sign-off run (run R31). The M5 straps stand on a 5.4 um pitch from the core's edge, and the rows of each SRAM channel are 5.83 um wide. In channels 2 to 5, and for ``VSS`` in channel 1, every followpin therefore meets one M5 strap of its net, 0.5 to 1.4 um from the channel's east end, and the strap one pitch to the west falls 0.1 to 1.0 um outside the rows. West of its one via stack each rail is a dead end of 4.4 to 5.4 um. Only channel 1's ``VDD`` rails have a stack at each end.

The worst ``VDD`` point is the west end of the followpin at y 92.61 um in channel 3, between ``u_wgt_buf0`` and ``u_wgt_buf1``. The clock tree put the root buffers of two gated clocks, the leaf buffer ``clkbuf_leaf_1__11402_`` and two clock gates on that rail, which draws 37.4 uA against 6.5 uA in release 1.2 and drops 2.54 mV on its way to the stack. Island 16 fills the two rows just below the rail's lower row and draws its 3.8 uA from other rails, and the leaf drives four arbiter registers and no spare. The blockages over the top two rows of each channel moved this point from channel 2's top rail (trial B2) to a middle row, so the drop follows the tree's buffers to whichever dead end they land on.

The worst ``VSS`` point is ``u_act_bank7.u_ram``'s own pin. The SRAM stands east of the last ``VSS`` bump column, so its current runs 12.3 um west on M8 to the M9 strap at x 195.6 um, and the pin reads 2.14 mV for every mA that the SRAM draws in release 1.2, the grade and the base alike. The base's bank draws 4.74 mA against release 1.2's 4.69 mA, because its 64 read-data nets carry 1.01 pF against 0.74 pF. Three placements have left the pin's drop per mA where it was.

The base's layers are released, with revision 3's masks on them, so a further attempt at either drop is a new base. A next base keeps release 1.2's M8 and M9 grid and bump sites, so that it still drops into the cluster in release 1.2's place. It adds an M5 strap of each net at the west end of every channel's rows, found by query from the SRAMs' halos, so that every followpin in a channel has a via stack near each end, and the blockages over the dead ends are no longer needed. Each SRAM's read-data load is held to release 1.2's (0.74 pF over ``u_act_bank7``'s 64 nets), since on release 1.2's bumps the ``VSS`` pin has moved with the SRAM's own current in every layout so far.

Revision 3's ECO
~~~~~~~~~~~~~~~~

Revision 3 is made on the base's routed database by one scripted stage (``eco/rev3_eco.tcl``), which starts only when the base's final DEF matches ``signoff/spares_final_def.sha256``. The counts share their run net (neither domain in reset) with ``RESULTS``, so the stage does not gate that net: it builds the clear's decode from spares, gives the stall counts a run net and a reset net of their own from a spare AND and a spare NAND of the old run net and the decode, and moves the 37 pins of the old net's buffer tree that feed only the stall counts (31 of one polarity, 6 of the other). For the ID bit, a spare OR joins the read decode's ID term, which already holds the read's acceptance, to one of the OR inputs of the gate that feeds ``csr_rdata[0]``, so the gate's output net keeps its wires. Seven spares are used in islands 15 and 16, which stand in the SRAM channels that hold the STALLS counts and the write address registers. No cell is added, removed, resized or moved.

The touched nets are routed again on M2 to M5 only, and the start nets that reached M6 keep their wires, so that the masks from M6 up hold. The stage reads the new ends' slack on its own extraction and stops if any misses. It cannot repair: a miss is mended by the choice of spares or by a spare buffer, and sign-off's slack at the same ends is compared with the stage's (``make rev3-ends``).

Next base
~~~~~~~~~

The lattice spreads the spares evenly, but a fix lands beside the control unit that it mends. Revision 3 took its seven spares from islands 15 and 16, the two islands in the SRAM channels that hold ``u_csr_axil``'s registers: island 15's only ``AND2x2``, ``OR2x2`` and ``OR4x1`` and one of its two ``NAND2x1``, and island 16's only ``NAND3x1``, ``NOR3x1`` and ``AND4x1``. The next cells of those kinds stand in other islands, so after revision 3 209 registers lie beyond reach, 125 of them in ``u_csr_axil``, and ``u_csr_axil.write_strobe`` lies 61.2 um from the nearest free ``OR4x1``. The miss is listed in ``signoff/pending``. The base's islands are released with revision 3's masks on them, so a remedy needs a new base, laid out anew, which changes the plan at three points.

The control units sit as follows on the base (``scripts/check_spares.py --units`` on the final DEF of run R30). A unit's placed centre is the mean of its registers' origins.

===================== ========= ================ ======== ===========
Unit                  Registers Centre (um)      Island   Distance
===================== ========= ================ ======== ===========
``u_token_queues``    3,072     (129.7, 41.7)    11       23.6 um
``u_drain``           1,361     (114.2, 23.0)    3        7.4 um
``u_group_arbiter``   589       (93.8, 54.3)     9        17.6 um
``u_res_egress``      539       (116.0, 5.0)     3        15.0 um
``u_act_gather``      486       (126.2, 66.9)    10       30.4 um
``u_act_ingress``     334       (30.3, 21.0)     0        18.2 um
``u_slot_table``      320       (40.1, 47.0)     8        11.1 um
``u_wgt_ingress``     240       (179.4, 57.9)    12       9.0 um
``u_wgt_broadcast``   216       (113.9, 44.0)    10       6.7 um
``u_csr_axil``        153       (72.0, 86.8)     15       7.7 um
``u_rt_ingress``      61        (22.7, 12.9)     0        10.6 um
``u_freeze_ctrl``     13        (114.3, 44.1)    10       7.0 um
===================== ========= ================ ======== ===========

The next base changes these points:

- Islands are weighted at the control units' placed centres. The lattice stays, because it is what holds every register within reach (33.8 um at worst on the base). Moving lattice islands onto the centres instead opens gaps: with each island nearest a unit moved to the register-weighted centre of its units, the farthest register would lie 48.1 um from a spare (an estimate on the base's final DEF with each island's cells moved as a block, by a scratch script that is not kept). Each control unit whose centre lies farther from every island than half the lattice's farthest point (16.3 um) gets an island of its own at its centre: ``u_act_gather``, ``u_token_queues``, ``u_act_ingress`` and ``u_group_arbiter``. The four islands add 92 cells and 10.8 um2.
- The decode kinds are doubled beside the CSR registers. Islands 15 and 16 hold two of each of the six kinds that revision 3 took the only cell of (``AND2x2``, ``OR2x2``, ``NAND3x1``, ``NOR3x1``, ``AND4x1`` and ``OR4x1``), 12 cells, 48 sites and 0.70 um2 more in each. Such an island is 234 sites in two rows of 117 sites, so the island script and the check take a mix and a row width per island. On revision 3's final DEF, with the cells that it spent in these two islands counted free again, every register lies within reach, the farthest at 33.8 um (an estimate by the same scratch script).
- Reach is measured over the control registers after one planned fix. The check takes the spares of one planned fix out of the free pool before it measures (revision 3's seven spares for this design) and measures over the control registers, every register outside ``u_mac_array``, whose datapath is not mended in metal. The base must then keep every control register within 35 um. On the released base this measure gives the 61.2 um and the 209 registers above, none of them in ``u_mac_array``.

The spares then take about 63.8 um2, 0.88% of the released base's cell area, inside the bound of 3%.

Wide-bank derivative
--------------------

The derivative ``gemm_slice_wide`` keeps its activations in four ``fakeram_256x128`` banks in place of eight ``fakeram_256x64``, for a cluster that takes fewer and larger SRAM instances. It drops into release 1.2's place, with the same ports, pin positions and pin order, outline, rows, M8 and M9 grid and bump sites, the same clocks, ``ROWS`` at 5 and every target of the requirements. The weight buffers stay two ``fakeram_256x64``. What it shows at its ports differs from release 1.2 in the few places that the interface specification's section on the derivative lists, and its results are bit for bit release 1.2's for the same inputs.

Three units change, and each has a file of its own, so that the released configurations keep theirs: ``act_ingress_wide``, ``act_gather_wide`` and ``group_arbiter_wide``. The top stands in ``rtl/gemm_slice_wide.sv`` and keeps the module name ``gemm_slice``, so that the ports, the constraints and the names in sign-off are release 1.2's. ``sram_256x128`` wraps the new macro. Its shipped simulation model ORs a write into the old word, as the 256x64's does, so the project keeps its own model of it, which drives its output unknown in every cycle without a read.

Memory map
~~~~~~~~~~

Slot ``t`` lives in bank ``t mod 4``, 16 slots to a bank, and its row fills 16 words of 128 bits. Word ``v`` of a row holds beat ``2v`` in its low half and beat ``2v + 1`` in its high half:

================================ =========== ================================ ==============================
Element ``8w + j`` of slot ``t`` Bank        Word                             Bits
================================ =========== ================================ ==============================
``w`` even (low half)            ``t mod 4`` ``(t div 4) x 16 + w / 2``       ``8j + 7`` to ``8j``
``w`` odd (high half)            ``t mod 4`` ``(t div 4) x 16 + (w - 1) / 2`` ``64 + 8j + 7`` to ``64 + 8j``
================================ =========== ================================ ==============================

The queues and the slot table are release 1.2's, so the lanes still follow ``t mod 8``, and lanes ``l`` and ``l + 4`` share bank ``l mod 4``. A group takes at most one head from each lane, so at most two of its rows read one bank, and those two read in different cycles (phases A and B, below):

==== ========= ============ ============
Bank Lanes     Phase A      Phase B
==== ========= ============ ============
0    0 and 4   lane 0's row lane 4's row
1    1 and 5   lane 1's row lane 5's row
2    2 and 6   lane 2's row lane 6's row
3    3 and 7   lane 3's row lane 7's row
==== ========= ============ ============

Write assembly
~~~~~~~~~~~~~~

``act_ingress_wide`` keeps release 1.2's port register, skid buffer, framing, checks and flags. It holds each even beat of a row in a 64-bit register and, with the odd beat that follows, stores the 128-bit word into a write buffer of two entries. A word is therefore stored at most once every two beats, and two stores are at least two cycles apart, except at a first beat that cuts a row after an even beat: the held beat is stored as a word in the cycle of the cut, and the new row's beat 1 can complete another in the next cycle. The buffer can then fill while a bank is read in two cycles in a row, and the port is held for at most 4 cycles (interface specification, Activation port of the derivative).

A first beat that cuts a row while an even beat is held stores that beat as the low half of its word in the cycle of the cut. The high half is then undefined, like every missing element of a cut row, and every element that arrived is kept. A core reset discards the held beat with the rest of the state. A row is complete when its sixteenth word, or the word that closes a cut row, is taken into the write buffer. That is the cycle in which release 1.2 takes the row's last beat, so the row-complete flag and every latency counted from it are release 1.2's.

A write fires in a cycle in which no read of its bank is registered, frozen or not, as in release 1.2. Outside a freeze a bank is read in at most two cycles in a row (phases A and B), so a write waits at most ``w = 2`` cycles. The buffer's depth follows from that. A word stored in cycle ``c`` occupies an entry from cycle ``c + 1`` up to the cycle in which it fires, ``1 + w`` cycles, and the buffer's full flag is registered, so an entry that a write frees does not count in the cycle of that write. A store in cycle ``c`` then meets the words stored at ``c - 2``, ``c - 4`` and so on that still wait, at most ``floor((1 + w) / 2)`` of them, which is one. Two entries therefore take a store in every cycle that has one, and one entry would hold the port for a cycle at every wait. Release 1.2 stores every beat and its writes wait one cycle, so its two entries hold the port for one cycle at a time.

In a freeze the read flags hold, and a write to a bank whose read is held waits until the freeze ends. No depth covers a freeze, whose length follows ``res_ready``. Once the two entries, the held beat, the port register and the skid register are full, ``act_ready`` is low until the writes resume, as in release 1.2.

Read phases and fetch registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row reads 128 bits from its bank once every 16 k steps. Every bank has one read address register and read flag, loaded from the arbiter's early step register (below). The rows of lanes 0 to 3 register their reads at the early step with ``k mod 16 = 0`` (phase A), and the rows of lanes 4 to 7 at the next (phase B). No bank is therefore read twice in one cycle. Each row has a 128-bit fetch register between the gather crossbar, a 4-to-1 selection of 128 bits, and its 64-bit row register. The fetch register of a row that is not in the group loads zeros at phase A, so its operands are zero, as in release 1.2.

The edges below are counted from the edge ``T`` at which the step register takes a step with ``k mod 16 = 0``:

====== =============================================================================================
Edge   Activation path
====== =============================================================================================
T - 2  the early step register takes step ``k``, and phase A's reads are decoded from it
T - 1  phase A's address registers and read flags load, and phase B's reads are decoded
T      phase A's banks read, phase B's address registers and read flags load
T + 1  phase A's fetch registers load, phase B's banks read
T + 2  phase B's fetch registers load
T + 3  every row register takes the low half of its fetch register, for steps ``k`` to ``k + 7``
T + 11 every row register takes the high half, for steps ``k + 8`` to ``k + 15``
T + 16 the next window's phase A banks read
====== =============================================================================================

The capture at ``T + 3`` is release 1.2's row register capture, edge 2 of its MAC pipeline for step ``k``, whose address register loads at ``T + 1``, so the byte select, the broadcast and the operand registers time as in release 1.2, and the weight path and both latency bounds are unchanged. A fetch register holds its word from ``T + 1`` or ``T + 2`` until the high half is taken at ``T + 11``, and is free from then to its next load at ``T + 17`` or ``T + 18``. A bank is read in at most 2 of any 16 cycles, so a write waits only in those cycles and in a freeze.

Between groups that follow each other, the next group's first step ``S`` is ``T + 16`` for the last window ``T`` of the group before. The new group's banks read at ``S`` and ``S + 1`` and its fetch registers load at ``S + 1`` and ``S + 2``, after the old group's last high half was taken at ``S - 5``. Its low half reaches the row registers at ``S + 3``, the edge at which the old group's last step (held from ``S - 1``) takes its byte from them, as in release 1.2. Each row's one-hot gather select loads at ``S - 1``, the edge after the new group's commit, and holds through the group. The old group's last fetch load is at ``S - 14``, so the change meets no load in use.

Early group commit
~~~~~~~~~~~~~~~~~~

Release 1.2's arbiter decides a group in the cycle before its first step, which is too late for two reads of one bank that must both be in their fetch registers for the capture at ``S + 3`` (finding D1 of the design review). ``group_arbiter_wide`` keeps release 1.2's choice, release and wait rules, but its step register becomes an early step register that runs two cycles ahead. At the boundary of the early steps it commits the next group's rows, gather selects and first read addresses, so a group committed at edge ``S - 2`` takes its first step at ``S``. A delay line of two stages, held by the freeze request as the step register is, gives the step and group fields (``step_valid``, ``step_k``, first, last, buffer, rows, expert and pass) to the weight path, the gather pipeline behind the fetch registers and the drain. Everything after release 1.2's step register therefore times as before. Lanes are popped two edges after the commit, which is at the first step ``S``, where release 1.2 pops at ``S + 2``.

The commit moves the latencies that end in a first step:

- From idle, a group's first step comes two cycles later than in release 1.2, at the latest of ``L + 9`` from its row's last beat, ``D + 10`` from its routing word's decision and ``W + 5`` from its tile's last beat, so a result leaves no sooner than 274 cycles after its row's last beat.
- A tile that becomes resident in the two cycles between a commit and the first step that it serves waits for the next boundary, so the overdue bound grows from 523 to 525 core cycles.
- A group that waits through a freeze is committed at the edge after the last frozen cycle at the earliest and takes its first step two edges later, where release 1.2 takes it at that edge.
- Groups still follow each other without a gap, so the array's utilization and the throughput model's figures stand.

The interface specification's section on the derivative gives every figure at the ports.

Freeze of the fetch registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the read side freezes one edge ahead of the array, straight from the request register, and the fetch registers freeze with the capture stage (finding D2):

============================================== ======================================================
Registers                                      Held by
============================================== ======================================================
early step register and its delay line         request register (``freeze_rd``), from the next edge
bank read address registers and read flags     request register, from the next edge
ingress copy of the read flags, gather selects request register, from the next edge
gather step flags ahead of the capture stage   request register, from the next edge
SRAM read enables                              masked by the request register in the same cycle
fetch register enables                         capture replica (``freeze_act_capture``)
row registers and the activation step flags    capture replica
row broadcast registers                        broadcast replica (``freeze_act_broadcast``)
array columns                                  column replicas (``freeze_column``), as in release 1.2
============================================== ======================================================

The fetch register enables are a registered copy of the reads that fired. A bank reads at edge ``X`` only when its enable was high in cycle ``X - 1``, so the request register was low in that cycle, and the capture replica, which is the request delayed by one edge, is then low in cycle ``X``. The fetch register therefore takes the word at ``X + 1`` whatever the request does after ``X - 1``. D2's failing case is such a read. The request sets at ``R`` while phase B's address was registered at ``R - 1``, so the bank reads at ``R`` and the fetch register loads at ``R + 1``, one edge before the replica holds it. A read whose address is registered but whose enable is masked stays in its address register and fires at the first edge after the request falls, and its word is captured at the next edge, when the replica has fallen too. No read is therefore lost at either phase, at a group's first reads or at its last. Fetch registers held from the request register itself would miss the read at ``R`` and later take the macro's unknown output. The design asserts that no read is in flight across a frozen capture edge (``read_never_lost``, as in release 1.2) and that every fetch register whose read fired is enabled at the next edge (``fetch_never_lost``).

Gather timing
~~~~~~~~~~~~~

The gather crossbar becomes a 4-to-1 selection of 128 bits for each row, and a flank bank's read data crosses up to about 140 um to the fetch registers. The path from the SRAM's clock to a fetch register must fit in one cycle at SS:

===================================================== =========
Item                                                  ps at SS
===================================================== =========
clock period                                          889
setup uncertainty                                     -27
OCV on the clock and data paths                       about -45
setup of the fetch register                           about -25
SRAM access, 218 ps derated by 10%                    -240
left for the channel buffer, wire and selection       about 550
===================================================== =========

Each read-data bit is buffered in its bank's channel (Floorplan, below). A buffer of four times the unit drive takes about a quarter of the unit drive's 6.4 ps per fF, so it drives the 24 fF of 140 um of wire (0.173 fF per um) in about 40 ps, and the wire's own resistance (32.3 ohm per um) adds about 55 ps (half of r x c x 140 um squared). The 4-to-1 selection is two levels of AND-OR logic, about 60 ps, one level fewer than release 1.2's 8-to-1. With the buffer's own delay and the fan-out to five rows' selections these take about 180 ps, which leaves about 370 ps. Release 1.2's read paths, from banks along the whole north row to its 8-to-1 crossbar, kept +194.1 ps at the grade's 800 ps in sign-off's timing of its layout (run R17), about +283 ps at 889 ps. The SRAM's 50 ps clock lead is not counted. Every figure through an SRAM rests on its typical-only view and is an estimate. A path that misses is cut in the RTL, not by an exception.

Floorplan
~~~~~~~~~

A 256x128 bank is 84 um tall, and its pins stand on its west edge on M4, whose wires run east and west, so it cannot be turned. Four of them in a north row would leave about a quarter of the core's height for the array, the crossbar, the drain and the ingress. The banks therefore stand as two mirrored pairs on the flanks, hanging from the top of the core, each pair facing a channel of 10 um that holds the banks' input and capture registers, their hold buffers and the read-data buffers. The weight buffers stay a mirrored pair at the north centre. At release 1.2's x positions for banks 0, 1, 6 and 7 the macros stand as follows (origins and extents in um):

=============== =========== ================== =================
Instance        Orientation x                  y
=============== =========== ================== =================
``u_act_bank0`` mirrored    4.260 to 20.980    27.744 to 111.744
``u_act_bank1`` as drawn    30.980 to 47.700   27.744 to 111.744
``u_wgt_buf0``  mirrored    91.140 to 107.860  69.744 to 111.744
``u_wgt_buf1``  as drawn    117.860 to 134.580 69.744 to 111.744
``u_act_bank2`` mirrored    178.020 to 194.740 27.744 to 111.744
``u_act_bank3`` as drawn    204.740 to 221.460 27.744 to 111.744
=============== =========== ================== =================

The spare width of 3.18 um at each end of the core lies under a placement blockage, and the floorplan script places a tap in every channel row, as in release 1.2. The array lies between the pairs, columns 0 to 7 from west to east above their result pins. Release 1.2's final DEF places the 256 result data pins between x 50.2 and 179.6 um, so column 7's last lanes pass below ``u_act_bank2``. The fetch and row registers lie in a band between the weight buffers and the array, and each row's broadcast runs along its row. The routing and activation ingress and the slot table lie in the south-west, below the west pair and near their pins, and the weight ingress in the south-east below the east pair. The queues and the arbiter, 2,294 um2 of cells, do not fit there as well: the south-west corner has 1,199 um2 of rows against 2,922 um2 of the units planned for it. Fenced beside the weight buffers they cost 7.3% more wire, so placement leaves them in the middle of the core (run R34).

Bank 3 stands east of the last ``VSS`` bump column, where release 1.2's bank 7 stood, and its current takes bank 7's path, west on M8 to the M9 strap at x 195.6 um (run R31). Its centre must therefore lie at or west of bank 7's, x 213.1 um, which the positions above meet exactly, so that no M8 path on the way is longer than release 1.2's. Its current per unit area must also stay at release 1.2's (Power grid and drop, below), which holds its read-data load to release 1.2's. Release 1.2's hand-off SPEF gives ``u_act_bank7``'s 64 read-data nets 0.74 pF, about 11.6 fF a net, so a 256x128's 128 nets may carry 1.48 pF. Wire alone gives a net that crosses 140 um about 24 fF, so every read-data bit is buffered in the bank's channel, beside its pin, and the bank drives only that buffer. The read-load check (``make wide-read-load``) holds each bank's mean load per read-data net on the hand-off parasitics to release 1.2's bank 7, 10.97 fF, which is stricter than the 11.6 fF above, and the buffered banks drive well under it (run R36).

About 830 flip-flops are added: 640 in the five fetch registers, 126 in the write buffer (two entries of a 128-bit word, an 8-bit address and a 2-bit bank, against release 1.2's 64-bit data and 3-bit bank) and the 64 of the held beat. The delay line adds 104 more (two stages of 52 bits), and the bank address registers, gather selects and the ingress's copy of the read flags lose 60 with half the banks, so the net is about 875. At 0.29 um2 each (``DFFHQNx1``) they take about 255 um2. The six SRAMs take 7,022 um2, as release 1.2's ten did (4 x 16.72 x 84 + 2 x 16.72 x 42 um2). With release 1.2's 6,039 um2 of cells at freeze, the utilization at the floorplan is (6,039 + 255 + 7,022) / 24,748 = 53.8% for the flip-flops alone. The enables and the selection of the wider write path add logic beside them, and about 25 um2 of it makes the 53.9% of the design review, which the plan's 54% rounds. The derivative's synthesis gives the figure, which must lie inside the floorplan check's band of 53% +/- 2%, since the outline is frozen.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The drop analysis counts 6 mW for each ``fakeram_256x128``, the requirements' 3 mW per 256x64 SRAM scaled by its width, and 3 mW for each weight buffer, 30 mW in all as in release 1.2 but on six instances in place of ten. The derivative's drop must not exceed release 1.2's on either rail, 1.16% on ``VDD`` and 1.43% on ``VSS`` (run R13), so that the cluster keeps its share of the 3%.

The drop analysis runs at the typical corner's 0.7 V, and it adds each SRAM view's own power to the limits' figure. A bank so draws 6 + 3.17 = 9.17 mW, 13.1 mA or 9.3 uA per um2, a weight buffer 6.16 mW, 12.5 uA per um2, and release 1.2's bank 7 drew 3 + 3.28 = 6.28 mW, 8.97 mA or 12.8 uA per um2 (run R35). The current enters the grid through the macro's M4 supply stripes and leaves them at the M5 straps that cross them, and each M5 segment carries its share 5.4 um to the next M6 strap of its net. At a pair pitch ``p`` a segment gathers ``j x p x 5.4`` um2 of current density ``j``, and the segment and its two-cut via to M6 take about 8.5 ohm of it. A bank then drops 2.30 mV below M6 at release 1.2's 5.4 um pitch and 1.15 mV at 2.7 um, a weight buffer 3.10 and 1.55 mV, and release 1.2's bank 7 dropped 3.17 mV of its 10.04 mV this way. The 5.4 um pitch would so hold every bank within release 1.2's, but the grid gives each SRAM a grid of its own, seven pairs of 0.12 um straps on 2.7 um centred over the macro, joined to M4 and to M6. The logic keeps release 1.2's pairs on 5.4 um, stopped at each SRAM's halo. Measured on one layout, the finer pitch took ``VSS`` from 1.10% to 0.99% and ``VDD`` from 0.90% to 0.79% (run R35), a margin that the cluster keeps, for M5 tracks over the SRAMs alone.

The bank's current reaches M8 over twice the height of a 256x64, on twice as many M8 straps, so each M8 strap on bank 3's way west carries less than it carried for bank 7, whose current per unit area was higher, and bank 3's pin stays within release 1.2's 10.04 mV (1.43%) while its position stays as derived above. The weight buffers and their 3 mW are unchanged.

Every channel row gets an M5 strap of each net near each of its ends, found by query from the macros' halos, so that every followpin in a channel has a via stack within about half a row's length, fed from both ends. In the spare-cell base the channel rows, 5.83 um long, had one stack per rail and dead ends of 4.4 to 5.4 um, and the ``VDD`` drop followed the clock tree's buffers to whichever dead end they landed on (run R31). The flank channels hold about 311 rows each, 84 um of rows against release 1.2's 42 um.

Every one is one pair 0.2 um inside the end of its row, and the rows are 6.0 um long, so every followpin is fed from both ends with about 5.3 um between via stacks, where a run fed from one end drops four times as much. Sign-off of the derivative's first layout measured 0.79% on ``VDD`` and 0.99% on ``VSS``, the worst point bank 3's own pin (run R36). The figures rest on the SRAMs' typical-only views and are estimates.
