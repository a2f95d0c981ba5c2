Integration notes
=================

``gemm_slice`` is handed to chip integration as a flat ASAP7 hard macro of 225.720 x 112.860 um. This note gives the cluster owner what is needed to place, route, time, power and test the slice, and what each item rests on. The ports, registers and protocols are specified in the interface specification, and the structure and budgets in the design specification. Figures name the run that measured them. Runs are recorded under ``runs/``.

Views
-----

``make views`` builds every view from a clean checkout under ``build/views``. Each view is a target of its own, so a deleted view comes back with ``make views`` or with its own path as the target. The timing models, the abstract and each constraint file are written in a session of the router of their own, so that each model has one corner loaded.

========================== ==================================== ===================================================================
File                       Target                               Contents
========================== ==================================== ===================================================================
``gemm_slice.gds``         ``build/views/gemm_slice.gds``       the layout with the kit's cells merged; the SRAMs are abstracts
``gemm_slice.lef``         ``build/views/gemm_slice.lef``       the abstract: pins on M5, obstructions over M1 to M7, supply straps
``gemm_slice_ss.lib``      ``build/views/gemm_slice_ss.lib``    timing model at SS, 0.63 V, 100 C, written without port drivers
``gemm_slice_ff.lib``      ``build/views/gemm_slice_ff.lib``    timing model at FF, written without port drivers
``gemm_slice.v``           ``build/views/gemm_slice.v``         the final netlist, scan stitched, with fill and taps
``gemm_slice.spef``        ``build/views/gemm_slice.spef``      parasitics extracted from the final layout
``gemm_slice_func.sdc``    ``build/views/gemm_slice_func.sdc``  the functional constraints as the timer wrote them
``gemm_slice_shift.sdc``   ``build/views/gemm_slice_shift.sdc`` the scan shift constraints as the timer wrote them
========================== ==================================== ===================================================================

The constraint files stand alone. The committed constraints under ``constraints/`` source a procedure file of the sign-off command, which a cluster's timer does not have, so the hand-off carries the timer's own account of them, with every port budget resolved against a register clock pin at the clocks' mean arrival.

The timing models are written from a copy of the constraints without ``set_driving_cell``, because the model would otherwise count the block's own port driver into every arc. ``make check-views`` compares each model with flat timing on the routed database and its parasitics, and each LEF pin with the layout (see Verification of the views).

Placement and pins
------------------

The outline is a 2:1 rectangle with its long edge south, and every signal pin is on M5. The four streams face the cluster's fabric router on the south edge in that router's port order, west to east:

=========== ======================= ===========================================
Stream      Pins                    Span on the south edge (R09)
=========== ======================= ===========================================
routing     ``rt_*``                2.0 to 11.1 um
activation  ``act_*``               12.2 to 49.2 um
result      ``res_*``               50.2 to 186.2 um
weight      ``wgt_*``               187.2 to 223.7 um
=========== ======================= ===========================================

The result data lanes leave in column order, column 0 to the west, each below its array column. AXI4-Lite (``csr_*``) enters from the north-west, the clocks and resets at the north centre, and the scan pins on the north edge. The LEF abstract gives each pin's exact shape.

Signals route on M1 to M7 inside the block, and the abstract obstructs M1 to M7 over the whole block. The cluster may cross the block on M8 and M9 only where it joins the block's supply straps.

Clocks
------

``clk`` runs at 889 ps. ``ctl_clk`` must come from the cluster's divide-by-two of ``clk``, rising with every other rising edge of ``clk``, and must reach the ``ctl_clk`` pin 0 to 60 ps after ``clk`` reaches its own pin, at every corner. Paths between the two clocks are timed as synchronous paths of one core period inside that window, which the constraints write as uncertainty between the two clocks. In scan shift both pins must carry the same scan clock, undivided, at up to 100 MHz.

The block's clock tree starts at each clock pin. The latency from pin to registers is part of every arc in the timing models, so the cluster balances its own tree against the models' clock-to-output and setup arcs and needs no separate latency figure.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asynchronous and active low, and each enters a three-flop synchronizer of its own clock. Their minimum low times are 2 ``clk`` cycles and 2 ``ctl_clk`` cycles. A domain is in reset from the fourth rising edge of its clock after its pin falls, and leaves reset at the fourth rising edge after the pin rises.

After a core reset the cluster must set the ``restart`` bit on the first beat of each input stream that it sends, because the slice discards every beat until one carries it. A pass number may be reused only after ``STATUS.PASS_BUSY`` reads 0 for that pass.

In scan shift ``scan_mode`` bypasses both synchronizers, so the reset pins reach registers directly. The tester must drive them as it drives ``scan_en``, changing them 0 to 4 ns after a rising scan clock edge. The shift constraints time them so, setup and hold included.

Power
-----

The supplies are ``VDD`` and ``VSS`` on an M8 and M9 mesh of 1.6 um straps on a 10 um pitch. M9 is the kit's top layer, so the supply enters at bumps above the block, and the bump sites are a requirement on the cluster:

- each rail has a bump on a 40 um pitch in both directions, the first ``VDD`` bump centred at x = 9.08 um, y = 20.0 um of the block;
- the ``VSS`` array is offset from the ``VDD`` array by 20 um in both directions;
- each bump is a pad of at least 16 um that joins every point of its rail's M9 straps under it.

``signoff/gemm_slice.toml`` lists the sites that the drop analysis feeds, and ``make power-sources-check`` fails when that list differs from the sites that the layout's M9 straps give.

At those sites the block's own static drop was 1.46% on ``VDD`` and 1.79% on ``VSS`` in run R09, at the workload's power and with 3 mW counted in each SRAM. The cluster's grid and bumps add their drop to the block's, so the cluster must keep its own share within what the 3% limit leaves (1.2% on the worse rail). A different bump pattern must be analysed again.

Power at the workload was 81.3 mW in run R09, 63.1 mW of it in the SRAMs, which includes the 3 mW per SRAM that the analysis adds.

Test
----

The block holds 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of 623 or 624 flip-flops (R09). ``scan_mode`` high bypasses both reset synchronizers and must be 0 in functional use. ``scan_en`` high shifts every chain and opens every clock gate. Because the kit's scan flip-flop has an inverting output only, some chains give their data inverted at ``scan_out``. The chain report, ``build/fp/scan_chains.txt``, gives each chain's length, its polarity and its first and last flip-flop. The chain that passes from the ``ctl_clk`` flip-flops into the ``clk`` flip-flops does so through a lockup latch, which is why both pins must carry one scan clock.

SRAMs and estimates
-------------------

The ten SRAMs are ``fakeram_256x64`` from the kit's platform. Their GDS holds an abstract only, so the block's GDS carries each SRAM as an empty cell of that name, and the cluster must merge the SRAM's own layout for it before chip-level DRC and LVS. The SRAM has a typical timing view only, so its delays and its setup and hold times carry a 10% margin at both corners. Every timing figure through an SRAM pin, including both timing models' arcs that pass an SRAM, and the SRAMs' share of power and drop, rest on that view and are estimates.

Verification of the views
-------------------------

``make views-check`` (``scripts/check_views.tcl``) reads each timing model and compares it, one corner a session, with flat timing of the routed database and its parasitics: each input's setup and hold requirement, each output's earliest and latest clock-to-output, and the clock pins' capacitance, within 2 ps or 2%, whichever is larger. It also holds every LEF pin to the final layout in name, layer, edge and position, and checks that the LEF's obstructions cover M1 to M7. It runs in ``make signoff``.

In run R09 the pins, the obstructions and the clock pin capacitance agreed, but 240 of 2,172 figures at SS and 151 at FF lay outside the tolerance, by -20 to +18 ps. Most concern the control port: outputs launched by ``ctl_clk`` come out 5 to 15 ps earlier in the models than in flat timing, and some ``csr_`` hold requirements are up to 20 ps higher. The rising-data setup arcs of the stream inputs are about 4 ps high at SS. The cause is not settled. The generated clock ``ctl_clk`` has no path from its master in the model writer's view, which is the likely suspect. Until this is closed, the cluster must time the ``csr_`` port with a margin of 20 ps on top of the models' arcs, or time the slice flat with its netlist and SPEF, and this stands as an open item of the release.

