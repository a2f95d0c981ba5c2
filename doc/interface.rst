Interface specification
=======================

The slice ``gemm_slice`` computes, for each (token, expert, pass) pair that the cluster routes to it, eight INT32 partial sums over one 256-deep chunk of the hidden dimension. This document states what is seen at the ports and at the control registers. The testbench and the reference model are written from it.

Parameters
----------

=========== ======= ==========================================================
Name        Value   Meaning
=========== ======= ==========================================================
``ROWS``    5       array rows, so at most ``ROWS`` pairs share one weight tile
``COLS``    8       output columns of a tile
``DEPTH``   256     chunk depth in elements, one k step each
``TOKENS``  64      token slots
``BANKS``   8       activation banks, slot ``t`` lives in bank ``t mod 8``
``EXPERTS`` 8       local experts
=========== ======= ==========================================================

Clocks and resets
-----------------

============= ========= ============================================================
Port          Period    Use
============= ========= ============================================================
``clk``       889 ps    core clock of every stream port and of all core logic
``ctl_clk``   1778 ps   control clock of the AXI4-Lite port, ``clk`` divided by two
``rst_n``     \-        asynchronous active-low reset of the core (``clk``) domain
``ctl_rst_n`` \-        asynchronous active-low reset of the control (``ctl_clk``) domain
============= ========= ============================================================

``ctl_clk`` rises with every other rising edge of ``clk``, 0 to 60 ps after it. Paths between the two clocks are synchronous paths of one core period. In scan shift both clock ports carry the same scan clock.

Each reset pin passes through three plain flip-flops clocked by its own clock and then one distribution register. The domain is in reset from the edge at which the distribution register asserts, which is the fourth rising edge of the domain's clock after the pin falls (the pin must meet setup at the first). From that edge on, every ready and valid output of the domain is low, so no transfer is accepted while the logic behind the port is in reset. Beats accepted between the fall of the pin and that edge are discarded with the rest of the state. The domain leaves reset at the fourth rising edge after the pin rises.

Minimum reset lengths:

============= ===================================================
Reset         Minimum low time
============= ===================================================
``rst_n``     2 ``clk`` cycles
``ctl_rst_n`` 2 ``ctl_clk`` cycles (4 ``clk`` cycles)
============= ===================================================

Between two resets of the core, ``rst_n`` stays high for at least 2 ``clk`` cycles, so that the readies rise between them and the beats that wait for them transfer before the second reset discards the state.

Every register that a reset clears is cleared by a synchronous reset at the first edge in reset, so one edge in reset clears every pipeline stage, handshake and transfer between the clocks. The minimum lengths are set by the synchronizers, which must sample the pin low at least once.

While ``scan_mode`` is high both synchronizers are bypassed and the pins act on the distribution registers directly.

Reset of the core alone
~~~~~~~~~~~~~~~~~~~~~~~

Every slot becomes empty, every queue and weight buffer is emptied, groups in flight and result beats not yet transferred are lost, and ``rt_ready``, ``act_ready``, ``wgt_ready`` and ``res_valid`` are low. The control registers keep their contents, except the result count. An error event raised in the last two core cycles before the core enters reset may or may not set its flag.

After the core leaves reset, each input stream discards every beat until a beat with its ``restart`` bit set arrives (see Restart). The cluster must set ``restart`` on the first beat of each stream that it sends after it resets the core, and present that beat no earlier than the cycle after the edge at which the core enters reset. A beat that transfers up to that edge is discarded with the state, and the stream would then discard the beats behind it.

Reset of the control domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every control register returns to its reset value, a transaction in progress is lost, and ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready``, ``csr_rvalid`` and ``csr_irq`` are low. The core carries on, using the reset value of ``CONFIG`` from the edge at which the control domain enters reset.

Streams
-------

Every stream uses valid/ready on ``clk``: a beat transfers at a rising edge where both are high. A source may not withdraw a beat or change its contents while valid is high and ready is low. Ready may depend on nothing but the slice's own registers, and may be low at any time.

All four streams face the cluster's fabric router on the south edge, in the router's port order from west to east: routing, activation, result and weight. The result data lanes are placed in column order, so that column ``c`` (bits ``32c+31:32c``) leaves the die below array column ``c``.

================ ========= ===== =====================================================================
Port             Direction Width Meaning
================ ========= ===== =====================================================================
``rt_valid``     in        1     routing word valid
``rt_ready``     out       1     routing word accepted
``rt_restart``   in        1     first beat sent after a core reset
``rt_data``      in        16    routing word
``act_valid``    in        1     activation beat valid
``act_ready``    out       1     activation beat accepted
``act_restart``  in        1     first beat sent after a core reset
``act_first``    in        1     beat 0 of a row
``act_token``    in        6     slot of the row, read on beat 0
``act_data``     in        64    eight INT8 elements
``wgt_valid``    in        1     weight beat valid
``wgt_ready``    out       1     weight beat accepted
``wgt_restart``  in        1     first beat sent after a core reset
``wgt_first``    in        1     beat 0 of a tile
``wgt_expert``   in        3     expert of the tile, read on beat 0
``wgt_pass``     in        2     pass of the tile, read on beat 0
``wgt_data``     in        64    one INT8 weight for each of the eight columns
``res_valid``    out       1     result beat valid
``res_ready``    in        1     result beat accepted
``res_token``    out       6     slot of the result
``res_expert``   out       3     expert of the result
``res_pass``     out       2     pass of the result
``res_data``     out       256   eight INT32 partial sums, column ``c`` in bits ``32c+31:32c``
================ ========= ===== =====================================================================

Routing word
~~~~~~~~~~~~

====== =========================================
Bits   Field
====== =========================================
5:0    slot ``t``
6      first expert valid
9:7    first expert
10     second expert valid
13:11  second expert
15:14  pass
====== =========================================

A routing word is handled by the state of its slot:

- The slot is empty: the word waits at the head of the stream, with ``rt_ready`` low, until the slot's row starts. The activation and routing streams are not ordered with respect to each other.
- The slot has a row started or complete and no routing yet: the word is accepted. One pair is queued for each valid expert, with the word's pass. The slot is then routed.
- The slot is already routed: the word is dropped and flags ``RT_ROUTED`` alone, whatever experts it names.
- Both experts are valid and equal: one pair is queued and ``RT_DUPLICATE`` is flagged.
- Neither expert is valid: no pair is queued and ``RT_EMPTY`` is flagged. The slot is empty from edge ``max(L + 3, D + 4)``, where ``L`` is the edge at which its row's last beat, or the first beat that cuts the row, transfers and ``D`` is the edge at which the word is decided (revision 2, Timing of the events that the counts follow). A first beat for the slot that transfers earlier and is not held in the port is dropped with ``ACT_SLOT_BUSY``, and so is a first beat for the slot that cuts its own row.

A pair is therefore queued once for each occupancy of a slot, and at most eight pairs of one expert can wait in one bank, so no queue overflows.

Activation rows
~~~~~~~~~~~~~~~

A row is 32 consecutive beats. Element ``8w + j`` of the row is byte ``j`` of beat ``w``. Beat 0 carries ``act_first`` and the slot in ``act_token``; the other beats carry ``act_first`` low, and their ``act_token`` is not read.

- A first beat for an empty slot starts a row, and the slot is occupied from then on.
- A first beat for a slot that is not empty drops the whole row (32 beats, up to the next first beat) and flags ``ACT_SLOT_BUSY``. A dropped row is never cut, and the first beat that ends it flags no ``ACT_CUT``.
- A first beat that arrives before the current row's 32nd beat cuts that row. The cut row counts as complete, the contents of its missing elements are undefined, and ``ACT_CUT`` is flagged. The new first beat is then handled as above.
- A beat without ``act_first`` that follows no started row is dropped. This is how the slice regains framing after a reset.

The row of slot ``t`` is stored in bank ``t mod 8``, words ``(t div 8) x 32`` to ``(t div 8) x 32 + 31``.

Weight tiles
~~~~~~~~~~~~

A tile is 256 consecutive beats. Beat ``k`` holds ``W[k][c]`` in byte ``c``. Beat 0 carries ``wgt_first``, the expert and the pass. The slice holds two tiles. A first beat waits (``wgt_ready`` low) until a buffer is free.

- A first beat that arrives before the current tile's 256th beat cuts that tile. The cut tile is discarded, its buffer is free again, and ``WGT_CUT`` is flagged.
- A beat without ``wgt_first`` that follows no started tile is dropped.

Restart
~~~~~~~

``rt_restart``, ``act_restart`` and ``wgt_restart`` are read only while their stream is discarding after a core reset. In that state every beat is accepted and dropped until one has ``restart`` high, and that beat and all later ones are handled normally. On the activation and weight streams the restart beat must also be a first beat. A routing word, a row or a tile that the cluster sent before the reset and that was still held in the router is so never taken for new traffic.

Results
~~~~~~~

Each pair gives one result beat: the eight sums ``S[c] = sum over k of A[t][k] x W[k][c]``, with ``A`` and ``W`` taken as signed INT8 and the sum taken exactly in two's complement INT32, tagged with slot, expert and pass. The order of result beats is free. ``res_valid`` leaves from a register, and ``res_ready`` is registered at the port.

While ``res_valid`` is low, ``res_token``, ``res_expert``, ``res_pass`` and ``res_data`` keep the values of the last beat, because the output register is loaded only with a beat that it presents. From a core reset until the first beat after it their values are undefined.

A result is transferred no earlier than 272 core cycles after the last beat of its row, or after the first beat that cut the row. The figure is 7 cycles from that beat through the slot's row-complete flag and the arbiter's counts to the first step of a group that takes the row, 255 more to its last step, and 10 from the last step through the operand, product and accumulator registers and the drain to the port. A result that comes sooner was computed from a row that was not yet complete.

Scheduling
----------

A pair is eligible when its slot's row is complete and its pass equals the pass of a resident tile of its expert. Each expert's queue is split into eight lanes, one for each bank, and each lane is served in arrival order, so only the pair at the head of a lane can be chosen.

A group is up to ``ROWS`` eligible lane heads of one resident tile, each from a different bank, computed together over the 256 k steps. Where more are eligible, the group takes the first ``ROWS`` in bank order, starting from the bank after the one at which the group before stopped (bank 0 after a core reset) and wrapping from bank 7 to bank 0. Groups follow each other without a gap while eligible pairs remain. At each group boundary the slice chooses among the resident tiles:

1. a tile whose expert is overdue (below) and that has an eligible head (of two such tiles, the one with more eligible heads);
2. otherwise the tile with the most eligible heads, if that is at least ``ROWS``;
3. otherwise the tile with the most eligible heads, if any, as a partial group.

Ties go to the tile that became resident first. A tile is released, and its buffer freed, once no group is reading it and one of these holds:

- no lane head of its expert has the tile's pass (this includes an empty queue);
- it cannot fill a group of ``ROWS``, the other resident tile has at least as many eligible heads and at least one, and its expert is not overdue. Where both tiles qualify in one cycle, only the one that became resident first is released.

A group reads its tile up to cycle ``S_last + 2``, where ``S_last`` is the edge from which the step register holds its last step. No tile is released in the cycle in which a group is chosen (the cycle before its first step, in the derivative the cycle before its commit) or in the 6 cycles after it. From the cycle after those, the release rules count the lane heads behind the pairs that the group took.

An expert's wait count rises by one each time a tile of that expert is released by the second rule with eligible heads left behind, and clears when a group of that expert starts. The expert is overdue while its wait count is at least ``CONFIG.AGE_LIMIT`` (8 after reset). The choice and the release rules in core cycle ``c`` use ``AGE_LIMIT`` as ``CONFIG`` held it before core edge ``c``. A pair left behind by the second rule is so computed at its expert's next tile whose pass matches, at the latest at the tile that arrives after ``AGE_LIMIT`` releases. That tile is resident 2 cycles after its last beat, is chosen at the next group boundary (at most ``DEPTH`` cycles later, since a tile of an overdue expert goes first), and the group's results leave 265 cycles after it starts, so the pair's result is transferred within 523 core cycles of that tile's last beat. Pairs whose pass differs from every resident tile wait for a tile of their pass, which the cluster sends because those pairs are outstanding.

A slot is freed once its row is complete, it is routed, and every pair that it queued has been read for its last k step. The cluster learns that a slot is free when every pair of the slot has returned its result. It may then send a new row for that slot.

Reuse of a pass number
~~~~~~~~~~~~~~~~~~~~~~

A pass number has two bits, so up to four passes can be in flight. The cluster may start a new pass under number ``p`` only when every result of the old pass ``p`` has returned, every tile that it sent with pass ``p`` has been accepted to its last beat, and ``STATUS.PASS_BUSY[p]`` reads 0. Otherwise an old tile sent again for left-behind pairs could become resident after the new pass's pairs are queued and compute them with old weights.

Control registers
-----------------

The AXI4-Lite slave runs on ``ctl_clk`` with a 12-bit byte address and 32-bit data. The low two address bits are ignored. Write strobes are honoured by byte.

=========== ============== ====== =========== ==================================================
Offset      Name           Access Reset       Contents
=========== ============== ====== =========== ==================================================
``0x000``   ``ID``         RO     0x53474D31  identification
``0x004``   ``CONFIG``     RW     0x00000008  bits 3:0 ``AGE_LIMIT``, 0 taken as 1
``0x008``   ``ERR``        RW1C   0           error flags, below
``0x00C``   ``IRQ_EN``     RW     0           bit ``i`` enables ``ERR`` bit ``i`` onto ``csr_irq``
``0x010``   ``STATUS``     RO     \-          live state, below
``0x014``   ``RESULTS``    RO     0           result beats transferred since the core's reset
=========== ============== ====== =========== ==================================================

Other offsets read 0 and answer SLVERR, and writes to them have no effect and answer SLVERR. Writes to read-only registers have no effect and answer OKAY. Unused bits read 0.

``csr_bresp`` changes only with a new write response and keeps it while ``csr_bvalid`` is low, and ``csr_rresp`` and ``csr_rdata`` change only with a new read response and keep it while ``csr_rvalid`` is low. From a control reset until the first response they read OKAY and 0.

=== =================== =======================================================
Bit ``ERR`` flag        Set when
=== =================== =======================================================
0   ``RT_ROUTED``       a routing word for a routed slot is dropped
1   ``RT_DUPLICATE``    a routing word names one expert twice
2   ``RT_EMPTY``        a routing word names no expert
3   ``ACT_SLOT_BUSY``   a row for a slot that is not empty is dropped
4   ``ACT_CUT``         a row is cut by a new first beat
5   ``WGT_CUT``         a tile is cut by a new first beat
=== =================== =======================================================

=========== ============== ===========================================================
Bits        ``STATUS``     Meaning
=========== ============== ===========================================================
3:0         ``PASS_BUSY``  bit ``p``: a tile of pass ``p`` is loading or resident
5:4         ``BUF0``       buffer 0: 0 free, 1 loading, 2 resident
7:6         ``BUF1``       buffer 1, coded as ``BUF0``
8           ``QUEUED``     at least one pair is queued
9           ``IDLE``       no slot occupied, no pair queued, no group in flight, no result held
=========== ============== ===========================================================

``STATUS`` is registered on ``clk``. Each field shows a change from the core edge in the table below, where ``T`` is the edge at which the named beat transfers and the buffer is the one that takes the tile (``BUF0`` or ``BUF1``). The timing of ``QUEUED`` is given under revision 2 (Timing of the events that the counts follow).

=================================================== ========= ======================================
Change                                              From edge Counted from
=================================================== ========= ======================================
buffer loading, ``PASS_BUSY[p]`` set                ``T + 3`` the first beat of a tile of pass ``p``
buffer resident                                     ``W + 3`` the tile's last beat, at ``W``
buffer free after a release, ``PASS_BUSY[p]`` clear ``c + 2`` the tile's release in cycle ``c``
buffer free after a cut, ``PASS_BUSY[p]`` clear     ``T + 3`` a first beat that cuts the tile
``IDLE`` falls                                      ``T + 3`` a first beat that starts a row
``IDLE`` rises                                      ``P + 2`` the last result beat, at ``P``
=================================================== ========= ======================================

A first beat held in its port register moves the edges counted from it by the cycles for which it is held, as a weight first beat is while it waits for a free buffer and for one cycle after it cuts a tile. ``PASS_BUSY[p]`` clears only when no other tile of pass ``p`` is loading or resident. Where no result is outstanding, ``IDLE`` rises at the edge after the last occupied slot becomes empty.

``csr_irq`` is a register output, high while any flag that ``IRQ_EN`` enables is set.

Where requests meet:

- A write and a read of one register: a write is accepted at the control edge at which the later of its address and data beats transfers and takes effect at the next control edge, so a read accepted at either edge returns the old value.
- A write of 1 to an ``ERR`` bit in the cycle in which its event sets it: the bit stays set.
- The slave takes one write and one read at a time. ``csr_awvalid`` and ``csr_wvalid`` may come in either order. The response follows both.
- A read returns a register's value from before the control edge that accepts its address. A read of ``ERR`` accepted at the edge that sets a flag so returns the flag clear, and a read accepted at any later edge returns it set.
- A control edge samples core registers as they were before the core edge that it follows. ``RESULTS`` takes a result transferred at core edge ``T`` at edge ``T + 1``, so a read accepted at the control edge that follows core edge ``c`` counts the results transferred at edges up to ``c - 2``.
- A core reset during a read of ``ERR`` or ``RESULTS``: the read completes normally, since the control domain is not reset. ``ERR`` keeps its flags. ``RESULTS`` is cleared at the first core edge in reset (``n + 1``, where ``n`` is the edge at which the core enters reset), so a read accepted at the control edge that follows core edge ``c`` returns the old count for ``c <= n + 1`` and 0 for ``c >= n + 2``.

Error flags are set on ``ctl_clk`` from events raised on ``clk``. Each event is held for two core cycles, so exactly one control edge takes it, and ``csr_irq`` follows one control edge after the flag. The flag is set at the control edge that follows one of the two core edges below, counted from the core edge ``T`` at which the beat that decides the event transfers:

=================================== ======================= ==================================================
Flag                                Control edge after core Condition
=================================== ======================= ==================================================
``RT_ROUTED``, ``RT_DUPLICATE``,    ``T + 4`` or ``T + 5``  the word's slot already holds a row and no earlier
``RT_EMPTY``                                                word waits in the port
``ACT_SLOT_BUSY``, ``ACT_CUT``      ``T + 3`` or ``T + 4``  the beat is not held in the port (below)
``WGT_CUT``                         ``T + 3`` or ``T + 4``  the beat is not held in the port (below)
=================================== ======================= ==================================================

A routing word that waits for its slot's row is decided as if it had transferred 2 cycles after the row's first beat, and a word that waits in the port behind another word is decided at least 2 cycles after the word ahead of it. An activation beat is held in the port register while the buffer of bank writes is full, which happens for a cycle at a time while the array reads the bank and for the length of a freeze. A weight beat is held while a first beat ahead of it waits for a free buffer. A held beat is decided one cycle after it leaves the port register.

=================== ========= ===== ==================================
Port                Direction Width Meaning
=================== ========= ===== ==================================
``csr_awvalid``     in        1     write address valid
``csr_awready``     out       1     write address accepted
``csr_awaddr``      in        12    write address
``csr_wvalid``      in        1     write data valid
``csr_wready``      out       1     write data accepted
``csr_wdata``       in        32    write data
``csr_wstrb``       in        4     write strobes
``csr_bvalid``      out       1     write response valid
``csr_bready``      in        1     write response accepted
``csr_bresp``       out       2     OKAY (0) or SLVERR (2)
``csr_arvalid``     in        1     read address valid
``csr_arready``     out       1     read address accepted
``csr_araddr``      in        12    read address
``csr_rvalid``      out       1     read data valid
``csr_rready``      in        1     read data accepted
``csr_rdata``       out       32    read data
``csr_rresp``       out       2     OKAY (0) or SLVERR (2)
``csr_irq``         out       1     interrupt, level
=================== ========= ===== ==================================

Test ports
----------

=============== ========= ===== ==============================================================
Port            Direction Width Meaning
=============== ========= ===== ==============================================================
``scan_mode``   in        1     0 in functional use; 1 bypasses the reset synchronizers
``scan_en``     in        1     shift enable, also opens every clock gate
``scan_in``     in        16    chain inputs
``scan_out``    out       16    chain outputs, 0 in the RTL, stitched in the layout
=============== ========= ===== ==============================================================

Latency bounds
--------------

These are properties of the pipeline that the RTL asserts and that routed timing must meet at both corners, one register stage per cycle.

- A freeze caused by ``res_ready`` low holds every register of the array, from the capture stage to the accumulators, at the third rising edge after the edge at which that ``res_ready`` was registered at the port.
- A weight word reaches the operand register of every multiplier in its column at the fourth rising edge after its read address is registered, the SRAM read included.

Revision 2
----------

Revision 2 adds a register of stall counts, ``STALLS``, which lets the cluster's software see where array throughput is lost, and a new identity value. Everything above describes revision 1 and holds for revision 2 except where this section amends it. Nothing else changes: no port, pin, clock, latency bound or stream behaviour, and no existing register's contents or timing.

Register map
~~~~~~~~~~~~

=========== ============== ====== =========== ==================================================
Offset      Name           Access Reset       Contents
=========== ============== ====== =========== ==================================================
``0x000``   ``ID``         RO     0x53474D32  identification, revision 2
``0x018``   ``STALLS``     RO     0           stall counts since the last reset of either domain
=========== ============== ====== =========== ==================================================

=========== ============== ===========================================================================
Bits        ``STALLS``     Counts
=========== ============== ===========================================================================
15:0        ``FROZEN``     core cycles in which the array's registers are held by result back-pressure
31:16       ``STARVED``    core cycles in which at least one pair is queued, no group is in flight,
                           and the array is not frozen
=========== ============== ===========================================================================

Writes to ``STALLS`` have no effect and answer OKAY, as for the other read-only registers. Offsets above ``0x018`` still read 0 and answer SLVERR, and writes to them still have no effect and answer SLVERR. The response decode that separates OKAY from SLVERR moves with the mapped range, and the responses keep the timing of the Control registers section.

Counted cycles
~~~~~~~~~~~~~~

Core edge ``n`` is a rising edge of ``clk``, and core cycle ``n`` is the cycle that follows it, up to edge ``n + 1``. Each field adds one at edge ``n + 1`` for a counted cycle ``n``.

- Cycle ``n`` is *frozen* when the array's registers, from the capture stage to the accumulators, hold at edge ``n + 1`` because of the freeze (Freeze timing, below). ``FROZEN`` counts every frozen cycle.
- A pair is *queued* in cycle ``n`` when ``STATUS.QUEUED``, as registered at edge ``n``, is 1: some pair stood in a queue in cycle ``n - 1``.
- A group is *in flight* in cycle ``n`` when the arbiter's step register holds one of its 256 k steps in that cycle, from the group's first step to its last. A frozen array keeps its step in the register, so a group stays in flight while it is frozen.
- ``STARVED`` counts cycle ``n`` when a pair is queued in it, no group is in flight in it and it is not frozen.

The two fields never count the same cycle. Each saturates at ``0xFFFF`` and never wraps. A cycle in which no pair is queued, no group is in flight and the array is not frozen is counted by neither field.

Timing of the events that the counts follow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latencies below are those of revision 1's pipeline, stated here because the counts depend on them. ``T`` is the core edge at which the named beat transfers.

- **Pair queued.** A routing word is decided at edge ``D``, the latest of the edge ``T`` at which it transfers, 2 cycles after the edge at which its row's first beat transfers, and 2 cycles after the edge at which the word ahead of it in the port was decided. A word whose row's first beat transfers at ``T - 1`` or ``T`` is so decided at ``T + 1`` or ``T + 2``, and one whose row started earlier, with no word ahead of it, at ``T``. The word's pairs are queued at edge ``D + 3``, so ``STATUS.QUEUED`` rises at edge ``D + 4`` and ``STARVED`` may count from cycle ``D + 4``. A pair leaves its queue at edge ``S + 2``, where ``S`` is the first step of its group, so ``STATUS.QUEUED`` shows it up to cycle ``S + 2``.
- **Pair eligible.** A pair whose routing word was decided at ``D`` is counted by the arbiter at cycle ``D + 7`` if its row is complete by then. A row whose last beat (or cutting first beat) transfers at ``L`` makes its pair counted at cycle ``L + 6`` if the pair is queued by then. A tile whose last beat transfers at ``W`` is resident from edge ``W + 2``.
- **First step.** A group whose pairs are counted in cycle ``c`` while a tile of their expert and pass is resident, the step register is free and no freeze is requested takes its first step at edge ``c + 1``: ``L + 7`` from the row's last beat (Results), ``D + 8`` from the routing word's decision, ``W + 3`` from a tile's last beat. Groups follow each other without a gap, so the step register stays full from a group's first step to the last step of the last group that follows it.
- **Last step.** The last step of a group that takes its first step at edge ``S`` is held from edge ``S + 255 + F``, where ``F`` is the number of frozen cycles in between.
- **Result beats held beyond the array.** The drain holds the sums of one group, one beat for each of its pairs, and hands them on one at a time. The result port holds two beats: its output register and a skid register behind it. While ``res_ready`` is low, so a group's first two beats go to the port and the rest, ``p - 2`` for a group of ``p`` pairs, stay in the drain. A group of one or two pairs leaves the drain empty.
- **Freeze.** The freeze is requested in the cycle after one in which a group's last step is in the operand or product registers, or its sums wait for the drain, while the drain will still hold a beat of the group before in the cycle that follows. The last step reaches the operand registers at edge ``S_last + 5``, where ``S_last`` is the edge from which the step register holds it. The array's registers then hold from the second edge after the request: the first frozen cycle is ``S_last + 7`` if the drain holds a beat in cycle ``S_last + 6``. The freeze ends once the drain is empty: if the drain's last beat moves to the result port at edge ``D``, the last frozen cycle is ``D``. The request runs one cycle ahead of the frozen cycles, from ``S_last + 6`` to the cycle before the last frozen cycle. A group that waits with the step register free so cannot start in cycle ``S_last + 6``, which is not frozen and which ``STARVED`` counts while a pair is queued, and takes its first step at the edge after the last frozen cycle at the earliest. With the port's output and skid registers full, and a result beat transferred at edge ``P`` and at every edge after it, the drain's ``k``-th remaining beat moves at edge ``P + k``, so a drain with ``m`` beats left ends the freeze with cycle ``P + m``.

Every start-up of the array is counted, even with ``res_ready`` high and the tile in time. A start-up is the first pair queued while no other pair is queued and no group is in flight. ``STARVED`` counts from cycle ``D + 4`` of that pair's routing word to the cycle before its group's first step, which comes at the latest of ``D + 8``, ``L + 7`` and ``W + 3``. At a start-up, where no group is in flight, a tile cannot be resident before the first pair of its pass is queued. No group has then been chosen in the tile's first resident cycle or the 6 before it, so a tile with no lane head of its expert and pass is released in that cycle, and the release rules see a lane head only from cycle ``D + 6``. A tile whose last beat transfers at ``W <= D + 3`` is so released at edge ``W + 3`` when no other pair of its expert and pass is queued, and the cluster sends it again for the waiting pair. The shortest start-up counts 4 cycles: the row is complete, and the tile's last beat transfers at ``D + 4`` or ``D + 5``. A pair routed while its row loads counts ``L - D + 3`` cycles when its tile is resident by ``L + 6``.

Steps of a group of ``p`` pairs leave ``ROWS - p`` array rows unused, which neither field counts. Over any run of cycles, the cycles in which the array advances no step (no group in flight, or frozen) are the sum of ``FROZEN``, ``STARVED`` and the cycles that neither field counts.

Resets
~~~~~~

Both reset paragraphs above are amended for revision 2:

- Reset of the core alone: ``STALLS`` is cleared, as ``RESULTS`` is, at the first core edge in reset. Counting starts again with the cycle that follows the edge at which the core leaves reset (the fourth rising edge after the pin rises). Since every queue is then empty and no group is in flight, the first cycle that can count is that of the first pair queued after the reset.
- Reset of the control domain alone: ``STALLS`` is cleared, as ``RESULTS`` is, at each core edge from the one after the control edge at which the domain enters reset, up to and including core edge ``c``, where the control edge at which the domain leaves reset follows core edge ``c``. Cycle ``c`` is the first core cycle counted after the control reset; the core carries on, so a freeze or a starved interval under way is counted from that cycle.

Reading
~~~~~~~

``STALLS`` is sampled across the clocks as ``RESULTS`` is. A read accepted at the control edge that follows core edge ``c`` returns the counts of the cycles up to ``c - 2``: it sees the counts as registered at edge ``c - 1``. The two fields are read at the same edge, so they count the same run of cycles. A read of ``STALLS`` that a reset of the core interrupts returns the old counts for ``c <= n + 1`` and 0 for ``c >= n + 2``, where ``n`` is the edge at which the core enters reset, as for ``RESULTS``.

Where the counts are in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The implementation of revision 2 is given in the design specification's section on revision 2.

Revision 3
----------

Revision 3 lets the cluster's software clear ``STALLS``, so that both counts can be taken over an interval of its choice, and has a new identity value. Everything above describes revision 2 and holds for revision 3 except where this section amends it. Nothing else changes: no port, pin, clock, latency bound or stream behaviour, and no other register's contents or timing.

Register map
~~~~~~~~~~~~

=========== ============== ====== =========== ==================================================
Offset      Name           Access Reset       Contents
=========== ============== ====== =========== ==================================================
``0x000``   ``ID``         RO     0x53474D33  identification, revision 3
``0x018``   ``STALLS``     W1C    0           stall counts since the last reset of either domain
                                              or the last clear
=========== ============== ====== =========== ==================================================

A write to ``STALLS`` with ``csr_wstrb[0]`` high and ``csr_wdata[0]`` at 1 clears both fields, so only bit 0 is write-one-to-clear. The other data bits and strobes are not read. Any other write to ``STALLS`` has no effect, and a write to any other offset leaves ``STALLS`` as it is, whatever its bit 0. Every write to ``STALLS`` answers OKAY. This replaces revision 2's statement that writes to ``STALLS`` have no effect.

Timing of the clear
~~~~~~~~~~~~~~~~~~~

Let ``c`` be the core edge that the control edge accepting the write follows (Control registers). The clear is decoded on ``ctl_clk`` and holds for the whole control cycle after that edge, so both fields load 0 at the two core edges inside it, ``c + 1`` and ``c + 2``. Since ``ctl_clk`` rises 0 to 60 ps after ``clk``, edge ``c + 1`` lies between the two control edges, and edge ``c + 2`` comes 0 to 60 ps before the next control edge, which is the edge at which ``csr_bvalid`` rises for the write.

Cycles ``c`` and ``c + 1``, which would be added at those two edges, are not counted, and neither is any cycle before them. Counting starts again with core cycle ``c + 2``, added at edge ``c + 3``, so at core edge ``m`` (from ``c + 2`` on) a field holds the counted cycles from ``c + 2`` to ``m - 1``. A field at ``0xFFFF`` is cleared in the same way and then counts from ``c + 2`` as after a reset. For a run of cycles that contains a clear, revision 2's sum of ``FROZEN``, ``STARVED`` and the cycles that neither field counts holds from cycle ``c + 2``.

The clear reaches the core registers as a path between the two clocks, which is a synchronous path of one core period (Clocks and resets) and is timed to edge ``c + 1``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A count in cycle ``c`` or ``c + 1``: the clear wins, and the count is lost.
- A read of ``STALLS`` accepted at the control edge that accepts the clear, or earlier, returns the counts from before the clear, as for the other registers. A read accepted at the control edge that follows core edge ``r``, later than that, returns the cycles from ``c + 2`` to ``r - 2``. A read accepted at the edge at which ``csr_bvalid`` rises (``r = c + 2``) so returns 0, although a read of ``CONFIG`` accepted at that edge still returns the value from before its write.
- Clears that follow each other: the slave takes one write at a time, and each clear acts as above at its own edges.
- A core reset: both clear the same registers, so the fields are 0 from the earlier of the two. The reset's rules then apply (revision 2, Resets). The write completes with OKAY, since the control domain is not reset.
- A control reset: if the domain enters reset at or before the control edge at which ``csr_bvalid`` would rise, the write's response is lost, as for any write in progress. The counts are cleared by the reset in any case, from the core edge after the control edge at which the domain enters reset, so they are 0 from the earlier of that edge and ``c + 1`` until counting starts again after the reset (revision 2, Resets).

Wide-bank derivative
--------------------

``gemm_slice_wide`` is release 1.2's slice with its activations in four banks of 256 words of 128 bits in place of eight banks of 64 bits. It has release 1.2's ports and pins, clocks, resets and minimum reset lengths, stream and result formats, restart rules, error flags and their timing, control registers and latency bounds. Its register map is revision 1's (``ID`` reads 0x53474D31 and ``STALLS`` is not mapped), so the revision 2 and revision 3 sections do not apply to it. This section amends the sections before them where the derivative differs. Everything that it does not name is release 1.2's, and a result is bit for bit release 1.2's for the same inputs.

Banks and lanes
~~~~~~~~~~~~~~~

=========== ======= ==========================================================
Name        Value   Meaning
=========== ======= ==========================================================
``BANKS``   4       activation banks, slot ``t`` lives in bank ``t mod 4``
``LANES``   8       lanes of each expert's queue, slot ``t`` in lane ``t mod 8``
=========== ======= ==========================================================

The row of slot ``t`` is stored in bank ``t mod 4``, words ``(t div 4) x 16`` to ``(t div 4) x 16 + 15``. Word ``v`` holds beat ``2v`` in bits 63:0 and beat ``2v + 1`` in bits 127:64.

The queues keep release 1.2's eight lanes, one for each value of ``t mod 8``, and lanes ``l`` and ``l + 4`` share bank ``l mod 4``. The rules of the Scheduling section hold with "lane" for "bank":

- Each expert's queue is split into eight lanes, one for each value of ``t mod 8``, and at most eight pairs of one expert can wait in one lane.
- A group is up to ``ROWS`` eligible lane heads of one resident tile, each from a different lane. Two rows of a group can so share a bank.

Activation port
~~~~~~~~~~~~~~~

Beats are written to a bank two at a time, and a write waits only while the array reads that bank, at most two cycles in a row outside a freeze. The slice's two-entry buffer of bank writes takes in time every word that comes two cycles or more after the one before. A first beat that cuts a row after an even beat writes that beat as a word, and the new row's beat 1 completes another in the next cycle, which the buffer cannot always absorb while a bank is read in two cycles in a row. Outside a freeze, a core reset and cycles ``L + 1`` to ``L + 4``, where ``L`` is the edge at which such a first beat transfers, ``act_ready`` so never falls and no beat is held in the port. In a freeze, a write to a bank whose read is held waits until the freeze ends, and ``act_ready`` falls once the buffer, the held even beat, the port register and its skid register are full, as in release 1.2. The timing of ``ACT_SLOT_BUSY`` and ``ACT_CUT`` is release 1.2's, and a beat held in the port, which can now happen only in a freeze or in those 4 cycles, is decided one cycle after it leaves the port register.

A row cut after an even beat keeps that beat's elements. As in release 1.2 every element that arrived is kept, and the missing ones are undefined.

Group start
~~~~~~~~~~~

The slice commits a group two cycles before its first step, so that two rows of one bank can both be read before their first elements are needed. Groups still follow each other without a gap. The latencies that end in a first step move by two cycles, and the others stay:

================================================================ ============== ==============
Figure                                                           Release 1.2    Derivative
================================================================ ============== ==============
first step of a group from idle, from its row's last beat        ``L + 7``      ``L + 9``
first step, from its routing word's decision                     ``D + 8``      ``D + 10``
first step, from its tile's last beat                            ``W + 3``      ``W + 5``
result, no sooner than, from its row's last beat                 272 cycles     274 cycles
result, no sooner than, from its tile's last beat                268 cycles     270 cycles
overdue pair's result, at the latest, from its tile's last beat  523 cycles     525 cycles
a pair leaves its queue                                          ``S + 2``      ``S``
first step of a group that waited through a freeze, at earliest  ``F + 1``      ``F + 3``
================================================================ ============== ==============

``S`` is the edge of a group's first step and ``F`` the last frozen cycle. ``L``, ``D`` and ``W`` are the edges defined in the revision 2 section's timing of events, and the other latencies given there hold for the derivative too. The decision ``D``, the pairs queued at ``D + 3``, the pairs counted at ``D + 7`` or ``L + 6``, a tile resident from ``W + 2``, the results 265 cycles after the first step and the freeze's first and last frozen cycles are release 1.2's.

A result is transferred no earlier than 274 core cycles after the last beat of its row, or after the first beat that cut the row, where the Results section gives 272. The figure is 7 cycles from that beat through the slot's row-complete flag and the arbiter's counts to the commit of a group that takes the row, 2 more to its first step, 255 more to its last step, and 10 from the last step to the port.

The overdue bound of the Scheduling section becomes 525 cycles. The tile that arrives after ``AGE_LIMIT`` releases is resident 2 cycles after its last beat and is committed at the next group boundary, at most ``DEPTH`` cycles later, since a tile of an overdue expert goes first. A tile that becomes resident in the two cycles between a commit and the first step that it serves waits for the next boundary. The group's first step follows its commit by 2 cycles and its results leave 265 cycles after the first step, so the pair's result is transferred within 2 + 256 + 2 + 265 = 525 core cycles of that tile's last beat.

Status
~~~~~~

``STATUS.QUEUED`` follows the queues, so a pair alone in its queue shows in ``QUEUED`` up to cycle ``S``, where release 1.2 shows it up to cycle ``S + 2``. ``STATUS.IDLE`` counts a committed group as in flight. Where revision 2's ``STALLS`` is added to the derivative, ``STARVED`` counts two more cycles at every start-up: from cycle ``D + 4`` to the cycle before a first step at the latest of ``D + 10``, ``L + 9`` and ``W + 5``. The shortest start-up then counts 6 cycles in place of 4, and a pair routed while its row loads counts ``L - D + 5`` in place of ``L - D + 3``. A group that waits through a freeze adds the two cycles between the last frozen cycle and its first step.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- Two rows of one group on one bank: the row from lanes 0 to 3 is read first and the row from lanes 4 to 7 in the next cycle. The order is not seen at the ports.
- A write and a read of one bank: the read goes first and the write waits, as in release 1.2.
- A freeze and a read: a read that the bank performs at the edge at which the freeze request sets is still captured, and a read registered later waits for the freeze to end. No read is lost, so a freeze never changes a result.
