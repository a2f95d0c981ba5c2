R24: the grade's power recovery, six trial layouts
==================================================

Six layouts of the grade tried the recovery's settings one at a time, each in a build folder of its own from the grade's synthesis, at ``NUM_THREADS=8`` (``make grade-eco``, then ``make grade-final``). Four of them were signed off in part (``signoff run ... --only power,slack,ir``) to read setup, hold, power and drop. Each layout took three to five minutes from the floorplan to the ECO stage.

================================ ======== ======== ======== ======== ======== ========
Figure                           T1       T2       T3       T4       T5       T6
================================ ======== ======== ======== ======== ======== ========
no aim, 18 and 4 ps margins      yes      yes      yes      yes      yes      yes
thresholds kept, no premium      --       yes      yes      yes      yes      yes
SRAM pin buffers at the straps   --       --       yes      yes      yes      yes
hold repair from global routing  --       --       --       yes      --       --
threshold recovery when routed   --       --       --       --       yes      --
slack beyond target to power     --       --       --       --       --       yes
placed cells                     43,180   44,003   44,350   --       44,347   43,502
hold buffers                     761      869      873      1,045    870      713
SLVT share                       14.7%    6.5%     6.6%     --       6.6%     6.4%
setup at SS, sign-off            --       +30.6    +46.8    --       --       +36.7
hold at FF, sign-off             --       +3.8     +5.1     --       --       +4.2
clock tree, registers, logic and
hold buffers at the workload, mW --       20.59    20.80    --       --       20.49
IR drop VDD, VSS                 --       1.51,    1.39,    --       --       1.52,
                                          1.95%    1.60%                      1.67%
================================ ======== ======== ======== ======== ======== ========

T1 ran without the aim. Its tree stage's repair swapped 5,779 cells' thresholds (the router's line is in ``tools/logs/r24_router_messages.txt``), most of them to SLVT, since a swap costs no area, and SLVT rose from synthesis's 6.3% to 14.7%. The power recovery after that repair changed no cell. T2 kept each cell's threshold through sizing and priced area below the near-miss premium: SLVT stayed at synthesis's share, and its routed repair's recovery round downsized 823 cells. T3 moved each SRAM's clock pin buffer to the VSS strap over its row, which took the worst VSS point off the channel's rail and onto ``u_act_bank7.u_ram``'s own supply pin (1.60%, against 1.95% in T2). Its routed recovery round was taken back (``tools/logs/r24_router_messages.txt``), so it drew 0.21 mW more than T2. T4 deferred hold repair to global routing, which took 1,045 buffers against 873, so it was dropped. T5 freed the thresholds for the routed repair alone, with no cell allowed more leakage, and it changed no cell. T6 gave the repairs' slack beyond their target to area and power: 848 cells and 160 hold buffers fewer than T3, and 20.49 mW.

T6's settings are the release's. Its drop on VSS rose again to 1.67%: with the pin buffer gone from the dead end of the channel's top rail, two logic cells (``_41140_`` and ``_68387_``) took its place at (197.2, 111.8) um. The cure that the hot spot report derived, a placement blockage over the rails' dead ends in the channels' top two rows, was not tried in this release. T3's figure shows the floor that the SRAMs' own supply pins set, 1.60%, which is above the plan's 1.59% with any placement.

Hold buffers by class on T6's layout in the router's timer (``make grade-hold-classes``), with sign-off's need on the same layout (``scripts/hold_correlation.py --margin 0`` on T6's sign-off sessions):

.. code-block:: text

    class                       buffers endpoints  sign-off would not need
    stream inputs                 599.0       285    236.0 (39%)
    SRAM inputs                     6.0         5      6.0 (100%)
    scan hops                      51.0        23      9.0 (18%)
    drain and egress                0.0         0       --
    the rest                       57.0        43     30.0 (53%)
    total                         713.0       356    281 (39%)

The repair still pads beyond sign-off's need, most on the stream inputs, where each input needs one or two buffers and the repair puts about two. T4 shows that repairing hold on the global routes' estimates does not cure it.

Not run: sign-off's other checks on the trials, and the own checks other than the clock, cell, latency and floorplan checks on T6, which all passed (SRAM clocks spread over 16.0 ps at SS against 40, launch registers at most 7.3 ps ahead, named ``u_wgt_ingress.wbuf_wr_data[3]``).

Note added at release 1.6: the router's own lines that this record quoted for T1's threshold swaps and T3's recovery round are kept in ``tools/logs/r24_router_messages.txt``. The trials' builds were not kept, so neither line could be read again from its log.

Note added at release 1.6: three trials were signed off in part, not four. T2, T3 and T6 each have a partial sign-off run with setup, hold, power and drop, which give the table's figures. T6 also had the ``--record`` run that wrote the grade's rows of the sign-off record.

Note added at release 1.6: T6's 43,502 placed cells is the total of the power table by group (``make power-breakdown``), which counts the ten SRAMs. The cell check counts standard cells without fill, taps and decaps, and printed ``cells-check: 43492 placed cells, -13.0% from 50000 (within 15%)`` on T6's layout, the figure that R25 gives for the same final DEF.
