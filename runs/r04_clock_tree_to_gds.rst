R04: clock tree, routing and hand-off
=====================================

The stages after placement were first run on the placed 4-row database, then from synthesis through every
stage on the 5-row RTL with ``make final views`` in a build folder of its own. Each stage is one session of the
router with 8 threads on 8 pinned cores, and writes its figures to ``build/fp/STAGE_figures.txt``. Setup is read
at SS and hold at FF, in the functional mode. The shift mode met setup by over 260 ps and had the same hold figure
in every run.

Runs
----

===== ======= ================= ========= ======== ========= ======== ===== ======== ==========
Run   Rows    Stage reached     WNS (ps)  TNS (ps) Hold (ps) Overflow DRC   Area um2 Util.
===== ======= ================= ========= ======== ========= ======== ===== ======== ==========
A0    4       clock tree, hold  0         0        -120      not run  --    --       --
                repair stopped
A     4       GDS               +27.6     0        +4.9      0        0     6,817    59.1%
B1    5       GDS               +31.4     0        +6.5      7        0     7,549    59.2%
B2    5       global route      -11.6     -35.0    -1.4      2        --    7,574    59.3%
B3    5       views             +24.3     0        +5.6      0        0     7,655    59.7%
B4    5       views             +28.5     0        +6.1      0        0     7,645    59.6%
===== ======= ================= ========= ======== ========= ======== ===== ======== ==========

WNS and hold are the final stage's, on extracted parasitics, except in A0 and B2, which stopped earlier. Area is
that of the standard cells without fillers, and utilization counts cells, taps and SRAMs over the core.

Run B4 is B3 again, with the stage scripts in their final form and the RTL as it then stood (37,560 cells, 9,981
flip-flops and 1,003 clock gates after synthesis). ``make final views`` took it from synthesis to the views in
347 s. Run times of B3, in seconds:

========= ======= ============ ============ ===== === ============ ===================
Placement Tree    Global route Detail route Final ECO GDS, picture Views, two sessions
========= ======= ============ ============ ===== === ============ ===================
66        108     51           41           14    14  21           116
========= ======= ============ ============ ===== === ============ ===================

The detail route figure includes the repair on extracted wires that follows it, which found nothing to mend.

SRAM clocks on a distant leaf (A0)
----------------------------------

The SRAM clock pins were taken off before the tree and joined after it to the leaf net whose driver stood nearest,
among those reached from ``clk`` through buffers alone. The channel registers are all behind clock gates, so the
nearest ungated leaf was 45 to 55 um away, driven by a ``BUFx4`` that also fed its own registers. Each SRAM clock
pin loads 25 fF, so the SRAMs were clocked up to 120 ps after the registers that write them. The worst hold
check at the tree was -172 ps at ``u_act_bank4.u_ram/addr_in[7]`` (FF), and hold repair ended at -120 ps on
``u_act_bank0.u_ram/wd_in[26]`` after 6,752 hold buffers, with a warning that it could not repair all checks.

The same run also put a buffer under every clock gate that drove registers directly (822 of them), after the tree
had balanced those branches, which moved them 20 ps late and raised the hold skew to 215 ps. The run was stopped.
Each SRAM now joins the ungated net that has a sink nearest its clock pin (5 to 13 um), through a ``BUFx6f`` of
its own at the pin, and only a clock net that reaches registers with no buffer at all between them and the port is
mended. No net needed it in any later run. Hold then closed at the tree with 4,295 hold buffers in A and 5,111 in
B3, against 6,752 that had not closed in A0.

Fillers and port buffers (A)
----------------------------

The filler placement stopped on the first try, with no fillers for the SLVT rows, since the rows hold
cells of all three threshold voltages. Fillers of each flavour are now given. Sign-off of run A then passed
placement, grid, macros, routing, parasitics, corners, slack, clocks, sdc, DRC and LVS, and failed one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 43 ports meet logic with no buffer or pad between: act_ready, act_restart, ...
    figures: setup_slack_ns=0.051233 hold_slack_ns=0.01153

Under the router's sign-off aim, ports with a budget and a driver get no buffer, and the repairs take out buffers
that do not pay. The clock tree stage now buffers every port first and keeps the buffers, and gives one by hand to
ports that the port buffering skips (inputs under case analysis, such as ``scan_mode``).

Overflow in the SRAM channels (B1, B2)
--------------------------------------

On the 5-row netlist, global routing ended with 7 tracks of overflow on M6 (B1), which the router reported as free
tracks and accepted. The route stage now stops on any overflow. With M6 and M7 derated by 15% in place of 25%
(B2), 2 tracks remained (``tools/logs/r04_router_messages.txt``).

The router reported free tracks at both. Both edges lie in the weight-buffer channel, in gcells that an M6 strap of the grid half covers, where the derated
capacity is 6 tracks. The grid's straps already take about a tenth of M6, and global routing counts them as
blockages, so M6 is now derated by 5% (B3). Global routing then ended with no overflow and 19.7% of the tracks in
use, and detailed routing with no violation.

============= ============ ==========
Run           M6 derating  Overflow
============= ============ ==========
B1            25%          7
B2            15%          2
B3            5%           0
============= ============ ==========

Sign-off of B3 and B4
---------------------

Sign-off of run B3 passed placement, grid, macros, routing, parasitics, corners, slack, clocks, electrical, sdc,
constrained, exceptions, DRC and LVS::

    figures: ... setup_slack_ns=0.094457 hold_slack_ns=0.010619 ...
    clock_skew_ns=0.037 port_skew_ns=0.019 clock_slew_ps=39.5 router_violations=0 drc_violations=0

Run B4, whose hand-off now stands in ``build/final``, passed the same fourteen checks, with 98.6 ps of setup
slack and 11.8 ps of hold slack. The logic checks were not run on it.

The router's own reading of B3 was +24.3 ps of setup and +5.6 ps of hold, so its aim at sign-off
leaves about 70 ps of setup in hand. Two logic checks failed on B3, neither from these stages. ``structure`` wants the
lockup latch ``scan_lockup_5`` and 33 unread ``csr_`` address and data bits listed under ``[[allow]]``.
``crossings`` reads ``rst_n`` as reaching the reset distribution registers directly, because synthesis merged the
scan bypass of ``reset_sync`` into an ``OA222x2`` that takes ``rst_n`` on two pins and ``scan_mode`` on one.

The tree and the two repairs left 6,175 hold buffers in B3: 2,469 before data pins of flip-flops, 1,838 before
scan inputs, 290 before SRAM pins and the rest on shared nets. B4 has 5,709 of them, 467 um2 or 6.1% of the cell
area.

Not checked
-----------

Sign-off of B3 left out equivalence and the netlist checks against synthesis, since the synthesized netlist that
it reads is the 4-row one, and left out the bench, power and IR drop. Run A was signed off for layout and timing
alone. The ECO stage found nothing to repair in A and B3. Its repair path was run once, forced, on B3, and routed
clean in 38 s. Paths that touch ``fakeram_256x64`` rest on its typical-only view and are estimates.

Note added in release 1.7: global routing's own lines for M6 and that edge, which this record quoted, are kept in
``tools/logs/r04_router_messages.txt``. In plain words, B2 left 2 tracks of overflow on M6, with 29.74% of its
resources in use, at a horizontal edge from (107.16, 72.39) to (107.73, 72.96) um that used 7 tracks against a
capacity of 6.

Note added in release 1.8: release 1.7 rewrote the paragraph on B2 in plain words and set its note inside the
record. The body stands again as released, but for the router's two lines, which only ``tools/`` may hold, so the
name of the file that keeps them stands in their place.
