Verification
============

The top-level testbench (``tb/gemm_slice_tb.sv``) drives ``gemm_slice`` through its ports only. It keeps every row and tile that the slice accepted and computes each expected result exactly, signed INT8 products summed in 32-bit two's complement, and checks every result beat against the outstanding pairs by (token, expert, pass), since the order of results is free. Its producer behaves as the cluster does: it fills free slots, routes each token to up to two experts, sends a tile for every (expert, pass) with outstanding pairs in expert order, and sets ``restart`` on the first beat of each stream after a core reset. A watchdog ends a run that stops making progress. The design's own assertions (the two latency bounds, lane and slot invariants, no read lost across a freeze) run inside every bench run, and the bench holds them off until the first reset has acted.

The reference model (``model/reference.py``) computes the same results from the same inputs, and ``model/schedule.py`` is the cycle model of the scheduling rules that set the row count.

Bench runs
----------

============================ ===========================================================================
Run (``+test=``)             What it covers
============================ ===========================================================================
``workload``                 a few hundred tokens, two distinct experts each, ``res_ready`` high; prints
                             ``FIGURE array_utilization_pct`` over the steady-state window
``backpressure``             ``res_ready`` low for stretches of every length, freezes at many step offsets
``underrun``                 tiles sent slowly, so the array waits for weights
``stalls``                   random gaps on every input stream and random ``res_ready``
``passes``                   several passes, left-behind pairs across a pass change, reuse of a pass number
                             after ``PASS_BUSY`` clears, both buffers holding spent tiles
``malformed``                every error case of the interface specification, each followed by good traffic
``resets``                   each reset alone in mid-row, mid-tile, mid-result and mid-transaction, both together,
                             at minimum length, stale beats held across a core reset, an access in the first
                             cycle after each reset
``reset_random`` (two seeds) the same from a random start state, with a reset in each cycle of a transfer between
                             the clocks
``csr``                      every register, reset values, write-one-to-clear, SLVERR, strobes, address and data
                             order, a read and a write of one register in one cycle
``freeze``                   ``res_ready`` held low a little longer than a group, so the array restarts at a
                             different step each time
``directed``                 a pair routed while its row loads, resets in scan mode, single pairs walking the banks,
                             the overdue rule at ``AGE_LIMIT`` 2
============================ ===========================================================================

All twelve runs take about 14 s together in the simulator that sign-off uses.

Mutants and coverage
--------------------

Sign-off's mutation check passes its bars. Three mutants of the current draw survive. Each is listed here because no port-level check has caught it yet:

- ``slot_table``: the reset value of one slot's row-complete flag inverted. The directed run covers slot 0 only, and the drawn mutant hits another slot.
- ``res_egress``: the skid buffer's valid held at 1 in the output register's load term. It changes the result register only while ``res_valid`` is low, which the specification leaves free, so no port-level check can see it.
- ``act_ingress``: the skid data load term stuck at 1. It has not been analysed yet.

Line and branch coverage pass the 90% bars.

Project checks
--------------

These cover targets that the sign-off command does not measure. Each exits non-zero on a miss and was seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - What it holds
     - Seen to fail on
   * - ``make flow-check``
     - no unconstrained endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply, after placement
     - an SDC without the scan output delays, a moved SRAM, a cut supply
   * - ``make layout-check``
     - outline, starting utilization, SRAM order and orientation, channels, keep-outs, pin sides and order, result lanes under their columns, routing layers, 16 chains within 5%
     - a flipped SRAM, swapped result pins, a pin on the wrong edge
   * - ``make scan-shift``
     - a pattern shifted through every chain of the final netlist
     - a chain broken by a tied input
   * - ``make x-check``
     - no control output unknown after both resets, four-state, on the RTL and the final netlist
     - an output register without its reset gating
   * - ``make latency-check``
     - every hop of the freeze and weight chains meets setup and hold at SS and FF in routed timing
     - a cut period, a renamed register
   * - ``make cells-check``
     - placed cells within 15% of 50,000
     - a target of 30,000
   * - ``make vt-check-final``
     - SLVT share at most 32%
     - a limit of 1%

Weaknesses
----------

- The unit test of the control units (``tests/unit/control_units.sh``) runs at the design's ``ROWS`` and passes with and without stress, in 91,000 and 162,000 cycles. The tile releases against the second rule that it used to report at 5 rows came from the arbiter's row-complete flag, which was taken from an empty lane's stale entry when a pair was pushed (design review finding T1). Its stale-head cases push such pairs after eight pushes through a lane and after a core reset. The case that starts a group on the stale count reaches the fault only at one tile-completion offset, so it sweeps seven offsets. The short form (``--short``, under a minute) is not yet part of ``make ci``.

- The bench cannot see ``CONFIG.AGE_LIMIT`` except through result timing, and checks the overdue rule only in the directed run.
- Error flags near a reset or a clear are accepted as set or not within 24 core cycles, because the specification gives no event latency.
- The scan shift simulation runs without real delays (a fixed clock-to-output on every flip-flop), so the lockup latch's hold margin is left to sign-off timing.
- The four-state check drives idle data inputs at 0, so an unknown on an idle bus is not tried.
- The latency check finds a gated end register through its clock gate's enable, and decides the capture edge from required times with a quarter-period allowance.
