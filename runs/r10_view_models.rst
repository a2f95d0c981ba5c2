R10: the timing models against flat timing
==========================================

In R09 the view check found 240 of 2,172 figures of the SS model and 151 of the FF model outside 2 ps or 2% of flat timing. This run settled the cause on R09's layout (the clean-clone build of commit 505d1f1) before any script was changed. ``make views-probe`` printed the same three reports in three sessions: the model writer's as R09 ran it (both modes, a scene each, the database's own timing state), one with the functional mode and one scene, and the view check's as R09 ran it (the layout from DEF in the open timer, the SDC copy without drivers and port delays). The writer's session and the single session each wrote an SS model.

What the reports show
---------------------

None of the three suspected causes moved a figure.

- Both modes loaded. The two models' tables are identical. Only the library header differs: the session with two scenes wrote ``nom_voltage : 0.70`` and ``nom_temperature : 25.0``, the typical corner's, into the SS model, and the single session wrote the SS library's 0.63 V and 100 C. R09's FF model also carried the typical conditions.
- Latency mixed between corners. Each session loads one corner's libraries, and the ``ctl_clk`` latency to ``u_csr_axil.irq_q`` was 145.7 ps (early) in the writer's session and in the check's.
- ``ctl_clk`` with no path from its master. Both timers warn, and both trace the latency from the ``ctl_clk`` pin with a source latency of 0, the same in the flat layout and in the model. The warning changes no figure.

Report 2 gives the same arrival at ``csr_irq`` in both timers:

.. code-block:: text

    writer's session    96.7    8.4  363.5 v csr_irq (out)       (early)   443.9 ^ (late)
    check's session     96.8    8.4  363.5 v csr_irq (out)       (early)   444.0 ^ (late)

but the check read 349.2 ps from the model's table, 14.3 ps early. The model's load axis is the output net's total capacitance, which starts at the pin's own 5.51 fF, and the check had looked the table up at the port's 10 fF alone. A cluster's timer adds the two, as the model timed in a wrapper shows (load 15.51 fF, early arrival 367.8 ps with the 11.8 ps slew of a driven clock pin). This explains every miss at the outputs, -6 to -20 ps.

Report 1 shows the second cause. The check's flat figures came from another timer, which reads some state-dependent arcs of the kit's AO and OA cells differently on the same layout and SDC:

.. code-block:: text

    writer's timer   58.1   39.2  252.8 v _49196_/Y (AO332x1_ASAP7_75t_SL)      hold slack +112.3
    open timer       75.9   52.6  118.4 v _49196_/Y (AO332x1_ASAP7_75t_SL)      hold slack  -17.3 (port delay 0)

The model is written by the writer's timer, so a flat figure from the open timer differs wherever such an arc lies on the worst path: the stream inputs' rising-data setup (about +4 ps, ``AO32x1``) and the ``csr_araddr`` and ``csr_arvalid`` hold requirements (up to +18 ps, ``AO332x1``). On R09's layout the two timers' flat figures differ beyond 2 ps or 2% on 131 of 2,168 figures at SS and 52 at FF, by up to 18.3 ps, and in every case the writer's timer gives the larger requirement, so its models err on the safe side of the open timer, which sign-off uses.

Derates
-------

Three models were written in one session from the same state, with the SDC's derates, with every derate set to 1.0, and with a late cell derate of 1.5. The clock-to-output tables were the same in all three, and the setup and hold tables changed (``act_data[0]`` setup at 0 ps: 87.12, 64.72 and 186.41 ps). The writer therefore leaves delay arcs underated, for the cluster to derate as a cell delay, and writes check arcs with the block's derates in. Timed in a wrapper, the model's ``csr_irq`` arc came out at 0.95 of the table, which matches flat timing because the block derates cells and wires alike. No port arc passes an SRAM: the timer found no path from a data input to an SRAM pin and none from an SRAM output to an output port, so the SRAM's own derate enters no arc of the models.

Fix
---

- The view check (``scripts/check_views.tcl``) runs in two sessions of the writer's timer at each corner. The first times the routed layout and saves its figures, and the second times the model as the one cell of a wrapper with the block's ports, so that its tables are looked up as a cluster's timer looks them up, derates included. It compares every path per endpoint and edge, with each input ideal (0 ps) and behind the specification's ``BUFx4_ASAP7_75t_L`` driver, and holds the model's nominal voltage and temperature to the corner's libraries. The resets' wire bound (``set_max_delay -ignore_clock_latency``) is left out on both sides, since no model arc can carry it. Every file is named by make.
- Each model is written from a session with the functional mode alone (``flow/views.tcl``).
- No constraint was changed for this. A ``ctl_clk`` created on its pin with the 0 to 60 ps window as source latency was weighed and left, because the generated clock is not a cause and its window is already timed as uncertainty between the two clocks.

.. code-block:: text

    check_views: SS pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ss.lib)
    check_views: FF pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ff.lib)

The largest difference left is 1.2 ps (``wgt_restart`` hold, 0 ps driver). The check was seen to fail on R09's SS model (typical nominal conditions), on a model with the ``act_data[0]`` setup table 5 ps high (two misses, +5.0 and +5.1 ps), and on LEFs with the ``csr_irq`` pin moved by 0.5 um or put on M4.

================================= ============== ==============
Figure                            R09 check      R10 check
================================= ============== ==============
figures compared, each corner     2,172          4,340
misses at SS                      240            0
misses at FF                      151            0
largest difference                -20.2 ps       1.2 ps
================================= ============== ==============

Not checked
-----------

The comparison runs in the writer's own timer, so a fault that timer shares between flat timing and the model would not show. The differences against the open timer are listed above and are not otherwise resolved. The models give no arc for the resets' wire bound, which the integration notes state.
