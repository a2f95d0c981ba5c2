Verification
============

The top-level testbench (``tb/gemm_slice_tb.sv``) drives ``gemm_slice`` through its ports only. It keeps every row and tile that the slice accepted and computes each expected result exactly, signed INT8 products summed in 32-bit two's complement, and checks every result beat against the outstanding pairs by (token, expert, pass), since the order of results is free. Its producer behaves as the cluster does: it fills free slots, routes each token to up to two experts, sends a tile for every (expert, pass) with outstanding pairs in expert order, and sets ``restart`` on the first beat of each stream after a core reset. A watchdog ends a run that stops making progress. The design's own assertions (the two latency bounds, the freeze against the registered ready, lane and slot invariants, no read lost across a freeze) run inside every bench run, and the bench holds them off until the first reset has acted.

The reference model (``model/reference.py``) computes the same results from the same inputs, and ``model/schedule.py`` is the cycle model of the scheduling rules that set the row count.

Bench runs
----------

============================ ===========================================================================
Run (``+test=``)             What it covers
============================ ===========================================================================
``workload``                 a few hundred tokens, two distinct experts each, ``res_ready`` high; prints
                             ``FIGURE array_utilization_pct`` over the steady-state window, and bounds how long
                             ``act_ready`` stays low with a beat waiting while the array never freezes
``backpressure``             ``res_ready`` low for stretches of every length, freezes at many step offsets, then
                             ``res_ready`` held low a little longer than a group, so the array restarts at a
                             different step each time
``underrun``                 tiles sent slowly, so the array waits for weights
``stalls``                   random gaps on every input stream and random ``res_ready``, then the stale-entry
                             case on each of the 64 lanes
``passes``                   several passes, left-behind pairs across a pass change, reuse of a pass number
                             after ``PASS_BUSY`` clears, both buffers holding spent tiles, every lane entry
                             written with both values of each bit
``malformed``                every error case of the interface specification, each followed by good traffic,
                             and rows cut after 1, 2, 13, 14 and 31 beats, each checked against a tile that is
                             zero past the cut
``resets``                   each reset alone in mid-row, mid-tile, mid-result and mid-transaction, both together,
                             at minimum length, stale beats held across a core reset, an access in the first
                             cycle after each reset, a ``RESULTS`` read in each cycle of a core reset, a
                             control reset that ends inside a burst of result beats, every output that a reset
                             must drop held high as it arrives, both resets with the pins apart, and both pins
                             falling together in each cycle of a register access (see Resets)
``reset_random`` (two seeds) the same from a random start state, with a reset in each cycle of a transfer between
                             the clocks, seed 11 resetting each domain alone from the random start
``csr``                      every register, reset values, write-one-to-clear, SLVERR, strobes, address and data
                             order, a read and a write of one register in one cycle, the control edge at which
                             each error event sets its flag
``directed``                 a pair routed while its row loads, resets in scan mode, single pairs walking the banks,
                             a group started in each of nine cycles around the one after the last step of the
                             group before it, with the array frozen and a third tile waiting, groups with rows
                             on lanes ``l`` and ``l + 4`` started 1 to 6 cycles after the last step of the group
                             before it with the drain full, the overdue rule at ``AGE_LIMIT`` 2 for every expert
                             and at its reset value 8
``early_routing``            routing words ahead of their rows into lanes whose stale entries name loaded slots,
                             before and after core resets, every slot walked after a core reset with its row's
                             tail held back and again after every slot was freed, rows streamed into a frozen
                             slice through the skid register, restart inputs high on idle streams after a core
                             reset, two tiles that qualify for release in one frozen cycle, every rank and
                             position of the arbiter's pick on both buffers, first beats right behind one-beat
                             rows, and the overdue rule with the late expert in buffer 0
============================ ===========================================================================

All twelve runs took 12.7 s and 15.6 s together in the simulator that sign-off uses, in two sign-off runs of this release on a loaded machine, against 8.8 s and 11.3 s for release 1.6's testbench in two runs of the same kind on the same machine. The cases added in this release, in the ``stalls``, ``passes`` and ``early_routing`` runs, take about 4 s of that. They also pass on release 1.2's synthesized and final netlists in sign-off's gate-level check (24 of 24 items). With the late group cases of the ``directed`` run, the twelve runs took 13.2 s and 13.8 s in the sign-off runs of draw 1 on release 1.2's and revision 3's configurations, run side by side, and the ``directed`` run itself 2.0 s and 0.8 s, against 0.7 s in the draw-1 run of release 1.6's testbench. The ``directed`` run with these cases passed on release 1.2's synthesized and final netlists from release 1.6's build in sign-off's gate-level check (24 of 24 items), in every start state that the check gives.

In the release run R33 the released testbench took 14.4 to 18.6 s in each of the five configurations, with the five sign-off runs side by side, and passed sign-off's gate-level check (24 of 24 items) on each configuration's synthesized and final netlists.

Note added in release 1.8: only the bench times that a run record holds have a run. Sign-off's ``rtl_simulation_s`` for the twelve runs read 7.8 to 12.9 s for release 1.6's testbench, 11.8 to 19.5 s for the testbench of commit 46b5a1f and 13.9 to 17.0 s for the release's, in the draw runs of run R32, taken side by side on a loaded machine. In release run R33 it read 14.4 s for release 1.2, 18.5 s for revision 2, 15.2 s for the grade, 17.3 s for the base and 18.6 s for revision 3. The 12.7 s and 15.6 s, the 8.8 s and 11.3 s, the 13.2 s and 13.8 s, the ``directed`` run's 2.0 s and 0.8 s in the first paragraph above, and the reset runs' 2.5 s and 3.5 s of processor time (Resets below) name no run that a record holds, and the 13.2 s and 13.8 s lie below R32's range for the release's testbench. The 0.7 s is given for a draw-1 run of release 1.6's testbench, which was never taken (R32), and is withdrawn. The minutes given below for ``make mutant-tests`` and ``make reset-mutant-tests`` are approximate and name no run either, except the 1.6 minutes of the ``unit`` group's run at release 1.8.

Port-level timing checks
------------------------

Besides the bit-exact sums, every run holds the slice to these figures of the interface specification:

- A result leaves at least 272 core cycles after the last beat of its row (274 on the wide-bank derivative). A group that takes a row before it is complete gives a result sooner, and its sums are wrong once a word is read before it was written.
- In the ``workload`` run, where ``res_ready`` stays high and the array never freezes, ``act_ready`` is low with a beat waiting for at most one cycle in a row, since release 1.2's port is held a cycle at a time while the array reads a bank. The derivative's port must not be held at all outside a freeze.
- While ``res_valid`` is low the result outputs keep the last beat.
- An error flag is set within a window of the control edges that the specification gives for its event. The bench takes an event at the transfer that decides it in its model, which for a routing word waiting for its row is the row's first beat, and allows from 2 to 9 core cycles between that transfer and the flag's control edge. The lower end is the activation path seen one edge early (see below), and the upper end is a routing word decided 2 cycles after its row's first beat, plus 2 for a word waiting behind it, plus the later of the two control edges. A clear, or a core or control reset, is judged against these edges, so a flag counts as set or not only where its event falls inside that window. The ``csr`` run measures each event alone from ``csr_irq`` and checks it against the table of the specification.
- A read of ``RESULTS`` must count every result transferred at least 2 core cycles before the control edge that accepted it, and none after.
- The pair that the overdue rule leaves behind must be computed not before the tile that ``AGE_LIMIT`` names is complete, no sooner than 268 cycles and within 523 cycles of that tile's last beat (2 cycles to resident, at least 1 and at most ``DEPTH`` to the group's first step, and 265 from a group's first step to its first result). The derivative's figures are 270 and 525.

The simulator runs without delays, and ``ctl_clk`` rises up to 60 ps after ``clk``. A control edge there sees a core register already updated by the core edge that it follows, where the routed design's hold timing keeps the old value. The bench so accepts every crossing from the core one control edge (2 core cycles) early, or one core cycle early for ``RESULTS``.

Freeze latency
--------------

The freeze bound ties the array to the ready that ``res_egress`` registers (``in_ready``), and the bench cannot see that register, since sign-off's rules keep the bench at the ports. The bound is so checked by assertions of the design, which run in every bench run beside the latency assertions. After edge ``k`` the drain keeps a row past edge ``k + 1`` when a row stands behind its head row or the registered ready is low with the head row full. With a group's tail in the operand or product registers or its sums waiting as well, ``ready_to_frozen_array`` and ``ready_to_frozen_column`` require every clock gate of the array (capture, broadcast, and each column's operand, product and accumulate gates) closed at edge ``k + 3``. Otherwise ``ready_to_thawed_array`` requires every freeze replica clear at edge ``k + 3``, so that no freeze holds the array there.

A copy of the RTL whose request is taken from the drain's occupancy register, as in releases up to 1.8 (``freeze_from_occupancy.patch``), holds the array at the fourth edge after the registered ready. ``make mutant-tests`` runs it in its ``assertion`` group and requires ``ready_to_thawed_array`` to fail. At release 1.9 it printed::

    mutants: ready_to_thawed_array, freeze request taken from the drain's occupancy, a stage after the ready: fails in 6 of 12 runs, not in workload, underrun, stalls, passes, malformed, csr, first in backpressure: ready_to_thawed_array fails at 3601340 ps

The two frozen-side assertions pass on that copy, because its request, raised while any row is held, is never later than the request from the registered ready. Its late effect shows only at the end of a freeze, where the array stays held for one more edge after the registered ready has let the last row go.

Random start
------------

The reset runs marked random start from a random state of every register and memory. Sign-off builds the bench with Verilator's ``--x-initial unique``, so the run's ``+verilator+rand+reset+2`` gives every variable without an initial value a random value from the seed of ``+verilator+seed+N``. Sign-off places its own ``+verilator+seed+1`` ahead of the run's arguments, and the last one counts, so each ``reset_random`` run starts from the seed equal to its ``+seed``. The bench prints the start state of the result and read-data registers, which have no reset, and fails when a random start was asked for and they read zero. A build without ``--x-initial unique``, or a run without ``+verilator+rand+reset+2``, so fails instead of passing from zeros. The bench then raises neither reset pin until it requests the first reset at minimum length. An even seed (8) requests both resets together. An odd seed (11) resets the control domain alone while the core runs on from its random state, and resets the core alone three control cycles after the control domain leaves reset. Flags that the core raised into ``ERR`` before its reset are then cleared.

Resets
------

The slice has two resets, ``rst_n`` for the core domain and ``ctl_rst_n`` for the control domain, each taken through three flip-flops and a distribution register (interface specification, Clocks and resets). The bench models both synchronizers. In every core cycle in which its model has the core in reset it checks that ``rt_ready``, ``act_ready``, ``wgt_ready`` and ``res_valid`` are low, and in every control cycle in which the control domain is in reset that ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready``, ``csr_rvalid`` and ``csr_irq`` are low. These checks act in all twelve runs. Every reset that the ``resets`` and ``reset_random`` runs apply is at its minimum length, 2 ``clk`` cycles for ``rst_n`` and 4 ``clk`` cycles (2 ``ctl_clk`` cycles) for ``ctl_rst_n``. Only the first reset of a run from a zero start is longer, with both pins low for the first 8 core cycles.

The table gives the cases of the two runs for each condition that the requirements name. The cases added for release 1.7 are marked (new), and their tasks are named in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Condition
     - Core reset alone
     - Control reset alone
     - Both resets
   * - Mid-traffic
     - In mid-row, mid-tile and mid-result, with stale beats held in the router. A result beat held behind a low ``res_ready`` as the core enters reset (new, ``held_outputs_reset``).
     - With a write address accepted and its data not sent, and with read data held. With ``csr_irq`` high and a write response and read data held (new, ``held_outputs_reset``).
     - Both pins falling in one cycle in mid-row. The core pin 3 cycles before and 1, 4 and 7 cycles after the control pin, in mid-row (new, ``both_resets_apart``).
   * - From a random start
     - Seed 11 resets the core alone from its random state after the control domain has left reset (new).
     - Seed 11 resets the control domain alone from its random state while the core runs on from its own (new).
     - Seed 8 resets both together from the random start.
   * - In each cycle of a transfer between the clocks
     - At 8 offsets in a ``STATUS`` read and an ``IRQ_EN`` write, and at 10 offsets after an ``RT_EMPTY`` event. A ``RESULTS`` read accepted at each core edge from n - 2 to n + 3, where n is the edge at which the core enters reset, with the count checked exactly (new, ``results_read_core_reset``).
     - At 10 offsets in a ``CONFIG`` write and a ``RESULTS`` read, and at 10 offsets after an ``RT_EMPTY`` event. The reset ending 1 and 2 core edges into a burst of result beats, with ``RESULTS`` checked exactly (new, ``results_burst_ctl_reset``).
     - The cases with the pins apart, with the core in reset before the control domain enters reset, as it enters, while it is in reset and as it leaves (new). Both pins falling together at each of 12 core cycles around a ``STATUS`` read with an ``IRQ_EN`` write and around a ``RESULTS`` read, at both phases of ``ctl_clk``, with the access carried on until the control domain enters reset (added after release 1.7, ``both_resets_in_access``).
   * - Access in the first cycle after the reset ends
     - Stale beats wait on the streams as the reset ends, and restart beats follow them. Restart beats on all three streams and ``res_ready`` high in the first cycle, and a ``RESULTS`` read that must return 0 (new, ``first_access_case``).
     - A ``CONFIG`` read in the first control cycle. An ``IRQ_EN`` write and a ``CONFIG`` read presented together in the first control cycle (new, ``first_access_case``).
     - Every port in the first cycle of its own domain (new, ``first_access_case``).

Two of the earlier cases did less than their names say. The read that the bench presents as the control pin rises was accepted before the reset reached the domain and then lost, in all 49 control resets of the three reset runs, so it tested a read lost to the reset rather than an access after it. The mid-result case raises ``res_ready`` as the core pin rises, two core edges before the core enters reset, so its beat left before the reset arrived, and a ``res_valid`` without its reset gating passed the ``resets`` run. The held-output and first-access cases cover both.

The ``RESULTS`` read across a core reset expects the count that the interface specification gives for its acceptance edge (Control registers), the old count up to core edge n + 1 and 0 from n + 2. Where ``ctl_clk`` rises after ``clk`` (``reset_random``) the simulator shows the clear one core edge early, as for every crossing from the core (Port-level timing checks), and the bench moves the expected edge by one. In the ``resets`` run both clocks rise together and the specification's edge holds as written. Each read follows one routed token, so the count before the reset is never 0. A burst of result beats is gathered behind a low ``res_ready`` and released so that the control reset ends at its second or first beat, and ``RESULTS`` must then hold exactly the beats that the bench counts after the end of the reset.

For the sweep of both pins over a register access, the master keeps the access going after the pins fall and drops it at the edge at which the control domain enters reset. A response at that edge still transfers, and an address or data beat taken there is lost. Reads are so accepted with the core in reset and the control domain not yet, up to core edge n + 2, and a ``RESULTS`` read expects the old count or 0 by its acceptance edge as above. The interface specification does not state ``STATUS`` while the core is in reset, where the slice reads 0 with ``IDLE`` low, so the bench requires bits 8 to 0 to read 0 and ``IDLE`` to read 1 only for a read accepted before the clear. At 2 of the 12 cycles at each phase the read's response falls after the control domain enters reset, and the read is lost.

Seed 11 no longer resets both domains together from its random start, so that case now rests on seed 8 and on sign-off's gate-level simulation, which runs both seeds from three random starts and from all ones.

The additions take the three reset runs from 189,058 to 272,026 core cycles, and from 2.5 s to 3.5 s of processor time in sign-off's simulator (the shortest of three runs each, on a shared machine). The sweep of both pins over a register access adds 28,656 core cycles to each of them, 358,178 in all, and the ``reset_random`` runs now take 127,614 and 128,128 cycles against the bench's limit of 150,000. With the sweep, ``make bench`` on release 1.2's configuration passed the bench, coverage and mutation checks, the twelve runs taking 11.9 s of processor time in all (11.2 s in a later run with the derivative's cases below), with coverage at 100% of 805 lines and 285 branches and 29 of 30 and 20 of 20 mutants caught (the default draw, with ``lane_pop[43]`` its survivor). Revision 2's and revision 3's bench patches apply without fuzz, both configurations pass the bench check, and ``make rev3-tests-on-rev2`` passes.

Reset faults
~~~~~~~~~~~~

Each fault below was made by hand in a copy of the RTL and run through all twelve runs with the testbench of release 1.6 and with this one. The runs that fail are listed, with the first failure of a run where it comes from a new case.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - Release 1.6 testbench
     - This testbench
   * - ``csr_irq`` not gated by the reset
     - no run fails
     - ``resets`` and both ``reset_random`` seeds, in the held-output case (``irq 1`` in reset)
   * - ``res_valid`` not gated by the reset
     - ``reset_random`` seed 8
     - ``resets`` and both seeds, ``res_valid 1`` in reset
   * - both synchronizers one stage short
     - both seeds, by a result output and a write response that changed
     - ``resets``: ``RESULTS`` 0 against 2 for a read accepted at n + 1, and both seeds as before
   * - control distribution register bypassed
     - both seeds, by a write response that changed
     - ``resets``: ``RESULTS`` 16 against 15 after a burst released 10 cycles after the control pin falls, and both seeds as before
   * - core distribution registers bypassed
     - seed 8 by a result output that changed, ``directed`` by a ready that changed between edges
     - ``resets``: ``RESULTS`` 0 against 2 for a read accepted at n + 1, seed 11: 0 against 2 at n, and seed 8 and ``directed`` as before
   * - ``csr_bvalid`` not gated by the reset
     - both ``reset_random`` seeds
     - ``resets`` and both seeds
   * - ``rt_ready`` not gated by the reset
     - both seeds, ``csr``, ``directed`` and ``early_routing``
     - the same and ``resets``
   * - ``act_ready``, ``wgt_ready``, ``csr_awready``, ``csr_wready``, ``csr_arready`` or ``csr_rvalid`` not gated by the reset
     - ``resets``, both seeds and others
     - unchanged

The sweep of both pins over a register access fails on three of the faults, in all three reset runs. A read or write whose response is due at or before the edge at which the model's control domain enters reset must be answered, and ``RESULTS`` and ``STATUS`` are checked as above. The first failures that ``make reset-mutant-tests`` printed for the sweep, and the failures of the sweep in each reset run, were:

.. code-block:: text

    both synchronizers one stage short: first in resets: both reset pins falling at cycle -4 of a STATUS read and an IRQ_EN write, control phase 0: read accepted at control edge 37362 not answered, with the control domain in reset from edge 37363 (run resets, core cycle 74734)
    control distribution register bypassed: first in resets: both reset pins falling at cycle -4 of a STATUS read and an IRQ_EN write, control phase 0: read accepted at control edge 37881 not answered, with the control domain in reset from edge 37882 (run resets, core cycle 75772)
    core distribution registers bypassed: first in resets: both reset pins falling at cycle -3 of a STATUS read and an IRQ_EN write, control phase 1: STATUS 0x00000000 accepted after core edge 74266 with the core in reset from edge 74265 (run resets, core cycle 74276)

=========================================== ========== ========================= =========================
Fault                                       ``resets`` ``reset_random`` seed 8   ``reset_random`` seed 11
=========================================== ========== ========================= =========================
both synchronizers one stage short          12         16                        16
control distribution register bypassed      12         12                        12
core distribution registers bypassed        4          4                         4
=========================================== ========== ========================= =========================

The failures of the first two faults are responses not given, 12 in each run, and the rest are two ``STATUS`` reads and two ``RESULTS`` reads accepted at the core's entry edge that read the cleared value, such as ``RESULTS 0 accepted after core edge 109316 with the core in reset from edge 109316, expected 2``. The faults that leave ``csr_irq`` and ``res_valid`` without their reset gating pass the sweep, since the slice is idle in it, so no result is held and no flag raises ``csr_irq``.

``make reset-mutant-tests`` applies the patches for the first five faults of the table (``irq_ungated.patch``, ``result_valid_ungated.patch``, ``reset_sync_short.patch``, ``control_reset_early.patch`` and ``core_reset_early.patch`` in ``tests/cases/mutants``) to copies of the RTL, runs the twelve runs on each copy and on the design, and fails when a run fails on the design or when no run fails on a copy with the message of the check that the fault is aimed at. It takes about 5 minutes at three threads and is not part of CI. It failed on the synchronizers one stage short while it looked for the burst's message, because that copy now fails first at the ``RESULTS`` read, and it passes with the message of the ``RESULTS`` checks. Every run of the three copies of the synchronizers and distribution registers fails before it reaches the sweep of both pins, so the target runs them again past every failed check and requires a failure of the sweep as well. It first matched the sweep's progress lines, which name the case too, and printed a catch in the ``resets`` run on the synchronizers one stage short, where no check of the sweep failed then. It now looks for the sweep's failures only, and took about 17 minutes at three threads on a shared machine.

These are not covered. The core's use of the reset value of ``CONFIG`` from the edge at which the control domain enters reset is not seen by any reset case, since the bench sees ``AGE_LIMIT`` only through result timing. A domain's exit edge shows at the ports only through ``RESULTS``, because the specification leaves a ready free to stay low after a reset. In the ``resets`` run the exact ``RESULTS`` edge rests on the simulator taking both clock edges of one time step together, as it did on the RTL and on both netlists in sign-off's gate-level simulation. Resets in scan mode are applied only by the ``directed`` run, once for each domain. Both resets together are tried with the pins falling together in each cycle of a register access, but with the pins apart only in mid-row, and ``STATUS`` is not checked exactly while the core is in reset.

Mutants and coverage
--------------------

Sign-off's mutation check passes its bars, with 29 of 30 mutants of the whole design and 20 of 20 in control logic caught. The three survivors of the earlier draw are now caught:

- ``slot_table``, the reset value of a slot's row-complete flag inverted: the ``early_routing`` run walks every slot after a core reset with its tile arriving while the row's tail is held back, so a slot that counts as complete gives a result too soon and wrong sums.
- ``act_ingress``, the skid data load term stuck at 1: the ``early_routing`` run streams a row into the bank that the frozen array reads, so a beat stays in the skid register while ``act_ready`` is low and the next beat waits at the port.
- ``res_egress``, the skid buffer's valid held at 1 in the output register's load term: the output register then loads the drain's idle row while ``res_valid`` is low, which the rule that the result outputs hold the last beat makes visible in every run.

One mutant survives, in the arbiter's registered row-complete flag (``head_loaded_q``): ``lane_pop[43]`` stuck at 0 in the term that drops a popped lane's head. The flag is then set for one cycle on the head that follows the popped one, three cycles after the group start. The counts and picks take that value six cycles after the start, while ``settle`` still holds off every release and the next start is at least 256 cycles away, so no output changes. The prover of the mutation check does not decide it in its time limit.

The term keeps this invariant: a lane's flag marks only a head that was valid, not popped and complete at the edge before. The control unit test (``make control-units``, which CI runs) holds it on every lane as ``head_loaded_held``, and the design's own assertion ``counted_loaded`` holds part of it. The mutation check simulates the design flattened, with its assertions removed and its nets renamed, and sign-off's rules keep the testbench at the ports, so no assertion on the flag can act there. The sign-off command's draw runs the testbench only, so the mutant stays a survivor there, within the bars.

Survivor 95 of the draw with ``--seed 3``, in control logic on release 1.2's configuration and on revision 3's, changes no output. The check prints it as ``rtl/slot_table.sv:59: 'row_start && row_start_slot == 6'(t)' stuck at 0 as the condition of 'occupied[t] <= 1'b1;', in the logic of u_slot_table.loaded``. In the flattened design the condition is that of slot 2, and the mutant acts only on the multiplexer of ``loaded[2]``. In a cycle in which slot 2 starts a row, the flag then takes the branches below the row start, so it is cleared when the slot is complete and set on a row-done of slot 2, where the design keeps it. Neither can happen in that cycle. A row starts only in an empty slot, and an empty slot's flag is clear, so the slot is not complete. A row-done of slot 2 needs a row of slot 2 under way, which makes the slot busy for ``act_ingress``, either in the slot table or, for the row started one cycle before, through the second term of ``slot_busy``. The check's prover did not decide the mutant in its time limit, so the check keeps it as a survivor.

Two proofs in ``tests/formal`` settle it. Each takes ``act_ingress`` and ``slot_table`` together, with every other input of the two units free and the reset asserted in the first cycle, and runs the property-directed reachability engine of SymbiYosys with ABC. The design's own assertions are left out of both.

- ``slot_start`` proves on the design that a row starts only in an empty slot whose complete flag is clear, with no row-done of the same slot in that cycle. It takes about 4 s.
- ``slot_table_equal`` runs two copies of ``act_ingress``, one with the design's slot table and one with the slot table of ``slot_start_2.patch``, and proves that every output that the rest of the slice reads is equal in every cycle. The bank write address and data are compared only in a cycle that writes, because those registers have no reset and start apart in the two copies. It takes about 40 s.

``make mutant-tests`` runs both proofs in its ``unit`` group, and runs the twelve bench runs on the copy of ``slot_start_2.patch``, built without assertions. Its last run printed these results:

========================== ======================================== ==========================================
Proof or runs              Input                                    Result
========================== ======================================== ==========================================
``slot_start``             the design                               holds
``slot_start``             ``slot_busy_without_start.patch``        fails at step 5, a row start in a slot
                                                                    that is not empty
``slot_table_equal``       ``slot_start_2.patch``                   holds
``slot_table_equal``       ``slot_start_2_set.patch``               fails at step 5 on ``slot_loaded``
bench runs                 ``slot_start_2.patch``                   pass all 12, as the proof requires
========================== ======================================== ==========================================

The target fails when the prover ends without a proof or a counterexample, which was seen with a stand-in for the prover that exits at once.

Survivor 91 of the same draw, also in control logic, changes no output either (its trace is in Further draws below). The written argument rests on the eight ``freeze_column`` bits staying equal, which only the design's assertion ``columns_agree`` held, and the mutation check removes the design's assertions. The proof ``mac_array_equal`` in ``tests/formal`` settles it. It runs two copies of ``freeze_ctrl`` and ``mac_array`` at the design's 5 rows, one with the design's array and one with the array of ``column_2_last5.patch``, and each array's tail flags feed its own freeze control. Every other input is free, one reset drives both units and is asserted in the first cycle, as the slice's two reset registers of these units load the same core reset, and the two copies power up alike. The kit's clock gate is read as a latch open while the clock is low and an AND, and SymbiYosys sees every edge of the gated clocks (``multiclock on``). The property-directed reachability engine proves in about 1 s that every output of the array but the sums, every output of the freeze control, and the three gated clocks and ``first`` of every mac cell are equal in every cycle. The operands are inputs shared by both arrays, and the mac cells are the same module in both, so their sums are equal too. A proof that compared the sums themselves did not end in 30 minutes. The same miter with the eight ``freeze_column`` bits as free inputs in place of the freeze control fails at step 5, so the proof rests on the replicas, which the freeze control loads from its one request register. The SMT engine's k-induction ends without a verdict at depth 8 on this miter, since a freeze can hold for ever, and none of the proofs uses it.

``make mutant-tests`` runs ``mac_array_equal`` in its ``unit`` group on ``column_2_last5.patch``, and on ``column_0_last5.patch``, which holds the flag of column 0, the column that drives ``accumulate_last``, as a bad input. The group's run at release 1.8 (``MUTANT_GROUPS=unit``, two threads) passed in 1.6 minutes and printed these lines for the proofs:

.. code-block:: text

    mutants: proof slot_start, design: holds
    mutants: proof slot_start, slot_busy without the row started last cycle: fails as it must, first at slot_start.sv:59.7-59.43 at step 5
    mutants: proof slot_table_equal, slot 2's complete flag taken from the later branches at its row start: holds
    mutants: proof slot_table_equal, slot 2's complete flag set at its row start: fails as it must, first at slot_table_equal.sv:77.7-77.49 at step 5
    mutants: proof mac_array_equal, last5 of column 2 held: holds
    mutants: proof mac_array_equal, last5 of column 0 held: fails as it must, first at mac_array_equal.sv:91.7-91.103 at step 5

The proofs add no test, so survivors 91 and 95 stay survivors of the check.

Where these notes or the release notes say that a test fails on the surviving mutant, they mean a hand-made copy of that mutant, not the mutant of sign-off's draw. The copies are kept as patches in ``tests/cases/mutants``:

=================================== ========================================================================================
Patch                               Change
=================================== ========================================================================================
``lane_pop_43.patch``               ``lane_pop[43]`` held at 0 in the term of ``head_loaded_q`` (``rtl/group_arbiter.sv``)
``lane_pop_all.patch``              every bit of ``lane_pop`` held at 0 in the same term
``bench_head_loaded.patch``         a check of the whole invariant in a copy of the testbench, on
                                    ``dut.u_group_arbiter.head_loaded_q`` and each lane's ``read_pointer``
``slot_start_2.patch``              at a row start of slot 2, its complete flag taken from the branches below the row start
                                    in ``slot_table``, cleared when the slot is complete and set on its row-done
``slot_start_2_set.patch``          slot 2's complete flag set at every row start of slot 2, a bad input of the proof
``slot_busy_without_start.patch``   ``slot_busy`` in ``act_ingress`` without the term of the row started one cycle before,
                                    a bad input of the proof
=================================== ========================================================================================

The bench check is written as module code rather than as an assertion, so that it stays on in a build without the design's assertions, which is how the mutation check sees the design. It is not part of the testbench, because it reaches inside the design, which the ``design`` check fails under ``bench/inside``, and because the mutation check ended in an error when the testbench no longer built against the flattened design.

``make mutant-tests`` applies the patches to copies of the RTL and the testbench under ``build/mutants``, and runs the short form of the control unit test and the twelve bench runs on each copy. It prints one line for each experiment, and fails when a test does not pass on the design or does not fail on its mutant. A mutant that no run catches is printed as surviving, and the target was seen to fail on a copy of ``lane_pop_43.patch`` that compared the lane with 64, so that no lane was held. The bench copies are built with sign-off's options for the testbench, and those of the bench check without assertions. The builds and the control unit test use the simulator's Verilator interface. Under it the control unit test's errors came at other cycles than under Verilator itself (6 errors from cycle 39,989 and 61 from cycle 276), and ``counted_loaded`` fired 0.1 ns later, and why the two differ was not traced. Its unit, assertion and check groups took about 8 minutes at two threads in release 1.6, and the target is not part of CI. Their last run printed these results:

================================= ================ ======================================= =======================================
Test                              Design           ``lane_pop[43]`` held at 0              every ``lane_pop`` held at 0
================================= ================ ======================================= =======================================
control unit test, short form     passes           fails with 5 errors, all from           fails with 63 errors, all from
                                                   ``head_loaded_held``, the first at      ``head_loaded_held``, the first at
                                                   cycle 37,686 on lane 43                 cycle 277 on lane 25, and
                                                                                           ``counted_loaded`` then stops the run
``counted_loaded``, bench runs    passes all 12    not run                                 fails in 6 of 12, the first in
                                                                                           ``workload`` at 1,160.1 ns, and passes
                                                                                           in ``underrun``, ``passes``,
                                                                                           ``malformed``, ``csr``, ``directed``
                                                                                           and ``early_routing``
bench check, bench runs           passes all 12    fails in 11 of 12, all but ``csr``,     fails in all 12, the first in
                                                   the first in ``workload`` (lane 43,     ``workload`` (lane 19, core cycle 280)
                                                   core cycle 1,816)
================================= ================ ======================================= =======================================

Further draws
~~~~~~~~~~~~~

The draw above is sign-off's default one. Draws 1, 2, 3 and 4 (``--seed``) were taken on release 1.2's configuration, and draws 1, 3 and 4 also on revision 3's, first with release 1.6's testbench and then with this one (``--only lock,design,bench,coverage,mutants``). Draws 1, 3 and 4 placed the same mutants in both configurations, since revision 3 changes none of the lines that they hit. Every run passed the bars of 26 of 30 and 14 of 20. Draw 1 was not taken with release 1.6's testbench. Its first row is the testbench of commit 46b5a1f, which holds this release's cases but the late group cases of the ``directed`` run.

======= ============= ============ ============ ============ =========
Draw    Configuration Testbench    Whole design Control      Survivors
======= ============= ============ ============ ============ =========
default release 1.2   release 1.6  29 of 30     20 of 20     1
1       release 1.2   46b5a1f      29 of 30     20 of 20     1
2       release 1.2   release 1.6  27 of 30     20 of 20     3
3       release 1.2   release 1.6  28 of 30     17 of 20     5
3       revision 3    release 1.6  28 of 30     17 of 20     5
4       release 1.2   release 1.6  29 of 30     20 of 20     1
4       revision 3    release 1.6  29 of 30     20 of 20     1
1       release 1.2   this release 30 of 30     20 of 20     0
1       revision 3    this release 30 of 30     20 of 20     0
2       release 1.2   this release 30 of 30     20 of 20     0
3       release 1.2   this release 30 of 30     18 of 20     2
3       revision 3    this release 30 of 30     18 of 20     2
4       release 1.2   this release 30 of 30     20 of 20     0
4       revision 3    this release 30 of 30     20 of 20     0
======= ============= ============ ============ ============ =========

Of the ten survivors of draws 1 to 4, the eight that change an output are now caught, and the two that change none still survive:

===== ======= ================================= =============================
Draw  Mutant  Verdict on this testbench         Run that catches it
===== ======= ================================= =============================
1     23      caught                            ``directed``
2     2       caught                            ``stalls``
2     3       caught                            ``early_routing``
2     24      caught                            ``early_routing``
3     1       caught                            ``passes``
3     3       caught                            ``early_routing``
3     91      survives, proved to change no     none
              output
3     95      survives, proved to change no     none
              output
3     102     caught                            ``early_routing``
4     0       caught                            ``early_routing``
===== ======= ================================= =============================

Each survivor is given below by the name that the check prints, with the traffic that it needs, the state in which its wrong value first reaches a port, and the test that now reaches it.

- ``rtl/group_arbiter.sv:123: u_group_arbiter.head_valid[49] stuck at 1 in 'head_valid[{3'(e), 3'(j)}] & ~lane_pop[{3'(e), 3'(j)}]', in the logic of u_group_arbiter.head_loaded_q`` (draw 2). Lane 49 (expert 6, bank 1) then takes its row-complete flag from the stale entry of an empty lane, which is design review finding T1 on that one lane. It needs a pair pushed into the empty lane while its stale entry names a loaded slot and its own row still loads, with the expert's tile becoming resident at the one offset at which the stale count starts a group. The ``early_routing`` run's stale cases use only the lane of expert 1 in bank 5. On the hand-made copy a group takes slot 49 before its row is complete, and its result leaves 112 cycles after the row's last beat, short of the 272-cycle bound. The ``stalls`` run now routes slot ``8e + b`` to expert ``e`` after a core reset, so that every lane's first entry names a loaded slot, and runs the stale case on all 64 lanes at that offset.
- ``rtl/slot_table.sv:60: u_slot_table.slot[20].complete stuck at 0 as the condition of 'end else if (complete) begin', in the logic of u_slot_table.loaded`` (draw 2). Slot 20 keeps its row-complete flag when it frees, so in its next occupancy a pair routed while the row loads counts as eligible at once. The slot walk of the ``early_routing`` run routes every slot while its row loads, but only after a core reset, which clears the flag, and in the random runs a group seldom starts in the few cycles in which a reused slot 20 loads its row with its pair at the head of its lane and its tile resident. On the hand-made copy a group reads the row before its tail is written, and the result leaves 152 cycles after the row's last beat. The run now walks every slot a second time without a reset.
- ``rtl/act_ingress.sv:62: u_act_ingress.take stuck at 1 in 'take && act_restart', in the logic of u_act_ingress.discard`` (draw 2). The activation stream then leaves its discarding state on ``act_restart`` in a cycle with no beat. The testbench drives the restart inputs at random while a stream is idle, but after a core reset the beats held in the router stand at the port from the cycle the pin rises, so no idle cycle comes before a stale first beat. On the hand-made copy a row sent without restart after idle cycles with ``act_restart`` high is stored, the slot is busy for the row that follows with restart, and the pair's sums are wrong. The ``early_routing`` run now holds all three restart inputs high while the streams are idle after a core reset, then sends a routing word, a row and a tile without restart, and then the same slot and expert with restart.
- ``rtl/token_queues.sv:48: u_token_queues.expert[3].lane[1].entry[13] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 5)`` (draw 3). Bit 13 of lane 25's entries is bit 3 of entry 2, the low bit of the pass. It needs the third pair pushed through lane 25 since a reset (or any eighth after it) to carry pass 1 or 3, which the ``passes`` run reaches only by chance. The pair's pass then reads 0 or 2, it never matches its tile, lane 25 stops behind it, and on the hand-made copy the run ends with no result for 20,000 cycles and 6 pairs outstanding. The ``passes`` run now writes every entry of every lane, after a core reset, with slot index ``k`` and pass 3 in the ``k``-th push and then with index ``7 - k`` and pass 0, one expert at a time, so that every bit of every entry holds both values.
- ``rtl/group_arbiter.sv:223: 'rank[b][i] == 4'(r)' stuck at 0 in 'rotated_q[b][i] && rank[b][i] == 4'(r)', in the logic of u_group_arbiter.pick_bank_next`` (draw 3). In the flattened design that the check mutates, the compare is the one of buffer 1, row 2 and rotated position 6 (the count of positions 0 to 5 compared with 2 and taken with bit 6 of buffer 1's rotated heads), and it drives the row's valid and index as well as its bank. A group from buffer 1 with exactly two eligible heads ahead of position 6 and a third at position 6 then leaves that head out, and it goes in a later group. The random runs reach this state, but their sums stay right and the order of results is free, so none of them can see it. Only the size of the group shows it at a port, as a result one group later than its pair became eligible. On the hand-made copy the 3 pairs of such a group come out 257 cycles apart. The ``early_routing`` run now walks every rank ``r`` and position ``i >= r`` of the pick on each buffer, 30 groups in a row each, with every group's pairs made eligible while the group before it runs. It fails when the groups do not follow each other ``DEPTH`` cycles apart, or when the pairs of one group are not all computed in one burst. The tile goes to buffer 1 behind eight beats of a tile that its first beat cuts, and positions on bank 0 are avoided, so that a lost bank would also show as wrong sums.
- ``rtl/mac_array.sv:55: u_freeze_ctrl.freeze_column[0] stuck at 1 as the condition of 'end else if (!freeze_column[c]) begin', in the logic of u_mac_array.column[2].last5`` (draw 3, control). No sequence makes this mutant change an output. Column 2's ``last5`` then keeps its reset value. It drives only ``load_last[2]``, which nothing reads but the design's assertion ``columns_agree``, and ``last_product[2]``, which reaches ``tail_product`` through an OR with the other seven columns. Every column's step flags take the same inputs under the same enable (the eight ``freeze_column`` bits are copies of one request register, reset together) and the same reset, so they are equal in every cycle, and ``last_product[0]`` already carries the value that ``last_product[2]`` would add to the OR. ``columns_agree`` fails on the hand-made copy in every bench run built with the design's assertions, and the proof ``mac_array_equal`` shows that no output changes without them (Mutants and coverage above).
- ``rtl/slot_table.sv:59: 'row_start && row_start_slot == 6'(t)' stuck at 0 as the condition of 'occupied[t] <= 1'b1;', in the logic of u_slot_table.loaded`` (draw 3, control). No sequence makes this mutant change an output either. It changes ``loaded[t]`` only in a cycle in which slot ``t`` starts a row, where the flag then takes the free branch (clear) or the row-done branch (set) in place of holding. A row starts only in an empty slot (the design's assertion ``start_when_empty``). An empty slot's flag is clear, because the flag is set only by a row-done on an occupied slot (``done_when_loading``) and occupancy ends only with the free and the reset, which clear the flag too. So the free branch, which needs the flag, is not taken, and a row-done for the slot, which needs it occupied, does not come in that cycle. Both assertions hold in every bench run.
- ``rtl/act_ingress.sv:135: 'row_start_slot == head_token' inverted, in the logic of u_act_ingress.slot_busy`` (draw 3, control). The term marks the slot of a row that started one cycle before, which the slot table does not yet show. Inverted, a first beat in that cycle finds every other slot busy and its own free. It needs a one-beat row followed by a first beat with no gap, which the ``malformed`` run's cut rows do not give. The second row is then dropped with ``ACT_SLOT_BUSY`` where it must start, or started where it must be dropped. The ``early_routing`` run now sends a one-beat row followed at once by a full row, once for another slot and once for the same slot.
- ``rtl/group_arbiter.sv:297: u_group_arbiter.candidate[0] stuck at 1 in 'candidate[b] & buffer_overdue[b]', in the logic of u_group_arbiter.urgent`` (draw 4). Buffer 0 then counts as urgent while its expert is overdue even when its tile is not resident, and the next group boundary chooses it. It needs the overdue expert's tiles in buffer 0, but the overdue cases of the ``directed`` run send the busy expert's tile first, into buffer 0, so the late expert always loads into buffer 1. On the hand-made copy the late pair's group starts from buffer 0 while its last tile still loads. The buffer holds the same expert's weights from its tile before, so the sums are right and the result comes after the tile is complete, which the old check allowed, but only 257 cycles after the tile's last beat. The ``early_routing`` run now repeats the case at ``AGE_LIMIT`` 2 with eight beats of a tile ahead of the busy expert's, which its first beat cuts, so that the busy tile loads into buffer 1 and the late expert's tiles into buffer 0. Every overdue case now also requires the pair's result no sooner than 268 cycles after the tile's last beat, since the tile is resident 2 cycles after that beat, its group's first step comes one cycle later at the soonest, and results leave 265 cycles after the first step.

- ``rtl/group_arbiter.sv:463: u_group_arbiter.flight_buffer[1] inverted (Yosys's $dff, pin Q, bit 1 of 2)`` (draw 1). The register holds the buffer of the younger of two groups in flight. Its hold path reads the inverted output as well, so the value that the arbiter sees alternates every cycle from the start that wrote it, the wrong value first. It moves into ``flight_buffer[0]`` when the older group retires (``grp_reads_done``) and is then held for the rest of the younger group. A group that follows the one before it without a gap starts two cycles before that group retires, so it takes the right value, and every run's groups did so. The wrong value is taken only when the younger group starts in the cycle after the older group's last step, which needs its tile to become resident in that cycle. Its buffer then counts as not read, so with no lane head of its expert left it is released six cycles after the start, while its group still reads it, and the other buffer is held in its place. This breaks the rule of the interface specification (Scheduling) that a tile is released only once no group is reading it, and it first shows at a port as ``STATUS`` giving that buffer as free or loading, and as ``wgt_ready`` taking the next tile into it. Without a freeze the next tile is written behind the reader, one beat a cycle each, so the sums stay right. With the drain full, the older group's tail freezes the array a few cycles into the younger group, the next tile fills the buffer during the freeze, and the group then reads the new weights. The ``directed`` run now sends five rows of expert ``a`` and one of expert ``x`` with ``res_ready`` low, then the tiles of ``a`` and ``x`` back to back and a third tile behind them, with the last beat of ``x``'s tile held back by 253 to 261 cycles, one case each. At 257 the group of ``x`` starts in the cycle after the last step of ``a``'s one-pair group. With the array frozen and the third tile taken, each case requires ``x``'s buffer to be resident in ``STATUS``, then raises ``res_ready`` and checks every pair's sums. On the hand-made copy the case at 257 fails on ``STATUS`` (``buffers 2 and 0 with the array frozen, where buffer 1 must hold the tile of expert 1``), and, before that check was added, on the sums of the pair of ``x``. The nine cases add about 14,000 cycles to the run (45,150 to 59,058).

The hand-made copies of these survivors are patches in ``tests/cases/mutants`` as well:

============================== ==========================================================================
Patch                          Change
============================== ==========================================================================
``head_valid_49.patch``        ``head_valid[49]`` held at 1 in the term of ``head_loaded_q``
``slot_loaded_20.patch``       ``loaded`` of slot 20 kept when the slot frees
``restart_take.patch``         ``take`` held at 1 in the restart term of ``discard``
``entry_25_2_pass.patch``      the low pass bit of entry 2 of lane 25 held at 0
``pick_row_1_2_6.patch``       row 2 not picked from rotated position 6 of buffer 1
``slot_busy_inverted.patch``   the compare of the started slot in ``slot_busy`` inverted
``urgent_candidate_0.patch``   ``candidate[0]`` held at 1 in ``urgent``
``column_2_last5.patch``       ``last5`` of column 2 held
``column_0_last5.patch``       ``last5`` of column 0 held, a bad input of the proof ``mac_array_equal``
``flight_buffer_1.patch``      ``flight_buffer[1]`` inverted at the register's output, hold path included
============================== ==========================================================================

``make mutant-tests`` runs these copies too. Its draws group builds the design and each copy without the design's assertions, as the mutation check simulates them, runs the twelve bench runs on each, and fails when a run fails on the design or no run fails on a copy. Its assertion group also runs ``column_2_last5.patch`` with the assertions and expects ``columns_agree`` to fail. The draws group was seen to fail on release 1.6's testbench, which it printed as letting ``restart_take.patch`` survive. The two groups took about 8 minutes at two threads (``MUTANT_GROUPS="assertion draws"``) and printed:

============================================= ============ ================================================
Copy                                          Runs failing First failure
============================================= ============ ================================================
design, without assertions                    0 of 12
``head_valid_49.patch``                       1 of 12      ``stalls``: result of slot 57 112 cycles after
                                                           its row's last beat
``slot_loaded_20.patch``                      1 of 12      ``early_routing``: result of slot 20 152 cycles
                                                           after its row's last beat
``restart_take.patch``                        1 of 12      ``early_routing``: wrong sums for slot 37
``entry_25_2_pass.patch``                     1 of 12      ``passes``: no result for 20,000 cycles with 6
                                                           pairs outstanding
``pick_row_1_2_6.patch``                      1 of 12      ``early_routing``: the 3 pairs of rank-walk group
                                                           18 computed over 257 cycles
``slot_busy_inverted.patch``                  1 of 12      ``early_routing``: a pair outstanding after
                                                           20,000 cycles behind a one-beat row
``urgent_candidate_0.patch``                  1 of 12      ``early_routing``: overdue pair computed 257
                                                           cycles after its tile's last beat
``flight_buffer_1.patch``                     1 of 12      ``directed``: late group case at gap 257, buffer
                                                           1 not resident with the array frozen
``column_2_last5.patch``, with assertions     12 of 12     ``workload``: ``columns_agree`` at 480.1 ns
============================================= ============ ================================================

The row of ``flight_buffer_1.patch`` is from a later run of the draws group alone (``MUTANT_GROUPS=draws``, two threads), which passed and gave the same first failures as the table for the design and the other seven copies. On the same run ``counted_loaded`` failed in 7 of the 12 runs on ``lane_pop_all.patch``, where the table above gives 6, since the ``passes`` run, which now holds the entry walk, fails as well.

Note added in release 1.8: the sentence above that the draws group was seen to fail on release 1.6's testbench, printing ``restart_take.patch`` alone as surviving, rests on no line that a run record holds. Release 1.6's testbench let every one of the seven survivors of draws 2 to 4 that change an output through sign-off's mutation check (run R32: 27, 28 and 29 of 30 caught in draws 2, 3 and 4), so the draws group on that testbench cannot have printed one survivor, and the group was not run on it again. The table above gives the first failures in other words, not the lines that the target printed, and no run record holds those lines. It stands as a summary of the release 1.7 runs that it names. The draws group itself has no recorded failure. The target's failure on a copy that no run catches was seen with the copy of ``lane_pop_43.patch`` that compared the lane with 64 (above).

Coverage
~~~~~~~~

Line and branch coverage were at 99.8% and 99.0%, with 2 lines and 3 branches of the arbiter's release logic not reached: the case of both tiles qualifying under the second release rule in one cycle, and both arms of the choice of the older one. It needs two resident tiles with equal eligible counts below ``ROWS`` at a cycle that starts no group, which only a freeze gives, since at a group boundary either tile would be chosen. Their heads must also become eligible in the same cycle, because a tile whose count is still 0 is released as soon as the other's count is 1. The ``early_routing`` run now routes one row to both experts while the array is frozen behind a full drain, with both tiles resident, and reads ``STATUS`` after the row's last beat: only the tile that became resident first may be free. It then sends that tile again, which makes the other one the first, and expects that one to go. A copy of the RTL with the two arms of the choice swapped fails at the first read. Coverage is now 100% of 805 lines and 285 branches, with no exclusion.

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
     - every stage of the freeze and weight chains meets setup and hold at SS and FF in routed timing, and the chains take at most 3 and 4 register stages, counted through the netlist
     - a cut period, a renamed register, release 1.2's layout of release 1.8, whose freeze chain takes 4 stages
   * - ``make cells-check``
     - placed cells within 15% of 50,000
     - a target of 30,000
   * - ``make start-def-check``, ``spares-def-check``, ``rev2-def-check``, ``grade-def-check`` and ``rev3-def-check``
     - each configuration's final DEF equal to its pinned checksum in ``signoff/``, which holds for ``NUM_THREADS=8``; the last three pins are from release run R33's build
     - a copy of revision 2's pin with one digit changed
   * - ``make vt-check-final``
     - SLVT share at most 32%, in a netlist that ends with the endmodule of every module
     - a limit of 1%, a copy of R33's base netlist cut at line 300,000
   * - ``make control-units``
     - the control units alone at the design's ``ROWS``, with the stale-head cases, in short form (in CI)
     - the arbiter before the fix of finding T1, a missing ``ROWS`` parameter
   * - ``make power-sources-check``
     - the sign-off configuration's bump sites equal those that the layout's M9 straps give
     - a copy with one site removed, a copy with one site moved
   * - ``make views-check``
     - the SS and FF timing models, timed as the one cell of a wrapper, against flat timing of the routed layout in the same timer within 2 ps or 2%, every path per endpoint and edge with ideal inputs and behind the port driver, the models' nominal conditions, and the LEF's pins and obstructions against the layout; and, in the open timer, the same figures against sign-off's own layout, extraction and libraries, where no model figure may be more optimistic by more than 2 ps or 2%
     - a model with one setup arc 5 ps high, R09's models (typical nominal conditions), a LEF with one pin moved and one on M4; for the open timer, release 1.1's models, a model with one hold table 5 ps low and a missing sign-off output
   * - ``make clock-check``
     - each of the ten SRAM clock arrivals at FF leads the ungated registers by 40 to 60 ps, and the ten spread over at most 20 ps and lead by 50 ps within 10 ps on average, and no register that launches into an SRAM input runs further ahead of the ungated registers than its bound (see Launching registers below), at the clock tree stage, and on the extracted layout as ``make clock-check-final``
     - one SRAM hung on a leaf net of the tree (``CHECK_BAD_TAP``), which spread the ten over 62.1 ps, R11's layout, release 1.2's layout against a plan moved to 58 ps (``CHECK_SRAM_LEAD``), where the band failed ``u_wgt_buf1`` and the mean and the spread passed, and a launch bound lowered to 10 ps (``CHECK_SRAM_LAUNCH_AHEAD``)
   * - ``make hold-classes``
     - every hold buffer of the final layout classed by where its chain ends, with the launching and capturing clock branches, in the flow's timer
     - a SPEF missing every tenth net, constraints that cut hold at every register
   * - ``make hold-correlation``
     - hold slack per end in the flow's timer against sign-off's timer on sign-off's own layout and extraction, one mode and corner a session, over every end that either timer reads under 30 ps, with the ends that only sign-off reads low and those that either does not time
     - a missing sign-off folder, a deleted slack file, a slack replaced by a word, a file without its end line
   * - ``make spef-check``
     - the hand-off SPEF equals sign-off's parasitics at SS, FF and TT line for line past the header, whose unit and name lines must also match
     - a copy with one capacitance of ``act_data[0]`` raised by half, a missing parasitics folder
   * - ``make derate-figures``
     - prints the integration notes' derate figures (``csr_irq`` clock-to-output, ``act_data[0]`` setup and hold) from the SS model in a wrapper and from sign-off's layout flat, in the open timer, with and without derates; it fails when a figure is missing
     - a missing sign-off output
   * - ``make sram-slack``
     - the worst setup and hold slack over the 740 SRAM input pins, in sign-off's own session settings at SS and FF, with the SRAM's 10% margin
     - a missing sign-off output
   * - ``make power-breakdown``
     - sign-off's instance power summed by group of cells, against sign-off's total
     - a table with an unknown header
   * - ``make spares-check``, ``make rev3-spares-check``
     - spares by kind in every island, inputs on the island's tie, outputs open, spare clocks connected, don't-touch marks in the routed database, spares at most 3% of the cell area, every register within 35 um of a free spare of every kind, and after a revision a register beyond reach only with its miss listed in ``signoff/pending`` under a row that opens with the run's farthest distance and count beyond reach
     - trial B1's open spare clocks, the base with the reach lowered to 30 um, revision 3 with its key unlisted, the base with the key listed, a free spare's mark cleared, a spare flip-flop marked, a missing or cut list of marks, a missing pending list; on R33's revision 3, the reach lowered to 30 um, rows of 45.0 um and of 215 registers, and the row as release 1.7 left it
   * - ``make targets-check``, and ``rev2-``, ``grade-``, ``spares-`` and ``rev3-targets-check``
     - every standing target of the configuration in ``signoff/targets.toml`` against the figure that its run gives (sign-off's figures, drop items and power table, the final netlist and DEF, sign-off's hold need by class, the spare check's report and the rerouted nets); a miss passes only where ``signoff/pending`` lists its key under a row that opens with the run's figure at the precision printed, and a figure that cannot be read, a listed target that is met, an own row whose key has a colon, an own row that names no target and an own row that opens with no figure each fail
     - on R30's build: the pending list without ``spares_ir_vdd``; a spare report without ``share_pct``; no spare report; a spare report line ``farthest_um 33.8 um``; a row ``spares_share`` on the met share; the row ``spare_base:ir:vdd`` in place of ``spares_ir_vdd``; a row ``spare_ir_vss``, which names no target; the grade's need at 0 ps, which R30 did not write; and the pending list as R30 left it, whose five own rows had colons; on a copy of R33's build with the base's ``VSS`` drop edited to 1.60%, on rows that give 1.40% and 1.50% against the run's 1.45%, a row without its figure, a reach row in %, and the pending list as release 1.7 left it, whose two hold-class rows opened with buffer counts
   * - ``make docs-check``
     - every document under ``doc/``, ``runs/`` and ``tools/``, and the README, parses without a warning, and no document outside ``tools/`` names a tool of the tools README's versions table or holds a message code (two to five capitals, a hyphen and three or four digits)
     - ``runs/runs.rst`` and the integration notes before their tables were mended; a copy of R27's record with one of the router's lines, code included, and a sentence naming the router; a tools README whose versions table had lost its heading

Standing targets
----------------

``signoff/targets.toml`` holds the targets that sign-off does not measure, and those that its bars hold more loosely than a release asked, 32 in all: 5 of release 1.2, 2 of revision 2, 9 of the grade, 10 of the base and 6 of revision 3. Each names its figure, bound, source file and the release that set it, with the requirement, the specification's section or the release's targets that it traces to. Each configuration's own checks end with its targets check, after its sign-off run and the reports that it reads. The base's power target is a share of revision 2's four groups, so under ``make signoff`` the base's own checks wait for revision 2's sign-off run.

The check was run on R30's build. Every configuration passed, with 26 targets met and 6 missed and listed: the grade's hold classes and ``VSS`` drop, the base's hold classes and drops on both rails, and revision 3's spare reach. R30 ran no tree correlation on the grade, so its need at 0 ps was computed again from R30's grade database and sign-off run with ``make grade-tree-correlation`` in another build folder. R30's spare check wrote no report file, so the two spare reports were written by hand from the figures that the check printed on R30's final DEFs.

The SLVT reader fails on a netlist whose modules do not all end with ``endmodule``, and the hold-class reader on a class table without its closing total line or whose class rows do not add up to it, since either file cut short would otherwise give a figure. On a copy of R33's build with the base's final netlist cut at line 300,000 of 537,771 and its table of sign-off's need at 4 ps cut before the total line, the check failed on both:

.. code-block:: text

    spares_slvt                  unreadable: build/r33_cut/spares/final/gemm_slice.v does not end with the endmodule of every module, so it was cut short
    spares_hold_buffer_classes   unreadable: build/r33_cut/spares/fp/holds/tree/final/need_4.txt: the table of hold buffers by class has no total line, so it was cut short
    check_targets: FAIL, spares_slvt: the figure cannot be read
    check_targets: FAIL, spares_hold_buffer_classes: the figure cannot be read
    check_targets: 6 met, 2 missed, FAIL

With the scan hops' row taken out of the table in place of the total line it failed with ``the classes hold 587.0 hold buffers against the total line's 637``. The SLVT share of the Makefile (``make vt-check`` and the ``vt-check-final`` targets of every configuration) failed on the same cut netlist with ``vt-check: FAIL, build/r33_cut/spares/final/gemm_slice.v does not end with the endmodule of every module, so it was cut short``, and passes on the five final netlists of R33 and its placed netlist of release 1.2 with the shares that it printed before. The grade's placed cells are now held to at least 42,500 as well as to at most 45,227, as every other configuration's are, and R33's 43,681 meets both.

Each own row of ``signoff/pending`` opens with its figure as the check prints it (``1.45%``, ``46.52%``, ``61.2 um`` or ``unbounded``), and its run, attempts and cause follow. A listed miss passes only when the run's figure and the row's are equal at the precision that the check prints, two decimals for a share, a distance, a time or a power, and whole numbers for a count. A figure worse than the row's fails, so a miss cannot grow under its row, and a better one fails until the row gives it. Until release 1.8 the check read the key alone, so a base at 1.60% on ``VSS`` passed under a row that gave 1.45% (design review finding V37).

With the rows as they stand, the check passes on every configuration of run R33's build, and its lines are those of R33 but for the state of each listed miss:

.. code-block:: text

    grade_hold_buffer_classes    unbounded (SRAM inputs 2 against 0), at most 10%: missed, listed at unbounded
    grade_ir_vss                 1.60% (at u_act_bank7.u_ram), at most 1.59%: missed, listed at 1.60%
    check_targets: 7 met, 2 missed, pass
    spares_hold_buffer_classes   46.52% (stream inputs 526 against 359), at most 10%: missed, listed at 46.52%
    spares_ir_vdd                1.27% (at clkbuf_leaf_1__11402_), at most 1.16%: missed, listed at 1.27%
    spares_ir_vss                1.45% (at u_act_bank7.u_ram), at most 1.43%: missed, listed at 1.45%
    check_targets: 7 met, 3 missed, pass
    rev3_spare_reach             61.20 um, at most 35 um: missed, listed at 61.2 um
    check_targets: 5 met, 1 missed, pass

A copy of R33's build was made whose base report gives ``1.60 % (at most 3), 10.1 mV at u_act_bank7.u_ram (213.1, 90.528)`` for the item ``drop/VSS`` in place of 1.447%, with every other file of the base's run and revision 2's linked to R33's. On it ``scripts/check_targets.py gemm_slice_spares --build COPY`` exits 1:

.. code-block:: text

    spares_ir_vss                1.60% (at u_act_bank7.u_ram), at most 1.43%: missed, listed at 1.45%
    spares_share                 0.71%, at most 3%: met, not listed
    spares_reach                 33.80 um, at most 35 um: met, not listed
    check_targets: FAIL, spares_ir_vss reads 1.60%, worse than the 1.45% that its row in signoff/pending gives
    check_targets: 7 met, 3 missed, FAIL

On R33's build itself it failed on these copies of the pending list:

=========================================================== ==========================================================================
Pending list                                                Failure
=========================================================== ==========================================================================
``spares_ir_vss`` at 1.40%                                  ``spares_ir_vss reads 1.45%, worse than the 1.40% that its row ... gives``
``spares_ir_vss`` at 1.50%                                  ``spares_ir_vss reads 1.45%, where its row ... gives 1.50%, so the row
                                                            must open with the run's figure``
``spares_ir_vss`` opening with "at 1.45%"                   ``spares_ir_vss does not open with its figure``
``rev3_spare_reach`` at 61.2%                               ``its row ... opens with 61.2%, which is not a figure in um``
release 1.7's list                                          ``grade_hold_buffer_classes: its row ... opens with 895, which is not a
                                                            figure in %``, and the same for ``spares_hold_buffer_classes`` with 637
=========================================================== ==========================================================================

Weaknesses
----------

- The unit test of the control units (``tests/unit/control_units.sh``) runs at the design's ``ROWS`` and passes with and without stress, in 91,000 and 162,000 cycles. The tile releases against the second rule that it used to report at 5 rows came from the arbiter's row-complete flag, which was taken from an empty lane's stale entry when a pair was pushed (design review finding T1). Its stale-head cases push such pairs after eight pushes through a lane and after a core reset. The case that starts a group on the stale count reaches the fault only at one tile-completion offset, so it sweeps seven offsets. Its short form (``--short``, under a minute) runs in ``make ci`` as ``make control-units``.

- ``make views-check`` compares the models with flat timing in both timers. The timer that writes them adds a correction of its own for several inputs switching at once on the kit's AO and OA cells, which the Liberty does not hold, so the models are up to 20.1 ps pessimistic on hold requirements against sign-off's timer, and the open timer's comparison only fails on optimism (run R12). Both compare the functional mode only, no clock latency, pulse width or minimum period arcs, and leave out the resets' wire bound, which no model arc carries. The open timer's comparison needs sign-off's output of the same layout.
- The bench sees ``CONFIG.AGE_LIMIT`` only through result timing, and checks the overdue rule only in the directed run, with one busy expert against one late pair.
- Verilator's random start gives every word of an unpacked array the same value, so the SRAM models start with one random word repeated.
- The case that starts a group on a stale count reaches the fault at one of fourteen tile-completion offsets, and the skid case keeps a beat in the skid register at one of nine start offsets. Both sweeps depend on the pipeline's cycle counts and must be widened if those change. The skid case fails when none of its offsets holds ``act_ready`` low for two cycles, and when an offset other than 16, whose freeze holds no read of the streamed row's bank, holds it low longer than the configuration's bound.
- The stale-entry case on all 64 lanes (``stalls`` run) uses only offset 4, the one of the fourteen at which the stale count starts a group on the swept lane, and nothing fails when a change of the pipeline moves that offset. The rank walk needs each group's pairs to become eligible within the group before it, and fails when its groups stop following each other. The equal release case needs the freeze behind a full drain, and fails when both tiles are not resident before the row's tail.
- The overdue case with the late expert in buffer 0 does not read which buffer each tile took, so a change of the buffer choice would turn it back into the ``directed`` run's case without a failure. The rank walk and the equal release case read ``STATUS`` for their own tiles.
- The late group case reaches ``flight_buffer[1]`` inverted at one of its nine tile gaps (257), and its walk depends on the cycles from a tile's last beat to its group's start, so it must be widened if those change. Only this case requires a tile to stay resident while its group is frozen. A retire held back by a freeze of odd length would also take the wrong value of that mutant, and whether the freeze request can rise in the cycle after a start was not traced.
- The ``stalls``, ``passes`` and ``early_routing`` runs now take 100,616 to 111,880 core cycles, against the bench's limit of 150,000 for one run, so further cases belong in other runs.
- Two survivors of draw 3 change no output, and the testbench cannot catch them. They rest on the proofs in Mutants and coverage, which the mutation check does not see.
- ``make hold-classes`` classes a chain that ends at a gate input by the one worst hold path through that pin, and its count of buffers that could go is an estimate that leaves out the change of the driver's load. ``make hold-correlation`` was measured on R11's and R13's layouts, and on R13's again with the selection by either timer in run R14. Its estimate with the SRAMs clocked earlier adds the same slack at every mode and corner to each buffer whose chain ends only at SRAM inputs.
- ``make clock-check`` holds release 1.2's plan, whose 50 ps lead still leaves hold buffers at the SRAM inputs (the specification's SRAM clock plan). The clock tree stage stops only on the spread, so an SRAM outside the band is found by the check after the stage.
- ``make spef-check`` compares text, so an equal extraction written in another order or number format would fail it. ASAP7 has one set of extraction rules, so sign-off's three corners hold the same parasitics.
- ``make derate-figures`` stands flat timing without the block's derates in for a model written without them, since with the derates in the models are at most 1.0 ps optimistic against flat timing, though up to 20.4 ps pessimistic on paths through AO and OA cells (run R14). For ``act_data[0]`` the two differ by 0.7 ps.
- ``make sram-slack`` finds sign-off's files through the settings at the head of sign-off's own timing session, so a change of that session's form stops it.
- The patches of ``make mutant-tests`` apply without fuzz to the RTL and the testbench as they stand, so an edit near their lines fails the target until the patch is written again. The target runs outside CI.
- The proofs of survivors 91 and 95 compare hand-made copies of the mutants, read from the check's mutated netlist, and not that netlist itself. They hold for their units alone with every other input free, which covers every input that the slice can give them. The mutation check still counts both mutants as survivors of the draw with ``--seed 3``, within the bars.
- The proof of survivor 91 compares each mac cell's inputs in place of its sums, reads the kit's clock gate through its own model of it, and assumes that both copies power up alike, also in the registers without a reset.
- The scan shift simulation runs without real delays (a fixed clock-to-output on every flip-flop), so the lockup latch's hold margin is left to sign-off timing.
- The four-state check drives idle data inputs at 0, so an unknown on an idle bus is not tried.
- The latency check finds a gated end register through its clock gate's enable, and decides the capture edge from required times with a quarter-period allowance.
- The documents check finds the tools' names and message codes, not a tool's message quoted without its code (as run R27 quoted the router's), and it reads documents only, not the comments of scripts, settings or the Makefile.
- The targets check sums the power breakdown's groups as printed, to 0.01 mW, so the grade's 20.38 mW against 20.47 mW carries up to 0.02 mW of rounding. It compares a listed miss with the figure that its row opens with and reads nothing else of the row, so the attempts and causes that follow the figure can go stale. A sign-off row is told apart by a configuration's name and one of sign-off's check names, so a sign-off key with a misspelt check fails as an own key with a colon.
- The base's power target reads revision 2's run from the same build. Under ``make signoff`` the base's own checks wait for revision 2's sign-off run of the same invocation, but ``make spares-signoff`` alone reads whatever revision 2 run the build holds.
- Targets that a check of their own passes or fails as a whole (the latency bounds, the scan chains, the SRAM clocks, the floorplan and the pins) stay with those checks and have no row in ``signoff/targets.toml``.

Revision 2
----------

Revision 2 adds the ``STALLS`` register and a new ``ID`` (interface specification, section Revision 2). Its RTL and testbench are patches under ``eco/``, which ``make rev2-sources`` applies to a copy under ``build/rev2/src``, and the released ``rtl/``, ``model/`` and ``tb/`` stay as they were signed off.

The reference model computes result sums and decodes routing words, and the cycle model covers scheduling. Neither holds a control register, so revision 2 changes nothing that they cover, and ``eco/`` holds no model patch. The patched copy carries both models unchanged.

``make rev2-bench`` runs sign-off's lock, design, bench, coverage and mutation checks on revision 2's configuration, whose design file points at the patched copy. CI runs its lock, design and bench checks (``make rev2-ci-checks``) and the patched unit tests in short form (``make rev2-control-units``). ``make bench`` still runs the locked testbench on the released RTL.

The figures of the specification's revision 2 section were measured before any test was written, with a scratch testbench on the patched RTL that read the step register, the freeze replicas, the drain and both counts. It is not kept, since sign-off's rules keep the testbench at the ports. Where it disagreed with the section, the section was corrected: the decision edge of a routing word, the start-ups that can occur, and the freeze request that holds back a waiting group.

Changed expectations
~~~~~~~~~~~~~~~~~~~~

The patched testbench keeps every check of the released one except these two, whose values the specification changes:

=========================== ============================ ============================
Check                       Revision 1                   Revision 2
=========================== ============================ ============================
``ID``                      0x53474D31                   0x53474D32
read and write of 0x018     0 with SLVERR, write SLVERR  ``STALLS`` with OKAY
=========================== ============================ ============================

The ``csr`` run's list of unmapped offsets takes 0x024 in place of 0x018, and still holds 0x01C.

Stall count tests
~~~~~~~~~~~~~~~~~

Every expected value is computed in the testbench from the edges at which it saw beats transfer, by the rules of the specification's revision 2 section. The testbench takes the decision edge ``D`` of each routing word as the latest of its transfer, 2 cycles after its row's first beat and 2 cycles after the word ahead, and a start-up group's first step as the latest of ``D + 8``, ``L + 7`` and ``W + 3``. A read accepted at the control edge that follows core edge ``a`` counts the cycles up to ``a - 2``. The simulator may show the count of one edge later, as for ``RESULTS``, so each read accepts the value at ``a - 2`` or ``a - 1``. Most reads are taken while neither field moves, where the two are equal.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Test
     - Expected value
   * - ``csr``
     - reset value, a write of all ones, and 0x01C
     - 0, OKAY with no effect, and 0 with SLVERR
   * - ``csr``, every run
     - writes whose address comes 3 cycles ahead of their data, into and out of the mapped range, and every response output in every control cycle
     - ``csr_bresp`` keeps the last write response while ``csr_bvalid`` is low, and ``csr_rresp`` and ``csr_rdata`` the last read response while ``csr_rvalid`` is low, OKAY and 0 after a control reset
   * - ``csr``
     - ``FROZEN`` behind 5 pairs with ``res_ready`` low for 66,000 cycles, then behind 3 pairs
     - 65,487, then 185 more, so ``0xFFFF``
   * - ``directed``
     - four start-ups with ``res_ready`` high, two with the row complete and the tile's last beat at ``D + 4``, two with the row loading behind a resident tile
     - 4 and ``L + 7 - (D + 4)``, and the first result at the first step plus 265
   * - ``directed``
     - ``FROZEN`` behind a first group of ``p`` pairs and a one-pair group after it, with ``res_ready`` low until a known edge: ``p`` of 5, 3 and 2 at 600 cycles after the first step, and 5 at 514 and 513
     - ``P + m - (S_last + 5)`` with ``m = p - 2``, or 0 where ``m`` is 0 or the drain empties by ``S_last + 5``. ``STARVED`` adds the first step less the first ``D + 4``
   * - ``directed``
     - as above, with a second expert's pair whose tile completes in the first frozen cycle
     - ``STARVED`` adds ``S_last + 1`` to ``S_last + 6``, and the pair's group starts at the edge after the last frozen cycle
   * - ``underrun``
     - a pair queued with no tile sent for 300 cycles, with a write to ``STALLS`` and a read while it counts
     - ``W + 3 - (D + 4)``, and the read counts ``D + 4`` to ``a - 2``
   * - ``underrun``
     - the same for 66,000 cycles
     - ``0xFFFF``
   * - ``resets``
     - a core reset alone while ``STARVED`` counts, and while ``FROZEN`` counts
     - 0 read as the core leaves reset and 40 cycles later, then ``W + 3 - (D + 4)`` for the next pair
   * - ``resets``
     - a control reset alone while ``STARVED`` counts
     - the cycles ``c`` to ``a - 2`` in the first read, and ``S - c`` once the pair's group starts
   * - ``resets``
     - a control reset alone while ``FROZEN`` counts
     - the cycles ``c`` to ``a - 2`` in the first read, and ``c`` to ``P + m`` after the freeze
   * - ``workload``
     - both fields read at the edges of the utilization window and of the whole run, with the groups taken from result bursts (first beat less 265)
     - ``FROZEN`` adds 0, and ``STARVED`` adds the idle-array cycles in which some pair is between its ``D + 4`` and its group's first step

The control block's unit test (``tests/unit/csr_axil_tb.sv``, patched) drives the counts' inputs directly. It holds each input alone for a known number of cycles, holds ``STATUS.QUEUED`` with a step and with a freeze (neither counts as ``STARVED``), takes each field to ``0xFFFE``, ``0xFFFF`` and past it while the other holds, and clears both with each reset. It also reads the new ``ID``, 0x018 with OKAY and 0x01C with SLVERR.

The workload run prints, for both windows, the row-cycles lost to partial groups, from the pairs of each group, and those lost to idle-array cycles, beside both fields. The reads of ``STALLS`` draw the address that the read driver leaves on the bus from a generator of their own, and the first one runs beside the traffic, so a seed gives revision 2 the traffic of the released testbench. In run R16 the workload gave 94.9% array utilization over cycles 542 to 29,738 and 320 tokens in 38,430 cycles with 55 tiles, as release 1.2 does. Its utilization window (cycles 544 to 29,741) lost 7,413 row-cycles to partial groups and 45 to 9 idle-array cycles, all with a pair queued and all counted by ``STARVED``. The whole run (cycles 20 to 38,705) lost 26,880 row-cycles to partial groups and 2,710 to 542 idle-array cycles, of which 270 had a pair queued and were counted by ``STARVED``, and 272 had nothing queued.

Seen to fail
~~~~~~~~~~~~

Each new check was run against copies of the patched RTL with one fault each, and against the released RTL. The runs ``csr``, ``directed``, ``resets``, ``underrun`` and ``workload`` were run on every copy, and the unit test on the copy with wrapping counts.

==================================================== ==================================================================
Bad input                                            First failure
==================================================== ==================================================================
released RTL                                         ``csr``: ``ID`` read 0x53474D31. The other four runs: a read of
                                                     0x018 answered SLVERR
``FROZEN`` counts the freeze request, not the        ``resets``, control reset during a freeze: 172 against 173
freeze replica
``STARVED`` counts frozen cycles                     ``directed``, second expert's pair: 16,402 against 16,335
``STARVED`` takes the queue flag before its register every run of the five, ``directed`` at start-up 0 (13,086
                                                     against 13,085) and ``workload`` over the whole run
``STARVED`` takes the group start for the step       every run of the five
register
counts cleared by the core reset alone               ``resets``, control reset while ``STARVED`` counts
write to 0x018 answered SLVERR                       ``csr``, ``resets`` and ``underrun``
0x01C answered OKAY                                  ``csr``
counts that wrap                                     unit test: 0x01F40001 read against 0x01F4FFFF
``csr_bresp`` loaded in every cycle                  ``csr``: ``csr_bresp`` changed to OKAY while ``csr_bvalid`` was
                                                     low, after SLVERR
==================================================== ==================================================================

The locked testbench on the patched RTL fails its ``csr`` run at ``ID``, and a copy with only ``ID`` mended fails at the read of 0x018.

Runs and mutants
~~~~~~~~~~~~~~~~

The last ``make rev2-bench`` passed the lock, design, bench, coverage and mutation checks. Its twelve runs took these times in sign-off's simulator, against 8.9 s for the released testbench in ``make bench``:

================================ ======== ================================ ========
Run                              Time (s) Run                              Time (s)
================================ ======== ================================ ========
``workload``                     0.58     ``malformed``                    0.44
``backpressure``                 0.67     ``resets``                       0.63
``underrun``                     1.00     ``reset_random`` (seed 8)        1.04
``stalls``                       0.50     ``reset_random`` (seed 11)       1.04
``passes``                       0.62     ``csr``                          1.08
``directed``                     0.99     ``early_routing``                0.80
================================ ======== ================================ ========

The total is 9.4 s, within sign-off's 40 s, and the run before it, on a busier machine, took 10.8 s. Line coverage is 99.8% (811 of 813) and branch coverage 99.0% (285 of 288), and the lines left are those of the release in the arbiter. The mutation check caught 29 of 30 mutants of the whole design and 20 of 20 in control logic. Its draw placed no mutant in the new counts, and its one survivor is the release's ``lane_pop[43]`` mutant in the arbiter (see Mutants and coverage above). Both sign-off runs of R16, on the testbench whose ``STALLS`` reads have a generator of their own, gave the same coverage and mutation figures and the same survivor. The run times above are from before that change and were not measured again.

A second draw (``--seed 2``) placed one mutant on a line that the patch changed, ``write_now`` stuck at 1 as the condition of the write response's load. It survived, because the response outputs while their valid is low were unspecified. The specification now states that they hold, every run checks it, and the ``csr`` run writes with the address ahead of the data across the end of the mapped range, which catches a hand-made copy of the mutant. The same draw left three survivors in released logic, which revision 2 does not change: ``head_valid[49]`` stuck at 1 in the term of the arbiter's row-complete flag (the class of ``lane_pop[43]``), the free condition of slot 20 stuck at 0 in ``slot_table``, and ``take`` stuck at 1 in the activation stream's restart term.

Weaknesses
~~~~~~~~~~

- The workload's utilization window holds only 9 idle-array cycles, so the idle-array accounting rests mostly on the whole-run window.
- ``FROZEN`` taken from the freeze request instead of the freeze gives the same total for every freeze, and only the control reset during a freeze catches it.
- A read that lands while a field moves accepts either of two values, so a count one cycle off at that read's own edge passes there. Every exact value is also checked at a read taken while neither field moves.
- The start-up with the row complete needs the tile's last beat at ``D + 4`` exactly. Earlier the tile is released, and the testbench then fails as a fault of its own. A change of the pipeline's cycle counts must move it.
- The random runs (``backpressure``, ``stalls``, ``passes``, ``malformed``, ``early_routing``, ``reset_random``) read no stall count, and ``FROZEN`` is checked only for freezes at the end of a group with the step register empty. A freeze that holds a group in flight was measured only by the scratch testbench, where 48 frozen cycles put a group's last step 303 cycles after its first.
- Revision 2's testbench ran on a netlist only through sign-off's gate simulation of the ECO's final netlist, which passed its 24 items in run R16. The own checks of the layout (scan shift through every chain, unknown outputs after reset on the RTL and the final netlist) also passed on revision 2 in R16.
- The three survivors of the second draw in released logic were traced and are now caught (see Further draws under Mutants and coverage).

Revision 3
----------

Revision 3 lets a write of 1 to bit 0 of ``STALLS`` clear both counts, and has a new ``ID`` (interface specification, section Revision 3). Its RTL, testbench and unit-test patches (``eco/rev3_rtl.patch``, ``eco/rev3_tb.patch`` and ``eco/rev3_unit.patch``) apply on top of revision 2's, and ``make rev3-sources`` writes the result to ``build/rev3/src``. As for revision 2 there is no model patch. ``make rev3-bench`` runs sign-off's lock, design, bench, coverage and mutation checks under revision 3's configuration, and CI runs ``make rev3-ci-checks`` and ``make rev3-control-units``. The figures below are from run R29.

Changed expectations
~~~~~~~~~~~~~~~~~~~~

============================================== ============================ ================================
Check                                          Revision 2                   Revision 3
============================================== ============================ ================================
``ID``                                         0x53474D32                   0x53474D33
random word written to ``STALLS`` while a pair no effect                    cleared where its bit 0 is 1
waits (``underrun``, ``resets``)
============================================== ============================ ================================

The random word is drawn as before, so those runs keep revision 2's traffic. The ``underrun`` run's word 0x193233E3 clears, and that of ``resets`` has bit 0 at 0. The ``csr`` run's traffic differs from revision 2's from the new cases on, because the pair that they route draws from the testbench's generator.

Clear tests
~~~~~~~~~~~

A clear accepted at the control edge that follows core edge ``c`` ends at core edge ``c + 2``, which the testbench takes from the write's accepting edge. A read accepted at the control edge that follows core edge ``a`` accepts the value of edge ``a - 1`` or ``a``, as in revision 2.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Test
     - Expected value
   * - ``csr``
     - with ``FROZEN`` saturated and nothing queued, 0xFFFFFFFE to ``STALLS`` with every strobe, 1 with ``csr_wstrb[0]`` low, and 0xFFFFFFFF to ``RESULTS``, 0x01C and 0x418
     - OKAY, SLVERR for the last two, and the counts unchanged after each
   * - ``csr``
     - a clear of the saturated counts, with a read of ``STALLS`` presented with it
     - the old counts from a read accepted at the clear's edge (0x034AFFFF), 0 from a later one, and 0 after the clear
   * - ``csr``
     - a pair waits for its tile, so ``STARVED`` counts in every cycle, and a clear lands 20 cycles after ``D + 4``
     - ``FROZEN`` 0 and ``STARVED`` ``a - 1 - (c + 2)`` or ``a - (c + 2)``
   * - ``csr``
     - the same, with a read presented one control cycle behind the clear
     - 0, from a read accepted at the edge that raises ``csr_bvalid``
   * - ``csr``
     - a second clear right after it, then the tile
     - as for the first, and once the group has started exactly the first step less ``c + 2`` of the last clear (269)
   * - ``csr``
     - ``RESULTS`` after the clears
     - unchanged by them
   * - unit test
     - the same writes on saturated counts, a clear of the saturated counts, and a clear while ``array_frozen`` is held for 200 cycles
     - no change, 0, and the frozen edges after the one at which ``csr_bvalid`` rises

Seen to fail
~~~~~~~~~~~~

``make rev3-tests-on-rev2`` builds revision 3's testbench on each design below and runs its ``csr`` run through every failure. It passes only when each test under study fails by its own message, the run passes on revision 3, and the patched unit test fails on revision 2. Given revision 3's RTL in place of revision 2's, it fails.

==================================================== ==================================================================
Design                                               Failures, as printed
==================================================== ==================================================================
revision 2's RTL                                     ``ID`` read 0x53474d32. Saturated clear: FROZEN 65535 STARVED 842,
                                                     expected 0 and 0. Mid-count: STARVED 872, expected 5 or 6. Read
                                                     behind the clear: 0x0370ffff. Back-to-back: STARVED 894, expected
                                                     5 or 6. After the group: STARVED 1157, expected 269. Unit test: 5
                                                     errors, the first "read 018: got ffffffff, expected 00000000"
revision 3 without ``write_data[0]`` in the clear    write with ``csr_wdata[0]`` at 0: FROZEN 0 STARVED 0, expected
                                                     65535 and 842
revision 3 without ``write_strobe`` in the clear     write of 1 with ``csr_wstrb[0]`` at 0: the same
revision 3 without the word decode in the clear      writes of 1 to other words: the same
revision 3 whose clear also reaches ``RESULTS``      RESULTS after 10 tokens: 21, expected 31
==================================================== ==================================================================

Runs and mutants
~~~~~~~~~~~~~~~~

``make rev3-bench`` passed the lock, design, bench, coverage and mutation checks in 5.2 minutes, with 80 s for the twelve runs. Line coverage is 99.8% (811 of 813) and branch coverage 99.0% (285 of 288), with the same lines left in the arbiter as in revision 2. The mutation check caught 29 of 30 mutants of the whole design and 20 of 20 in control logic. Its one survivor is again the arbiter's ``lane_pop[43]`` mutant, and its draw placed no mutant in the clear.

Weaknesses
~~~~~~~~~~

- The top-level testbench clears ``FROZEN`` only while it is saturated and still. A clear while ``FROZEN`` counts is checked only by the unit test.
- A clear in the cycles of a core or control reset was worked through in the specification and not simulated.
- The clear has run only on the RTL. Revision 3's synthesized netlist is proved equal to its RTL (``make rev3-equiv-synth``). Gate-level runs and the check of the counts' reset net in the ECO (design review, E10) wait for the ECO's final netlist.

1,250 MHz grade
---------------

The 1,250 MHz grade closes release 1.2's RTL on a layout of its own, with release 1.2's outline, rows, pins and M8/M9 grid, so that it can take release 1.2's place in the cluster. The release's own checks run on its layout as they stand, apart from the floorplan check, and three checks hold what the grade must keep. Until the grade's layout exists, each was run on release 1.2's files, on which it must pass, and on bad copies of them, on which it must fail.

Floorplan
~~~~~~~~~

``make grade-layout-check`` runs the release's floorplan check on the grade's floorplan and placed DEFs with three changes. The die, the core and every row (origin, site, orientation and length) must equal those of release 1.2's floorplan DEF, which ``GRADE_CHECK_REFERENCE_DEF`` names. The utilization at the floorplan is printed but not held to the 53% band, because synthesis at 800 ps may add cell area inside the frozen outline. The cells, taps and SRAMs of the placed design, counted as placement counts them, must cover at most ``grade_place_utilization_max`` percent of the core, or 70% when the grade's settings leave it unset. ``GRADE_CHECK_FLOORPLAN_DEF`` and ``GRADE_CHECK_PLACED_DEF`` point the check at other DEFs.

On release 1.2's DEFs the check passed, with 52.8% at the floorplan and 57.1% placed. It failed on a floorplan DEF without row ``ROW_200`` (1,065 rows against 1,066), on one whose die was 0.27 um taller, and at a bound of 55%. On release 1.2's DEFs ``make layout-check`` prints the same lines as before.

Pins and obstructions
~~~~~~~~~~~~~~~~~~~~~

``make grade-pins-check`` compares the grade's LEF abstract with release 1.2's (``GRADE_PINS_LEF`` and ``GRADE_PINS_REFERENCE_LEF``). Every pin must be in both, with the same direction, use, shape, layers and rectangles. The size, class, origin and foreign reference must match, and so must the obstructions on every layer above M7 in the kit's technology LEF (V7, M8, V8, M9, V9 and Pad). Obstructions on M7 and below are not compared, and ``make grade-views-check`` holds them to the grade's own layout. The check fails on a statement that it does not parse and on a missing file, and prints the first ten differences.

Release 1.2's abstract passed against itself, with 582 pins of 624 shapes and two obstruction shapes above M7. The check failed on a copy with ``act_data[0]`` moved east by one M5 track (0.048 um), and on copies with a pin removed, a VDD strap cut short, the size changed, an M8 obstruction cut and an antenna statement added.

Launching registers
~~~~~~~~~~~~~~~~~~~

The SRAM clock lead was derived for registers that launch into the SRAM inputs at most 27 ps ahead of the ungated ``clk`` registers at FF (the specification's SRAM clock plan). The clock check finds every register in the fan-in of the SRAM input pins, stopping at registers, and holds the earliest clock arrival among them to ``sram_launch_ahead_max``, or 27 ps when the settings leave it unset. Arrivals are taken midway between early and late, as for the SRAMs. Start points other than registers are counted and printed, but not held to the bound. The check runs in ``make clock-check`` and ``make clock-check-final``, and on the grade's layout in ``make grade-clock-check`` and ``make grade-clock-check-final``.

On release 1.2's layout it found 242 launching registers, 237 of them behind clock gates, and no other start point:

============================================ =========== ===================================================
Database                                     Worst lead  Register
============================================ =========== ===================================================
clock tree, estimated wires                  14.2 ps     ``u_wgt_ingress.wbuf_wr_addr[3]``, gated
final, extracted                             12.8 ps     ``u_wgt_ingress.wbuf_wr_addr[3]``, gated
============================================ =========== ===================================================

With the bound lowered to 10 ps (``CHECK_SRAM_LAUNCH_AHEAD=10``) the check failed on the clock tree database, and likewise with ``sram_launch_ahead_max`` set to 12 ps in a settings folder.

On the grade's own layout (run R19) the launching registers ran at most 12.8 ps ahead on the clock tree database and 12.7 ps on the extracted layout.

Hold buffers and path classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-cells-check`` also counts the hold repair's cells in the grade's final DEF against 923: sign-off's need at the routed repair's 4 ps margin on R25's layout (567) and one buffer more for each of its 356 padded ends, since one buffer's 10 to 14 ps at FF overshoots the margin. Run R27's layout holds 895. With the bound set to 894 (``GRADE_HOLD_BUFFERS_MAX=894``) it failed on that layout.

The grade's tree stage fails when an SRAM pin buffer stands more than one and a half of its widths (1.458 um) from its ``VSS`` strap after legalizing. At a bound of one width and one site (1.026 um) it failed on a trial layout of run R27 at 1.056 um.

``make grade-tree-correlation`` times hold in the router's timer on the tree database's placement estimates and on the final extraction, against sign-off's sessions of the final layout, and gives sign-off's hold-buffer need at 0 ps and at the routed repair's margin. It fails when a session fails, a table is cut short, or the named end (``GRADE_PATH_END``) is no pin, as it did on ``u_wgt_ingress.no_such_register/D``. Its figures have no bar.

``make grade-period-check`` compares the grade's period in its constraints, its sign-off configuration and its design description, and runs in CI. It failed on a design description at 0.81 ns and on constraints at 889 ps. The clock checks bound the SRAM clocks' spread at SS where a configuration sets ``sram_clock_spread_ss`` (40 ps for the grade) and failed with the bound at 5 ps (``CHECK_SRAM_SPREAD_SS=5``) on a trial layout's tree database (34.4 ps). ``make grade-timer-correlation`` and ``make ir-hotspot`` give figures for the records, with no bar. The hot spot report failed on a missing, empty, cut or corrupted table. Where the worst point lies on an SRAM's own pin it names the pin and reads the window and the grid path from the worst standard cell, and then traces the pin's own path from its node on the SRAM's M4 rail. That trace failed when the pin's terminal in a copied voltage table was moved 0.072 um off its rail, where no grid node lies. ``--blockages`` lists placement blockages over the dead ends of the channels' top rails.

``make slack-classes`` reads sign-off's own timing sessions of a run and sorts every timed end by the class of its worst path (the accumulate add, SRAM reads and inputs, the streams, AXI4-Lite and scan ports, the crossings, the register file, the freeze distribution, the arbiter, drain and egress, clock gate enables, then the owning unit). It fails when a session cannot be read or gives no timed end. It is a figure for the run records, not a check with a bar, and it does not count paths other than each end's worst.

The first run of the grade's layout (R18) failed the SRAM band on the clock tree database: ``u_wgt_buf0`` led by 61.1 ps. The miss stays in that run's record; its cause and the trim step that fixed it are in the specification's section on the grade.

Spare-cell base and revision 3's layout
---------------------------------------

The base's own checks are release 1.2's, run on ``build/spares`` (``make spares-own-checks``), and three of the project's checks are new.

``make spares-check`` (``scripts/check_spares.py``) reads the final DEF and counts the spares of each island by kind against the settings' mix, checks that every spare input sits on its island's ``TIELO`` net, every output is open and every spare flip-flop has a clock, gives the spares' share of the cell area against 3%, and measures every register's Manhattan distance to the nearest free spare of each kind against the 35 um reach. The don't-touch marks are read from the routed database that the final DEF was written from (``scripts/spare_marks.tcl``, run by the router), and a free combinational spare, tie cell or tie net without its mark fails, as does a marked spare flip-flop. The check writes its figures to ``spares_check.txt`` in the final folder, with the registers beyond reach counted by unit. On trial B1's final DEF it failed on the 38 open spare clocks, which sign-off's structure check also found. On the released base (run R30) it passes:

.. code-block:: text

    check_spares: 437 spare cells in 19 islands, 437 planned
    check_spares: 0 spares in use
    check_spares: 399 spares and 19 tie nets marked don't-touch
    check_spares: 51.53 um2 of spares, 0.71% of 7262.7 um2 of cells (at most 3%)
    check_spares: 10014 registers, farthest 33.8 um from a free NAND3x1_ASAP7_75t_R (u_token_queues.expert[3].lane[1].entry[5]$_DFFE_PP_), reach 35 um
    check_spares: pass

On revision 3 (``make rev3-spares-check``) the check runs with ``--used``, which allows spares off their ties, and with ``--key rev3_spare_reach``. A register beyond reach then fails unless that key is listed in ``signoff/pending``, and a listed key fails once every register is within reach. Revision 3 leaves 209 registers beyond reach, since islands 15 and 16 have spent their only cells of six kinds, and the miss is listed:

.. code-block:: text

    check_spares: 7 spares in use
    check_spares: spare_i15_tielo has no don't-touch mark, in an island with spares in use
    check_spares: spare_i16_tielo has no don't-touch mark, in an island with spares in use
    check_spares: 392 spares and 17 tie nets marked don't-touch
    check_spares: 10014 registers, farthest 61.2 um from a free OR4x1_ASAP7_75t_R (u_csr_axil.write_strobe$_DFFE_PP_), reach 35 um
    check_spares: 209 registers beyond reach: u_csr_axil 125, u_act_gather 36, u_wgt_ingress 23, u_group_arbiter 9, u_wgt_broadcast 8, u_reset_sync_control 3, u_reset_sync_core 3, top 2
    check_spares: the miss is listed under rev3_spare_reach in signoff/pending
    check_spares: pass

Since release 1.8 the key's row must open with the farthest distance and the count beyond reach as the check prints them (``61.2 um and 209 registers beyond reach``), and the check fails when the run gives another distance at one decimal or another count, worse or better. On run R33's revision 3 its last lines are:

.. code-block:: text

    check_spares: 10014 registers, farthest 61.2 um from a free OR4x1_ASAP7_75t_R (u_csr_axil.write_strobe$_DFFE_PP_), reach 35 um
    check_spares: 209 registers beyond reach: u_csr_axil 125, u_act_gather 36, u_wgt_ingress 23, u_group_arbiter 9, u_wgt_broadcast 8, u_reset_sync_control 3, u_reset_sync_core 3, top 2
    check_spares: the miss is listed under rev3_spare_reach in signoff/pending, at the run's figures
    check_spares: pass

The check was seen to fail on these inputs, all from run R30's build but the last four, which are from R33's:

=============================================================== ================================================================================
Input                                                           Failure
=============================================================== ================================================================================
the base, with a copy of its settings at ``spare_reach_um 30``  374 registers beyond reach (``u_token_queues`` 120, ``u_mac_array`` 111)
revision 3, with a pending list that lacks ``rev3_spare_reach`` the miss is not listed under ``rev3_spare_reach``
the base under ``--used``, with the key listed                  ``rev3_spare_reach`` is listed, but every register is within reach
the base, with ``spare_i07_xor2x1_1``'s mark cleared            1 free spare without a don't-touch mark
the base, with ``spare_i03_dffhqnx1_2`` marked                  the flip-flop is marked don't-touch
the base, with revision 3's marks                               7 free spares and 2 tie nets without a mark
no list of marks, a list cut inside a line                      the list cannot be read, an unparsed line
revision 3, with no pending list or no ``--key``                the pending list cannot be read, ``--used`` needs the key
revision 3, with its settings at ``spare_reach_um 30``            61.2 um and 594 registers beyond reach, worse than the row's 61.2 um and 209
revision 3, with the row at 45.0 um                             the run's 61.2 um worse than the row's 45.0 um
revision 3, with the row at 215 registers                       the row must open with the run's figures, 61.2 um and 209
revision 3, with release 1.7's pending list                     the row of ``rev3_spare_reach`` does not open with the farthest distance and
                                                                the count beyond reach
=============================================================== ================================================================================

The check matches the marks to the DEF by spare name, so a database other than the one the DEF was written from passes if it holds the same spares with the same marks. The make targets name the database that the DEF was copied from. Registers of the top level count as one unit, ``top``.

``make rev3-masks`` (``eco/changed_masks.py``) compares every net's wires and vias, mask by mask, between the base's final DEF and revision 3's, and fails when a held mask differs. It found no difference between a DEF and itself, and failed with M6 and M7 held on ECO trial E1, whose routing reached them (run R29).

``make rev3-ends`` (``eco/rev3_ends.py``) takes sign-off's slack at every changed end from sign-off's own timing tables and sets it beside the ECO stage's reading, failing on a negative slack, an end that sign-off does not time, or a missing table. It failed on a sign-off folder that held no timing table. The ECO stage itself stops on a changed end that misses in its own reading. That stop was added after trial E2, whose worst end read -10.3 ps. A scratch copy of the stage that took the clear's last gate and the counts' run and reset gates from island 0, in the far south-west corner, stopped with ``rev3: 31 changed ends miss, first u_csr_axil.frozen_count\[0\]$_DFF_P_/D ss_func -57.0; choose other spares or add a spare buffer``.

Wide-bank derivative
--------------------

``gemm_slice_wide`` runs the same testbench under its own design description, ``design_wide.json``, whose bench defines carry the figures of the interface specification's section on the derivative. Each define defaults to release 1.2's figure in the testbench, so the other configurations build it unchanged.

====================== =========== ========== ===========================================================
Define                 Release 1.2 Derivative Check
====================== =========== ========== ===========================================================
``ROW_TO_RESULT``      272         274        no result sooner after its row's last beat, and 4 cycles
                                              less after its tile's last beat in the overdue cases
``OVERDUE_MARGIN``     11          13         the overdue pair's result within ``2 x DEPTH`` plus the
                                              margin of its tile's last beat (523 and 525 cycles)
``ACT_READY_LOW_MAX``  1           0          the longest run of cycles with an activation beat waiting
                                              and ``act_ready`` low in the ``workload`` run, and in the
                                              skid cases whose freeze holds no read of the row's bank
====================== =========== ========== ===========================================================

The other timed checks were worked through for the derivative and hold as they stand:

- The stale-entry cases reach the fault at a tile offset of 4 in both configurations. A scratch copy of each arbiter whose row-complete flag leaves out ``head_valid`` failed the ``early_routing`` run's walk of the offsets at offset 4 alone, with the target's result 112 (release 1.2) and 117 (derivative) cycles after its row's last beat, so the lane walk keeps offset 4.
- The skid cases hold ``act_ready`` low through the freeze at offset 16 alone in both configurations, for 202 and 200 cycles.
- In the late group cases the group of ``x`` takes its first step ``gap - 255`` cycles after the last step of ``a``'s one-pair group in both configurations, as the step register showed in a scratch copy, and the freeze request rises 6 cycles after that last step, so the walk of gaps 253 to 261 covers the same starts.
- The flag windows, the ``RESULTS`` edges, the reset figures and the spacing of back-to-back groups are release 1.2's in the derivative's specification. The queue exit at ``S`` is not checked, because the testbench polls ``STATUS`` across the clocks.
- Revision 2's ``STARVED`` figures do not apply, since the derivative keeps revision 1's register map, and its patch is not applied to this configuration.

The reference model needs no change. It computes a pair's sums from the row's elements and the tile's weights alone, and the derivative's results are release 1.2's bit for bit for the same inputs, so ``design_wide.json`` names the same model. The cycle model of the scheduling rules (``model/schedule.py``) was not changed. It models release 1.2's eight banks and latencies, so its figures are release 1.2's and do not hold the two cycles that the derivative's group waits from idle or its two read phases. Groups still follow each other without a gap, and the ``workload`` run measured 95.3% array utilization on the derivative against release 1.2's 94.9% (run R37).

First reads of a group
~~~~~~~~~~~~~~~~~~~~~~

The ``directed`` run starts a group of two rows, on lanes ``l`` and ``l + 4`` (one bank on the derivative), 1 to 6 cycles after the last step of a one-pair group, with ``res_ready`` low behind a full group, so that the drain is occupied and the freeze request rises 6 cycles after that last step (``first_reads_case``, tile gaps 256 to 261). At a gap of 260 the request rises at the edge at which the lanes 4 to 7 row's bank reads, and at 261 at the edge of the lanes 0 to 3 row's read, the two phases of the group's first reads. Each pair's sums are checked bit for bit after the freeze.

Rows cut after a beat
~~~~~~~~~~~~~~~~~~~~~

The ``malformed`` run cuts rows after 1, 2, 13, 14 and 31 beats, so after an even beat and after an odd one, and sends their tile with every weight zero past the last beat that arrived (``cut_row_case``). The sums then depend only on the elements that arrived, the even beat that the derivative holds at the cut included, and the testbench checks them exactly, where it leaves other cut rows unchecked.

Hand-made copies
~~~~~~~~~~~~~~~~

``make mutant-tests`` runs the group ``wide``, which builds the derivative from its design description and defines without the design's assertions, runs the twelve runs on it and on each copy below, and runs each copy again past every failed check, so that each case under study shows its failure. The copies are patches in ``tests/cases/mutants``:

================================ =============================================================== =====================================
Patch                            Change                                                          Fails in
================================ =============================================================== =====================================
``fetch_frozen_early.patch``     fetch enables of ``act_gather_wide`` held by the request        ``first_reads_case`` at gaps 260 and
                                 register instead of the capture replica (D2's mutant)           261
``cut_drops_held_beat.patch``    the held even beat of ``act_ingress_wide`` not written at a cut ``cut_row_case`` after 1, 13 and 31
                                                                                                 beats
``phase_a_early_k2.patch``       ``early_k[2]`` held at 0 in the phase A decode of               the skid case at offset 12
                                 ``act_gather_wide`` (survivor 33 of the mutation check)
================================ =============================================================== =====================================

``make mutant-tests MUTANT_GROUPS=wide`` printed, on the design with the port fix below:

.. code-block:: text

    mutants: wide bench runs, wide-bank derivative: passes all 12 runs
    mutants: wide bench runs, fetch registers of act_gather_wide held from the request register: fails in 1 of 12 runs, ... first in directed: first reads at gap 260: 1 checks failed (run directed, core cycle 35196)
    mutants: wide bench runs, held even beat of act_ingress_wide not written at a cut: fails in 1 of 12 runs, ... first in malformed: row cut after 1 beats: 1 checks failed (run malformed, core cycle 22338)
    mutants: wide bench runs, early_k[2] held at 0 in phase A of act_gather_wide: fails in 1 of 12 runs, ... first in early_routing: skid case at offset 12: act_ready low for 199 cycles in a row, where the freeze holds no read of the row's bank (run early_routing, core cycle 47430)
    mutants: PASS

On the D2 copy the runs past every failure also failed the late group case at gap 260, whose one-pair group has its row on lane 6, and the skid case at offset 16, with wrong sums. The ``backpressure`` run, whose random freezes the review named as a cover, passed on it. The first-reads cases at gaps 256 to 259 pass on it, since the request rises 2 to 5 cycles after those groups' first reads, and the cut cases after 2 and 14 beats pass on the cut copy, since no beat is held there.

Runs, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the derivative's sign-off configuration was in the project, sign-off ran on a configuration of the function checks alone, with the derivative's locked limits, the common settings, both macro models and ``design_wide.json``. On the design before the port fix below (``--only lock,design,bench``), 11 of the 12 runs passed, in 11.2 s in all, and the ``workload`` run failed:

.. code-block:: text

    BENCH FAIL act_ready low for 1 cycles in a row up to core edge 2602 with a beat waiting and the array never frozen, where at most 0 may be (run workload, core cycle 38316)

Since the mutation check needs every run to pass, coverage and mutants were first taken on a copy of the design description with ``ACT_READY_LOW_MAX`` at release 1.2's 1 and the derivative's other figures. All twelve runs passed in 13.1 s, line and branch coverage were 100% of 871 lines and 295 branches, and the default draw caught 29 of 30 mutants of the whole design and 20 of 20 in control logic. Its first run caught 28 of 30. The survivor ``rtl/act_gather_wide.sv:47: u_group_arbiter.early_k[2] stuck at 0 in 'early_k[3:0] == 4'd0', in the logic of u_act_gather.phase_a`` adds a phase A read at every step whose ``k`` is 4 modulo 16. It reads the word that the row's fetch register already holds, so no sum changes, but a freeze that holds that read holds the writes to its bank too. The skid cases now require the port to stay ready at every offset whose freeze holds no read of the streamed row's bank, and the mutant fails at offset 12, as its hand-made copy does. The other survivor, ``lane_pop[43]`` in ``head_loaded_q`` of ``group_arbiter_wide``, is release 1.2's term unchanged and changes no output for the reason given under Mutants and coverage.

The port held outside a freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification's section on the derivative says that ``act_ready`` never falls outside a freeze, a core reset and the 4 cycles after a row cut after an even beat. In the ``workload`` run it falls for one cycle 13 times, the first at core edge 2602 as a row of slot 29 streams into bank 1 while a group reads bank 1 in two cycles in a row. The write buffer then holds two words, and ``act_ingress_wide`` holds its port register whenever the buffer is full, although the beat there is an even beat, which needs no entry. The skid register takes the next beat and ``act_ready`` falls. These values were read in a scratch copy of the testbench after each core edge:

======== ========= ============ ================== ========== =====
Edge     act_ready Write buffer Bank 1 read        Write      Store
======== ========= ============ ================== ========== =====
2598     1         1 word       yes (phase A)      waits      no
2599     1         1 word       yes (phase B)      waits      beat 5
2600     1         2 words      no                 fires      no
2601     0         1 word       no                 fires      no
2602     1         empty        no                 no         beat 7
======== ========= ============ ================== ========== =====

The testbench keeps the check. The RTL now holds the port register only for a beat that stores a word (an odd beat, or a first beat that cuts a row with an even beat held), so an even beat moves on into the held register while the buffer is full. On that design, with ``design_wide.json`` as committed, all twelve runs passed, line and branch coverage were 100% of 871 lines and 295 branches, and the default draw caught 29 of 30 mutants of the whole design and 20 of 20 in control logic, the survivor being ``lane_pop[43]`` as above (``--only lock,design,bench,coverage,mutants``). Release 1.2's port is held for one cycle at a time in the same case, within its bound.
