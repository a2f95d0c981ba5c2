Integration notes
=================

``gemm_slice`` is handed to chip integration as a flat ASAP7 hard macro of 225.720 x 112.860 um. This note gives the cluster owner what is needed to place, route, time, power and test the slice, and what each item rests on. The ports, registers and protocols are specified in the interface specification, and the structure and budgets in the design specification. Figures name the run that measured them. Runs are recorded under ``runs/``.

The block is signed off in release 1.2: the sign-off command passed at the release bars and every own check of the project passed on the same layout, in run R13 from a clean clone. Release 1.1's timing models were found optimistic against sign-off's own timing (run R12), and release 1.2 replaces them.

Release 1.9
-----------

Release 1.9 lays out every configuration again from RTL whose freeze request follows the registered ``res_ready`` in one register stage, so the array holds at the third edge after that ready is registered, as the interface specification's latency bound states. Each configuration keeps its outline, pins and pin order, M8 and M9 grid and bump sites, so the views drop into the places of release 1.8's, but every view is new and the timing models, the abstract's lower obstructions, the netlist and the parasitics must be taken again. Figures in the sections below name the run that gave them, and those of runs before R39 were taken on release 1.8's layouts or earlier ones. The figures of release 1.9 (run R42) are given in the README and the release notes.

For the cluster the slice's behaviour at the ports changes in one place: a freeze now ends one cycle earlier, with the cycle in which the drain's last beat moves to the result port, and none is raised for a drain whose last beat leaves at the next edge, so revision 2's and revision 3's ``FROZEN`` count one cycle less for each freeze. The interface specification also states rules that the RTL of every release already followed and that a cluster must keep: ``rst_n`` stays high for at least 2 ``clk`` cycles between two resets of the core, and the cluster presents its first beat after a core reset no earlier than the cycle after the edge at which the core enters reset.

Release 1.2's own static drop at the bump sites is now 1.39% on ``VDD`` and 1.77% on ``VSS`` (run R42), against 1.16% and 1.43% in the Power section below, so the cluster keeps 1.23% of the 3% on the worse rail, not 1.57%. Revision 2 drops 1.44% and 1.77%, the grade 1.29% and 1.59%, the base and revision 3 1.17% and 1.44%, and the derivative 0.82% and 0.99%.

Views
-----

``make views`` builds every view from a clean checkout under ``build/views``. Each view is a target of its own, so a deleted view comes back with ``make views`` or with its own path as the target. The timing models, the abstract and each constraint file are written in a session of the router of their own, so that each model has one corner and the functional mode alone loaded. The SPEF is extracted in a session of the open timer.

========================== ==================================== ===================================================================
File                       Target                               Contents
========================== ==================================== ===================================================================
``gemm_slice.gds``         ``build/views/gemm_slice.gds``       the layout with the kit's cells merged; the SRAMs are abstracts
``gemm_slice.lef``         ``build/views/gemm_slice.lef``       the abstract: pins on M5, obstructions over M1 to M7, supply straps
``gemm_slice_ss.lib``      ``build/views/gemm_slice_ss.lib``    timing model at SS, 0.63 V, 100 C, written without port drivers
``gemm_slice_ff.lib``      ``build/views/gemm_slice_ff.lib``    timing model at FF, 0.77 V, 0 C, written without port drivers
``gemm_slice.v``           ``build/views/gemm_slice.v``         the final netlist, scan stitched, with fill and taps
``gemm_slice.spef``        ``build/views/gemm_slice.spef``      parasitics of the final layout, extracted as sign-off extracts them
``gemm_slice_func.sdc``    ``build/views/gemm_slice_func.sdc``  the functional constraints as the timer wrote them
``gemm_slice_shift.sdc``   ``build/views/gemm_slice_shift.sdc`` the scan shift constraints as the timer wrote them
========================== ==================================== ===================================================================

The constraint files stand alone. The committed constraints under ``constraints/`` source a procedure file of the sign-off command, which a cluster's timer does not have, so the hand-off carries the timer's own account of them, with every port budget resolved against a register clock pin at the clocks' mean arrival.

The timing models are written from a copy of the constraints without ``set_driving_cell``, because the model would otherwise count the block's own port driver into every arc. They are timed on the hand-off SPEF, which the open timer extracts from the final DEF with the kit's rules and via resistances. On the release 1.2 layout it equalled sign-off's own extraction line for line past the header at SS, FF and TT (``make spef-check``, run R14), and ``make signoff`` compares the two again after every sign-off run. The router's extraction gives the nets about 15% more capacitance. Release 1.1's models were written from it and are up to 13.0 ps optimistic at SS against sign-off's timing, on hold requirements and early clock-to-output arcs (run R12), so they must be replaced by those of release 1.2. ``make views-check`` compares each model with flat timing of the routed layout in both timers, and each LEF pin with the layout (see Verification of the views).

Derates
~~~~~~~

The models' clock-to-output arcs are written without derates, and their setup and hold arcs already hold the block's 5% OCV. A cluster therefore derates the clock-to-output arcs as cell delays and leaves the check arcs alone. The figures are those that ``make derate-figures`` printed in run R14 for the release 1.2 SS model, timed in a wrapper in the open timer, and for the release 1.2 layout timed flat as sign-off times it, with and without the block's derates, all at an ideal input.

=========================== ========================== ============================ ============================= ==============================================================
Arc class                   Liberty groups             Cluster applies              Cluster must not apply        Figure
=========================== ========================== ============================ ============================= ==============================================================
late clock-to-output        ``rising_edge``            late cell derate (1.05)      --                            ``csr_irq`` 501.0 ps underated, 526.1 ps derated (+25.1 ps),
                                                                                                                  and 526.0 ps in flat timing
early clock-to-output       ``rising_edge`` with       early cell derate (0.95)     --                            ``csr_irq`` 404.3 ps underated, 384.1 ps derated (-20.2 ps),
                            ``sdf_cond``                                                                          and 384.4 ps in flat timing
setup at an input           ``setup_rising``           nothing                      a cell check derate           ``act_data[0]`` -34.4 ps, as in flat timing, and -51.8 ps in
                                                                                                                  flat timing without the block's derates
hold at an input            ``hold_rising``            nothing                      a cell check derate           ``act_data[0]`` 139.6 ps (138.9 ps flat), and 121.3 ps flat
                                                                                                                  without the block's derates; a check derate of 1.05 adds
                                                                                                                  another 7.0 ps
=========================== ========================== ============================ ============================= ==============================================================

The cell derate of the clock-to-output arcs also covers the block's own wires, since the block derates cells and wires alike. The cluster's net derate applies to its own wires up to the block's pins. No arc passes an SRAM, so the SRAM's 10% derate enters none.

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

At those sites the block's own static drop was 1.16% on ``VDD`` and 1.43% on ``VSS`` in run R13, at the workload's power and with 3 mW counted in each SRAM. The cluster's grid and bumps add their drop to the block's, so the cluster must keep its own share within what the 3% limit leaves (1.57% on the worse rail). A different bump pattern must be analysed again.

Power at the workload was 81.5 mW in run R13, 63.1 mW of it in the SRAMs, which includes the 3 mW per SRAM that the analysis adds. The clock tree drew 6.1 mW, the registers 7.0 mW, the logic 5.0 mW and the hold buffers 0.4 mW.

Test
----

The block holds 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of 623 or 624 flip-flops (R13). ``scan_mode`` high bypasses both reset synchronizers and must be 0 in functional use. ``scan_en`` high shifts every chain and opens every clock gate. Because the kit's scan flip-flop has an inverting output only, some chains give their data inverted at ``scan_out``. The chain report, ``build/fp/scan_chains.txt``, gives each chain's length, its polarity and its first and last flip-flop. The chain that passes from the ``ctl_clk`` flip-flops into the ``clk`` flip-flops does so through a lockup latch, which is why both pins must carry one scan clock.

SRAMs and estimates
-------------------

The ten SRAMs are ``fakeram_256x64`` from the kit's platform. Their GDS holds an abstract only, so the block's GDS carries each SRAM as an empty cell of that name, and the cluster must merge the SRAM's own layout for it before chip-level DRC and LVS. The SRAM has a typical timing view only, so its delays and its setup and hold times carry a 10% margin at both corners. Every timing figure through an SRAM pin and the SRAMs' share of power and drop rest on that view and are estimates. No arc of the timing models passes an SRAM (run R10).

Timing margins
--------------

A model may differ from flat timing by 2 ps or 2% of each figure, whichever is larger, so the cluster must keep that much on every arc, on the side where it hurts. The last four columns give the most optimistic and the most pessimistic figure of the release 1.2 models against sign-off's own flat timing in the open timer, at each corner, at ideal inputs and behind the ``BUFx4_ASAP7_75t_L`` driver, as the open timer's part of ``make views-check`` (``models-check-ss`` and ``models-check-ff``) printed them on the release 1.2 layout in run R14. A negative optimism means that no figure of the class was optimistic.

========================= =================================== ======================== ========== ========== =========== ===========
Check                     Arc of the model                    Margin the cluster keeps Optimistic Optimistic Pessimistic Pessimistic
                                                                                       at SS      at FF      at SS       at FF
========================= =================================== ======================== ========== ========== =========== ===========
setup at an input         ``setup_rising``                    add to the requirement   0.2 ps     0.1 ps     9.8 ps      3.9 ps
hold at an input          ``hold_rising``                     add to the requirement   1.0 ps     0.7 ps     20.4 ps     10.7 ps
setup after an output     late ``rising_edge``                add to the delay         0.1 ps     -0.1 ps    0.8 ps      0.5 ps
hold after an output      early ``rising_edge``               take from the delay      0.1 ps     0.1 ps     0.6 ps      0.2 ps
========================= =================================== ======================== ========== ========== =========== ===========

The pessimism comes from the timer that writes the models. On the kit's AO and OA cells it adds a correction of its own for several inputs switching at once, which the Liberty does not hold, so its early paths through them are faster and its late paths slower than the open timer's (run R12). ``rst_n`` and ``ctl_rst_n`` are asynchronous: their setup arcs in the models are those of clocked inputs, and the block's own bound on their wires (889 ps to the first synchronizer stage) has no arc.

Verification of the views
-------------------------

``make views-check`` checks each timing model against the layout at its own corner in two comparisons. The first (``scripts/check_views.tcl``) runs in the timer that writes the models. It times the routed layout on the hand-off SPEF, then the model as the one cell of a wrapper with the block's ports, as a cluster's timer reads it, and fails on any figure that differs by more than 2 ps or 2%. It also checks the clock pins' capacitance, the model's nominal voltage and temperature, every LEF pin against the final layout in name, layer, edge and position, and the LEF's obstructions over M1 to M7. The second (``scripts/check_models.tcl``) runs in the open timer of the sign-off command. It times sign-off's own layout, extraction, libraries and functional SDC flat, read as sign-off reads them, then the model in the same wrapper, and fails where the model is more optimistic than flat timing by more than 2 ps or 2%. It needs sign-off's output, so ``make signoff`` runs it after sign-off. Both compare each input's setup and hold requirement over every endpoint and edge, and each output's earliest and latest clock-to-output, at ideal inputs and behind the port driver. Each prints the number of figures and the largest differences for every class and corner.

On the release 1.1 layout, release 1.1's models passed the first comparison, within 1.6 ps, and failed the second on 113 figures at SS and 23 at FF. The models written from the new extraction passed both, within 1.4 ps in the first and at most 1.2 ps optimistic in the second (run R12). On the release 1.2 layout the models passed both, within 1.3 ps in the first and at most 1.0 ps optimistic in the second (run R13).

Revision 2
----------

Revision 2 is an ECO on release 1.2's routed layout and is handed over with the same outline, pins, pin order, power grid and clock tree. It builds with ``make rev2-views`` under ``build/rev2/views``, with the same file names as release 1.2's views, and ``make signoff`` signs it off after release 1.2 (``make rev2-signoff`` alone).

The register map gains ``STALLS`` at ``0x018`` (read-only, ``FROZEN`` in bits 15:0 and ``STARVED`` in bits 31:16), and ``ID`` reads ``0x53474D32`` in place of ``0x53474D31``. Offsets above ``0x018`` answer SLVERR, so software that read ``0x018`` as an unused offset now gets OKAY and the counts. The interface specification's revision 2 section gives the counting and reading rules. No port, clock, latency bound or stream behaviour changes.

Revision 2's timing models differ from release 1.2's where the ECO changed the logic, and where its cells and wires changed the loads and neighbours of start nets. ``make rev2-model-changes`` compares the two sets table by table. The model writer picks each table's index points from the layout, so the revision's tables are read at release 1.2's points. In run R22, 251 of 2,182 tables at SS and 181 at FF moved by more than 0.5 ps:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 44

   * - Arc
     - SS
     - FF
     - Cause
   * - ``csr_araddr`` hold requirement
     - -172.2 ps
     - -77.8 ps
     - the new read decode
   * - ``csr_araddr`` setup requirement
     - +250.4 ps
     - +124.9 ps
     - the new read decode, which is deeper and sized only to the block's budget
   * - ``csr_arvalid`` setup requirement
     - +193.6 ps
     - +92.8 ps
     - the new read decode
   * - ``clk`` minimum period
     - +86.4 ps
     - under 0.5 ps
     - the new counters, which are the worst setup path at SS (885.0 ps against release 1.2's 798.6 ps)
   * - ``csr_bresp[1]`` clock-to-output
     - +21.4 ps
     - +9.7 ps
     - the tap through which the new logic reads its register
   * - clock-to-output of ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_rvalid``, ``csr_bvalid`` and ``csr_irq``
     - +1.8 to +6.2 ps
     - +1.3 to +3.1 ps
     - the tap on the control reset register, which gates them
   * - ``csr_rdata[1]`` clock-to-output
     - -5.5 ps
     - -2.2 ps
     - the old decode's wires beside its nets are gone
   * - ``scan_out[5]`` and ``scan_out[6]`` clock-to-output
     - +10.9 ps
     - +5.1 ps
     - the new wires beside their unchanged nets
   * - ``clk`` minimum high pulse
     - +29.8 ps
     - +8.1 ps
     - the new ``SDFHx3`` registers' own minimum

Each figure is the largest change over a table's index points. No arc of the four streams moves by more than 0.7 ps (``rt_ready`` at SS), and the scan inputs and the resets by at most 1.9 ps. The ECO repairs its paths to sign-off's own timing with the flow's margin of 5 ps, so the new counters and the new read decode keep less slack than release 1.2's paths, which the flow repaired under its sign-off aim. Both still meet the 889 ps clock and the 980 ps AXI4-Lite budget at SS. A cluster must time the AXI4-Lite interface, ``scan_out[5]`` and ``scan_out[6]`` in shift mode, and the minimum period and pulse width of ``clk`` again with revision 2's models, and can keep release 1.2's results for the streams. The pin capacitance of ``scan_en`` is 1.006 fF at SS and 1.077 fF at FF in both, and of the 59 pins whose capacitance moved, none moved by more than 0.49 fF (``csr_araddr[10]``), all on ``csr_*``, ``clk`` and the scan chain ports.

In run R22 revision 2's models passed both comparisons of ``make views-check``, within 1.3 ps of flat timing in the writer's timer and at most 1.0 ps optimistic against sign-off's timing, and its hand-off SPEF equalled sign-off's extraction at SS, FF and TT.

1,250 MHz speed grade
---------------------

``gemm_slice_1250`` is the same slice closed at 1,250 MHz, for a cluster that runs its core clock at 800 ps. It drops into the cluster's floorplan in place of the 1,125 MHz part. It builds with ``make grade-views`` under ``build/1250/views``, with the same file names as release 1.2's views, and ``make signoff`` signs it off beside release 1.2 and revision 2 (``make grade-signoff`` alone).

What is the same
~~~~~~~~~~~~~~~~

The RTL is release 1.2's, so the register map, ``ID`` (``0x53474D31``), the protocols, the reset rules, the latency bounds in cycles and the scan ports and chains are release 1.2's. The outline, the rows, every pin with its layer, shape and position, the pin order, the M8 and M9 straps and the bump sites are release 1.2's: sign-off's frozen check holds the layout to release 1.2's final DEF, and ``make grade-pins-check`` holds the abstract's pins, size and obstructions above M7 to release 1.2's LEF. The placement, the clock tree, the netlist and so the timing models are the grade's own.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk`` runs at 800 ps and ``ctl_clk`` at 1,600 ps, still from the cluster's divide-by-two of ``clk``, and still 0 to 60 ps after ``clk`` at the pins. The port budgets are the 1,125 MHz part's in absolute terms: 355 ps outside the block for the streams and 980 ps for AXI4-Lite. The block therefore keeps at most 418 ps inside for a stream port path and 593 ps for an AXI4-Lite port path, and the cluster's side keeps what it had. Uncertainties (27 ps setup, 8 ps hold) and scan shift at 100 MHz are unchanged. The grade's constraints (``build/1250/views/gemm_slice_func.sdc``) carry the 800 ps period, and the committed ones read it from the variable ``clk_period_ps`` ahead of their default of 889 ps.

Timing models
~~~~~~~~~~~~~

The grade's models differ from release 1.2's throughout, since its netlist and tree are its own. ``make grade-model-changes`` compares them table by table. In run R19 2,016 of 2,182 tables at SS moved by more than 0.5 ps. The largest changes are on the AXI4-Lite ports, whose logic was synthesized for 1,600 ps rather than 1,778 ps:

================================== ================== ==================
Arc                                Largest change, SS Largest change, FF
================================== ================== ==================
``csr_awready`` clock-to-output    -188.2 ps          -58.3 ps
``csr_arvalid`` setup requirement  -172.3 ps          -64.9 ps
``csr_araddr`` setup requirement   -148.3 ps          -59.8 ps
``clk`` minimum period             under the above    -51.8 ps
================================== ================== ==================

A cluster that takes the grade re-times every path to and from the block with these models. The grade's models passed both comparisons of its views check: within 1.4 ps of flat timing in the writer's timer at both corners (largest, ``act_restart`` hold at SS), and at most 1.0 ps optimistic against sign-off's timing (``wgt_data[53]`` hold), with its hand-off SPEF equal to sign-off's extraction at SS, FF and TT (run R19).

Power and IR drop
~~~~~~~~~~~~~~~~~

At the workload the grade draws 91.37 mW, against release 1.2's 81.48 mW (runs R19 and R15). The grade's limits count 3.34 mW of supply for each SRAM, the 3 mW at 1,125 MHz scaled with the access rate.

=================== ================ ================ =================== ====================
Group               Release 1.2, mW  Grade, mW        From the clock, mW  From the cells, mW
=================== ================ ================ =================== ====================
clock tree          6.10             6.81             +0.68               +0.03
registers           6.96             7.48             +0.77               -0.26
logic               4.99             6.67             +0.55               +1.13
hold buffers        0.37             0.41             +0.04               0.00
SRAM cells          33.06            36.60            +3.53               +0.01
SRAM supply         30.00            33.40            +3.40               --
total               81.48            91.37            +8.98               +0.90
=================== ================ ================ =================== ====================

The clock's share is each group's dynamic power in release 1.2 times 889/800 less one, and the SRAMs' supply rise. The rest, 0.90 mW of the 9.89 mW, comes from the grade's own cells: more and faster logic from synthesis at 800 ps (31,921 logic cells against 30,254, 15.4% SLVT against 7.3%).

The block's own static drop at those sites is 1.53% on ``VDD`` and 1.87% on ``VSS`` (run R19), against 1.16% and 1.43% for release 1.2. The average drop rose with the power, by 14%, and the worst point by 30%, since the grade's worst ``VSS`` point is a cell in the top row of the channel between ``u_act_bank6`` and ``u_act_bank7``, while release 1.2's worst ``VSS`` point was at ``u_act_bank7``'s own supply pins. A cluster taking the grade keeps its own share within 1.13% on the worse rail, against 1.57% for release 1.2, and must run its drop analysis again.

The recovered grade (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 replaces the grade's layout with one whose repairs aim at sign-off's own figures (run R25). The outline, pins, pin order, grid and bump sites stay release 1.2's, so the cluster's floorplan does not change. Its timing models differ from release 1.4's grade: at SS 1,127 of 2,174 tables moved by more than 0.5 ps, and 1,047 more were written on other index points and are not compared. The largest moves are on the AXI4-Lite outputs, whose clock-to-output fell because the release 1.4 grade's hold buffers on those ports are gone:

================================== ================== ==================
Arc against release 1.4's grade    Largest change, SS Largest change, FF
================================== ================== ==================
``csr_bresp[0]`` clock-to-output   -182.4 ps          -64.0 ps
``scan_out[2]`` clock-to-output    -181.7 ps          under the above
``csr_rdata[8]`` clock-to-output   -176.7 ps          under the above
``wgt_data[37]`` setup requirement under the above    -76.0 ps
================================== ================== ==================

A cluster that takes the recovered grade re-times every path to and from the block, and checks hold on the AXI4-Lite outputs, whose earliest arrival moved with their clock-to-output. The models passed both comparisons of the views check: within 1.2 ps of flat timing in the writer's timer (``wgt_data[52]`` setup at SS), and at most 1.0 ps optimistic against sign-off's timing (``wgt_data[52]`` hold at SS), with the hand-off SPEF equal to sign-off's extraction at SS, FF and TT.

Power at the workload, from run R25, with release 1.2 from the same run and release 1.4's grade (R19):

=================== ================ ================ ================
Group               Release 1.2, mW  Grade R19, mW    Grade R25, mW
=================== ================ ================ ================
clock tree          6.10             6.81             6.60
registers           6.96             7.48             7.65
logic               4.99             6.67             6.01
hold buffers        0.37             0.41             0.23
SRAM cells          33.06            36.60            36.65
SRAM supply         30.00            33.40            33.40
total               81.48            91.37            90.53
=================== ================ ================ ================

The recovered grade's drop is 1.52% on ``VDD`` (``FILLER_389_1222``, beside a clock buffer at (67.1, 106.1) um) and 1.67% on ``VSS`` (``_41140_``, at the dead end of the top rail in the channel between ``u_act_bank6`` and ``u_act_bank7``). A cluster taking the recovered grade keeps its own share within 1.33% on the worse rail, against 1.13% for release 1.4's grade and 1.57% for release 1.2, and must run its drop analysis again.

The grade's layout after run R27
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R27 replaced the recovered grade's layout once more, with placement blockages over the dead ends of the SRAM channels' top rails. The outline, pins, pin order, grid and bump sites are unchanged. The netlist, the placement and the tree are new, so a cluster re-times every path to and from the block with the views built from this layout (``make grade-views``). Run R27 did not build or compare those views.

=================== ================ ================
Group               Grade R25, mW    Grade R27, mW
=================== ================ ================
clock tree          6.60             6.54
registers           7.65             7.64
logic               6.01             5.92
hold buffers        0.23             0.28
SRAM cells          36.65            36.58
SRAM supply         33.40            33.40
total               90.53            90.35
=================== ================ ================

The worst point of each rail is now an SRAM's own supply pin: 1.29% on ``VDD`` at ``u_act_bank4.u_ram`` and 1.60% on ``VSS`` at ``u_act_bank7.u_ram``. A cluster taking this layout keeps its own share within 1.40% on the worse rail, and must run its drop analysis again.

The spare-cell base (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gemm_slice_spares`` is revision 2's RTL laid out anew with 19 islands of spare cells (the specification's spare-cell base). Its outline, rows, pins, pin order, M8 and M9 grid and bump sites are release 1.2's, so it drops into the cluster in place of release 1.2 or revision 2 with no change to the cluster's floorplan. The register map is revision 2's. Its views build under ``build/spares/views`` with release 1.2's file names (``make spares-views``), and ``make spares-signoff`` signs it off.

Its timing models differ from revision 2's mostly on the AXI4-Lite read address, whose decode revision 2's ECO had built at the repair's margin and the base builds in its own synthesis and placement. In run R30, 1,082 of 2,182 tables at SS and 1,127 at FF moved by more than 0.5 ps, and 1,099 and 1,053 more were written on other index points and are not compared (``make spares-model-changes``). The largest moves:

================================== ================== ==================
Arc against revision 2             Largest change, SS Largest change, FF
================================== ================== ==================
``csr_araddr[2]`` setup            -221.6 ps          -90.4 ps
``csr_araddr[9]`` setup            -205.2 ps          -95.4 ps
``csr_arvalid`` setup              -180.4 ps          under the above
================================== ================== ==================

A cluster that takes the base re-times every path to and from the block with the base's models.

Power at the workload, with revision 2 from run R25:

=================== ================ ================
Group               Revision 2, mW   Base, mW
=================== ================ ================
clock tree          6.13             5.83
registers           7.01             7.21
logic               4.99             4.52
hold buffers        0.37             0.19
spares              --               0.05
SRAM cells          33.07            33.07
SRAM supply         30.00            30.00
total               81.56            80.87
=================== ================ ================

The base's own static drop at release 1.2's bump sites, at the workload and with 3 mW counted in each SRAM, was measured by sign-off in run R30. It exceeds release 1.2's and revision 2's (1.16% and 1.43%) on both rails, so a cluster that takes the base keeps its own drop within the share left below and runs its drop analysis again. Both figures rest on the SRAMs' typical-only model and are estimates.

====== ======================== ============================ ================= =====================================================
Rail   Block's drop (R30)       Block's share of the 3%      Left to cluster   Worst point
====== ======================== ============================ ================= =====================================================
VDD    1.27% (8.86 mV)          42%                          1.73%             ``clkbuf_leaf_1__11402_`` at (110.6, 92.6) um, in the
                                                                               SRAM channel between ``u_wgt_buf0`` and ``u_wgt_buf1``
VSS    1.45% (10.13 mV)         48%                          1.55%             ``u_act_bank7.u_ram``'s own pin
====== ======================== ============================ ================= =====================================================

The causes are traced in run R31 and given in the specification's section on the base. Revision 3 leaves both shares as they are (1.27% and 1.45% in run R30).

The spare islands hold 437 cells, 23 to an island. Each island's inputs are tied to its ``TIELO`` cell, its outputs are open, and its two flip-flops are clocked from ``clk`` and lie outside the scan chains, so the chains keep release 1.2's 16 lengths. A later metal fix takes its gates from the islands nearest the logic that it mends. The islands stand at these lower-left corners, in um:

========== =====================================================================
Row        Islands (x, y)
========== =====================================================================
y 16.7     0 to 6 at x 13.5, 45.7, 78.0, 110.3, 142.5, 175.8, 207.0
y 49.7     7 to 13 at the same x
y 91.8     14 to 18, one in each SRAM channel, at x 23.4, 66.9, 110.3, 153.7, 197.2
========== =====================================================================

Revision 3 (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~

``gemm_slice_rev3`` is revision 3 (the interface specification's section on it), made on the base's routed layout by a metal-only ECO. It is a drop-in for the base: the same cells stand in the same places, fill included, the outline, pins and pin order are the base's, and M6 to M9 are unchanged, so only M1 to M5 and the vias V1 to V4 differ. Its views build under ``build/rev3/views`` (``make rev3-views``), and ``make rev3-signoff`` signs it off.

For software, a write to ``STALLS`` (``0x018``) with ``csr_wstrb[0]`` set and ``csr_wdata[0]`` at 1 now clears both counts, any other write to it still has no effect, every write to it answers OKAY, and ``ID`` reads ``0x53474D33``. No port, clock, latency bound or stream behaviour changes.

Seven spares of islands 15 and 16 build the change, and 24 nets were routed again. The changed ends are the 32 stall count registers and ``csr_rdata[0]``, which keep at least +71.9 ps of setup at SS and +33.2 ps of hold at FF at sign-off (run R29). The block's worst paths are the base's, and power and drop move by less than 0.01 mW and 0.01%. Its timing models differ from the base's on 84 of 2,182 tables at SS and 47 at FF by more than 0.5 ps (run R30, ``make rev3-model-changes``). Every moved table is an AXI4-Lite arc but four of ``scan_out``, and no stream arc moved. The largest moves:

================================== ================== ==================
Arc against the base               Largest change, SS Largest change, FF
================================== ================== ==================
``csr_araddr[3]`` setup            +23.5 ps           +13.1 ps
``csr_bvalid`` clock-to-output     +14.1 ps           under the above
``csr_rdata[15]`` clock-to-output  +13.5 ps           under the above
================================== ================== ==================

A cluster that takes revision 3 in place of the base re-times its AXI4-Lite and scan paths with revision 3's models and keeps the base's results for the streams.

Wide-bank derivative
--------------------

``gemm_slice_wide`` is the slice with its activations in four ``fakeram_256x128`` banks, for a cluster that takes fewer and larger SRAM instances (the specification's section on the wide-bank derivative). It drops into the cluster's floorplan in release 1.2's place: the outline, the rows, every pin with its layer, shape and position, the pin order, the M8 and M9 straps and the bump sites are release 1.2's. Its netlist, placement and clock tree are its own, so its timing models are too, and a cluster that takes it re-times every path to and from the block with them.

Views
~~~~~

``make wide-views`` builds the views under ``build/wide/views`` with release 1.2's file names, and ``make wide-signoff`` signs the derivative off. The cell in every view is named ``gemm_slice``, as release 1.2's is, and ``ID`` reads 0x53474D31 in both parts, so neither the netlist nor software tells them apart. A cluster knows which part it holds from the views that it took, and a chip can hold only one of the two, since they share a cell name.

Ports
~~~~~

The ports are release 1.2's in name, width, clock and position. Their behaviour differs in the places that the interface specification's section on the derivative gives: the rows stand in four banks, and a group's rows come from different lanes, two of which can share a bank. A group's first step from idle comes two cycles later than in release 1.2, so a result leaves no sooner than 274 cycles after its row's last beat, and the overdue bound is 525 cycles. The activation port holds a beat only in a freeze and for a few cycles after a row is cut after an even beat. A cluster that times any of these from release 1.2's figures must take the derivative's.

SRAMs
~~~~~

The derivative holds six SRAMs: ``u_act_bank0`` to ``u_act_bank3`` are ``fakeram_256x128``, and ``u_wgt_buf0`` and ``u_wgt_buf1`` stay ``fakeram_256x64``. The block's GDS carries each as an empty cell of its name, so the cluster must merge the layouts of both macros before chip-level DRC and LVS. Both have a typical timing view only, so every figure through an SRAM pin, and the SRAMs' share of power and drop, is an estimate. The two views give the same energy for every access at either width, so the banks' power at the workload is an estimate as well.

Power and IR drop
~~~~~~~~~~~~~~~~~

The drop analysis counts 6 mW for each ``fakeram_256x128`` and 3 mW for each weight buffer, 30 mW in all, as release 1.2 counts on its ten SRAMs. The derivative's target is release 1.2's own drop, 1.16% on ``VDD`` and 1.43% on ``VSS``, which leaves the cluster 1.57% on the worse rail. The block's own static drop at release 1.2's bump sites, at the workload's power, measured by sign-off in release run R37, is lower on both rails, so a cluster planned around release 1.2 keeps its share:

====== ============= ====================================== ================= =============================
Rail   Block's drop  Worst point                            Left to cluster   Release 1.2's block
====== ============= ====================================== ================= =============================
VDD    0.94%         root clock buffer, (113.0, 47.8) um    2.06%             1.16% at bank 4
VSS    0.99%         ``u_act_bank3`` pin, (213.1, 69.6) um  2.01%             1.43% at bank 7
====== ============= ====================================== ================= =============================

The block draws 70.18 mW at the workload in that run, of which the six SRAMs' limits add 30 mW, against release 1.2's 81.48 mW. Both figures rest on the SRAMs' typical-only views and are estimates.
