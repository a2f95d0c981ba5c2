Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second set of cases came later from a reading of the plan alone. Each finding below holds a failing case that was worked through the plan, the fix that the specification now carries, and the test or run that covers it. Finding T1 came later from a reading of the RTL, and its fix lies in the RTL. Findings V5 to V10 came from a reading of release 1.1 and its run record, and their fixes lie in the flow, the checks and the documents. Findings V11 to V16 came from a reading of release 1.2, and their fixes lie in the checks, the scripts and the documents, since release 1.2's RTL and layout are frozen. Bench runs are named by their plusargs (``+test=NAME``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Back-pressure freezes the array on the edge where step 0 of the next group lands. The weight word read one cycle earlier is never captured, and the macro then drives its output unknown, so every sum of the group is wrong.
     - high
     - The read address registers and the SRAM read enables freeze and release one edge before the capture stage, straight from the request register, so no read is in flight across a frozen edge.
     - ``backpressure``, ``stalls`` and ``freeze`` (freezes at many step offsets, bit-exact), with the simulation model of the macro returning garbage in every cycle without a read, and the design's assertion that no read is in flight across a frozen capture edge. A freeze can land only near a group handover, so not every step offset of the activation cycle can be reached from the ports.
   * - R2
     - A pair left behind by one column group's tile is computed later with the next column group's tile of the same expert and returned under a tag that the cluster reads as the first group.
     - high
     - A 2-bit pass number on routing words, tiles and results. A pair issues only against a tile of its expert and pass.
     - ``passes``, checked by (token, expert, pass).
   * - R3
     - With ``scan_en`` held at 1 in shift, the timer passes no edge through a clock gate, so gated registers are untimed and get no hold repair.
     - high
     - ``shift`` holds only ``scan_mode`` at 1 and times ``scan_en`` as an input on the scan clock.
     - Sign-off timing in ``shift`` at the fast corner, and the scan shift simulation.
   * - R4
     - A core reset in mid-tile leaves ``wgt_ready`` high for several edges, those beats are discarded, and the router resumes mid-tile, so the slice loads a misframed tile.
     - high
     - Every ready and valid output is low from the edge at which the domain is in reset, and the streams carry a first-beat bit.
     - ``resets`` and ``reset_random``.
   * - R5
     - Rows of about 6 um between mirrored SRAMs get no well taps from the flow, so cells there lie beyond the tap distance.
     - high
     - Pairs stand back to back, the spare width lies at the die edges under a blockage, and the floorplan script places a tap in every channel row.
     - ``signoff run --early`` on the placed design (tap rule), and the floorplan check.
   * - R6
     - A routing word naming one expert twice, or a second word for a routed slot, overflows a lane or leaves a slot that never frees.
     - medium
     - A routed flag per slot, a word accepted once per occupancy, a duplicate expert queued once, every case flagged.
     - ``malformed``.
   * - R7
     - Hold between ``clk`` and ``ctl_clk`` is closed against a zero offset, while the cluster's divider delivers ``ctl_clk`` up to 60 ps late.
     - medium
     - Every mode states the 0 to 60 ps window between the clocks. Sign-off refuses a source latency on a generated clock, so the window is written as uncertainty between ``clk`` and ``ctl_clk``: 68 ps of hold into ``ctl_clk`` and 87 ps of setup into ``clk``.
     - Sign-off timing of the crossing paths in both modes at both corners.
   * - R8
     - At 6 rows the workload can fall below 90% utilization.
     - medium
     - ``ROWS`` is chosen among the row counts whose modelled utilization is at least 90%.
     - The cycle model's table at 3 to 6 rows, and the ``workload`` figure at the chosen count.
   * - R9
     - A chain of ``ctl_clk`` flops alone is far shorter than the others and cannot be balanced.
     - medium
     - Both clock ports carry one scan clock in shift, and one chain passes from the ``ctl_clk`` flops into ``clk`` flops through a lockup latch.
     - The chain report and the scan shift simulation.
   * - R10
     - Fed along its whole M9 straps, the grid signs off at a drop that hides the drop of the grid above it.
     - medium
     - Sign-off feeds each rail at bump sites on a 40 um pitch, staggered, each bump a 16 um pad over the rail's M9 straps, so the 3% limit is the whole on-die drop. The M8 and M9 mesh runs on a 10 um pitch to carry the SRAM row's current.
     - ``signoff run`` (ir) with those sources (runs R05 to R07).
   * - S1
     - Pass numbers are reused while an old tile of the same expert and pass, sent again for left-behind pairs, is still loading. It becomes resident after the new pass's pairs are queued and computes them with old weights under a correct-looking tag.
     - high
     - ``STATUS.PASS_BUSY`` shows every pass with a tile loading or resident, and the cluster reuses a pass number only when all its results have returned, every tile sent under it has been accepted, and its bit reads 0.
     - ``passes`` (reuse of a pass number after polling ``PASS_BUSY``).
   * - S2
     - Both buffers hold tiles of a pass whose pairs are all done, while the queues hold only pairs of the next pass. Neither release rule holds, the weight stream stays blocked, and the slice hangs.
     - high
     - A tile is also released when no lane head of its expert has the tile's pass, and eligibility counts lane heads only.
     - ``passes`` (both buffers holding spent tiles), with the watchdog.
   * - S3
     - After a core reset alone, a routing word that the router still held attaches to a new token placed in the same slot, and the new token's own word is dropped as already routed.
     - high
     - Each input stream has a ``restart`` bit. After a core reset the slice discards every beat until one carries it, and the cluster sets it on its first new beat of each stream.
     - ``resets`` (a stale routing word and a stale row held across a core reset).
   * - S4
     - Read as "the other tile can fill a full group", the second release rule rarely fires at 4 rows or more. Both tiles then linger with partial groups while the weight stream waits, and the cycle model gives 88.3% at 4 rows (9 of 10 seeds below 90%).
     - medium
     - The second rule releases a tile that cannot fill a group when the other resident tile has at least as many eligible heads and at least one. The cycle model then gives 96.9% at 4 rows and 96.0% at 5.
     - The cycle model's table (``model/schedule.py --table``), and the ``workload`` figure.
   * - T1
     - At 5 rows, tile A (expert 1, pass 0) is being read and has one eligible head, and tile B (expert 2, pass 0) is not read and has two. A routing word for slot 13 (expert 1) is accepted while its row is still arriving, and the pair enters the empty lane of expert 1 and bank 5, whose stale head entry names slot 21, loaded by another token. The arbiter registered the row-complete flag from that stale entry, so for one cycle slot 13 counts as eligible, A's count reads 2 and B is released, which the second release rule does not allow. With the array idle the same count can start a group that reads slot 13 before its row is complete, and its sums are wrong. After a core reset alone the first push into every lane reads an entry from before the reset.
     - high
     - The row-complete flag of a lane head is registered only while the head is valid and not being popped, so it always belongs to the entry that is the head in the next cycle. Assertions in the arbiter hold that every counted head and every row of an issued group has its row complete.
     - The stale-head cases of the control unit test (``tests/unit/control_units.sh``): a lane wrapped by eight pushes and a lane after a core reset, each with a tile release and with a group start swept over seven tile-completion offsets. The assertions run in every bench run.
   * - V5
     - A cluster times release 1.1's models in sign-off's open timer. The view check had compared the models only with the layout in the timer that writes them, and against sign-off's own timing the SS model is optimistic on 113 figures, by up to 13.0 ps on the early clock-to-output of ``csr_awready`` and on hold requirements of ``wgt_data``.
     - high
     - The hand-off SPEF comes from an extraction equal to sign-off's, and the models are written from it. The view check also times sign-off's netlist and parasitics flat in sign-off's timer, at ideal inputs and behind the port driver, and fails where a model is more optimistic than 2 ps or 2% in any check class.
     - ``make views-check`` (``models-check-ss`` and ``models-check-ff``), seen to fail on a model made 5 ps optimistic, and runs R12 and R13.
   * - V6
     - A cluster puts no derate on the macro and reads its outputs about 5% early (22 ps at ``csr_irq``), or puts a check derate on it and counts the block's on-chip variation twice.
     - high
     - The integration notes give, in a table, which derate a cluster applies to which arc class of the models and which it must not apply.
     - The view check's wrapper applies exactly that table, and ``make derate-figures`` prints the figures behind each row (run R14).
   * - V7
     - Figures in the release documents that no check prints: the models' largest difference, the SRAM pins' slack with the 10% margin on the released layout, the shift-mode hold slack, and mutant experiments run on hand-edited copies of the RTL.
     - medium
     - The view check prints its largest difference per class and corner, ``make sram-slack`` times the SRAM pins in sign-off's own session settings, the record quotes sign-off's ``hold_slack_shift_FF_ns``, and ``make mutant-tests`` repeats the mutant experiments from committed patches.
     - Run R13 and ``make mutant-tests``.
   * - V8
     - The tap search for the SRAM clock pins took clock gates as sinks, so an SRAM beside a clock gate hung on the net above it, and the ten SRAMs spread over 76 ps. The comment promised a level arrival, and the open item had cause and effect backwards.
     - medium
     - Each SRAM is clocked at a planned lead of 50 ps ahead of the ungated registers at FF, from an ungated tree net or the clock port, within a spread of 20 ps. The plan and its figures are in the specification.
     - ``make clock-check`` and ``make clock-check-final``, seen to fail on an SRAM hung on a leaf net, and run R13.
   * - V9
     - A tenth of R11's placed cells are hold buffers, and their cause was not measured.
     - medium
     - The hold buffers are classed by where their chains end. The SRAM plan, a ``ctl_clk`` delay counted from its window, port budget references picked on estimated wires, repair that pads only the ends that miss the margin, and a margin set by the flow-to-sign-off correlation remove most of them.
     - ``make hold-classes`` and ``make hold-correlation``, and the before-and-after table of run R13.
   * - V10
     - The two view scripts open with summaries of their phases and options and carry long prose comments.
     - low
     - Both are cut to short labels and the hazard notes.
     - None, as the team's style is not checked.
   * - V11
     - The SRAM clock plan counted the removal of clock pessimism as giving back all of the OCV, so the 58 ps that a 50 ps lead offers the worst pair fall short of the input hold check once the OCV of each SRAM's own tap branch is counted. The check held only the mean lead and the spread, which pass one SRAM leading by 22 ps. In R13, 120 SRAM input ends carried 233 hold buffers, 63 of the ends at ``u_wgt_buf1``.
     - medium
     - The specification derives the lead with the OCV of the tap branch, the launching branch and the data path and with the flow's hold margin, and says what the lead leaves to hold buffers. Each SRAM's own lead is held within 40 to 60 ps. A lead of 70 ps is listed for a later release, since release 1.2's layout keeps its taps.
     - ``make clock-check`` and ``make clock-check-final``, seen to fail on a plan moved to 58 ps (``u_wgt_buf1`` at 42.7 ps, outside 48 to 68 ps, while the mean and the spread passed), and run R14.
   * - V12
     - The flow-to-sign-off hold correlation behind the 2 ps margin was quoted as FF rows only, without the counts of unmatched ends. It picked ends by the flow's slack alone, so an end that the flow reads as safe and sign-off as low was never compared.
     - medium
     - ``make hold-correlation`` compares every end that either timer reads under 30 ps, counts those that only sign-off reads low and those that either timer does not time, and gives the margin that each corner supports. The records quote its rows as printed.
     - Run R14: at FF sign-off read at least 3.3 ps more than the flow over 13,659 ends, and at SS at least 6.4 ps over 55, with no end unmatched or low at sign-off alone, so both corners support the 2 ps margin.
   * - V13
     - The integration notes gave derate figures of ``csr_irq`` and ``act_data[0]`` that no run record held, while this table cited R12 for them. Their margin table gave SS and FF together where R13 had recorded the FF hold line only, and R13's record had a sentence inside a code block.
     - medium
     - ``make derate-figures`` prints the derate table's figures from the SS model in a wrapper and from the layout flat, with and without derates, and the notes give its figures for release 1.2. The margin table gives each class at SS and at FF. The sentence stands after the code block.
     - ``make derate-figures`` and ``make views-check``, with every line quoted in run R14. ``make derate-figures`` stops without sign-off's output.
   * - V14
     - The statement that the hand-off SPEF equals sign-off's extraction rested on one comparison, made on R11's layout at one corner.
     - medium
     - ``make spef-check``, among the own checks that ``make signoff`` runs after sign-off, compares the hand-off SPEF with sign-off's parasitics at each corner past the header and fails on any difference or a missing file.
     - ``make spef-check``, seen to fail on a copy with one capacitance raised by half and on a missing parasitics folder, and run R14, where the two were equal at SS, FF and TT.
   * - V15
     - The README's picture grew from 92 KB (640 px) to 2.4 MB (1,600 px), because the full drawing of R13's layout was copied in place of the rule's output.
     - low
     - ``doc/layout.png`` is drawn again at 640 px by ``make doc/layout.png``, which takes another build's picture through ``LAYOUT_IMAGE``. No large picture is kept.
     - ``make doc/layout.png`` in run R14 (640 x 338 px, 92 KB).
   * - V16
     - Three files opened by summarizing themselves (``flow/figures.tcl``, ``scripts/sram_pin_slack.tcl`` and the docstring of ``scripts/power_breakdown.py``).
     - low
     - Each opening is cut to a label.
     - None, as the team's style is not checked.

Revision 2
----------

Revision 2 adds the ``STALLS`` register and a new ``ID`` as a functional ECO on release 1.2's routed database. A reading of the change before its patch was filed found six faults, E1 to E6. Their fixes lie in the revision 2 section of the interface specification, in the patched testbench and, for E4, in the ECO's sign-off configuration. Bench runs are those of the patched testbench under revision 2's configuration (``make rev2-bench``), and the figures below are from its last run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - With ``res_ready`` high and the tile in time, a single pair routed to an idle slice still counts 4 cycles of ``STARVED`` before its group's first step, and every later start-up counts again. The change gave no latency from a routing word to the first step, so neither the cluster nor a test could tell these counts from a real stall.
     - medium
     - The specification gives the edge ``D`` at which a routing word is decided, the edges at which its pairs are queued and counted, and the first step at the latest of ``D + 8``, ``L + 7`` and ``W + 3``, and says that every start-up counts from ``D + 4``. A probe of the patched RTL corrected ``D`` for rows that start one or two cycles before their word, and showed that a tile cannot be resident before the first pair of its pass is queued.
     - ``directed``: four start-ups, two with the row complete and the tile's last beat at ``D + 4`` (4 cycles each) and two with the row loading behind a resident tile (``L - D + 3``, 326 cycles each), each result checked at the first step plus 265. ``workload``, over the whole run.
   * - E2
     - The array freezes only when a group's last step reaches the operand registers while the drain still holds a beat of the group before. The result port holds two beats, so behind a group of one or two pairs the drain is empty and the array never freezes, however long ``res_ready`` stays low. A count taken as the cycles of ``res_ready`` low is wrong for every group size.
     - medium
     - The specification states the beats held beyond the array (the output and skid registers, and ``p - 2`` in the drain), the first frozen cycle ``S_last + 7``, the last frozen cycle ``P + m + 1``, and that the freeze request, one cycle ahead of the freeze, holds back a waiting group.
     - ``directed``: ``FROZEN`` behind groups of 5, 3 and 2 pairs with ``res_ready`` low until 600 cycles after the first step (87, 85 and 0 cycles), behind 5 pairs at 514 and 513 cycles (1 and 0), and with a second expert's pair waiting through the freeze (67 frozen cycles, 6 more ``STARVED``). ``csr``: 65,487 and 185 frozen cycles, to saturation.
   * - E3
     - ``STALLS`` counts on ``clk`` and is read on ``ctl_clk``, and the change did not say which reset clears it. After a control reset alone the software could read counts from before its own reset, and after a core reset alone counts of traffic that the reset discarded.
     - medium
     - Both resets clear ``STALLS`` as they clear ``RESULTS``. A core reset clears it at its first edge in reset. A control reset clears it at each core edge from the one after the control edge that enters reset up to core edge ``c``, and cycle ``c`` is counted first. The read rules of ``RESULTS`` apply.
     - ``resets``: each reset alone while each field counts, with a read presented as the reset ends and another once the traffic has settled. The control block's unit test (``make rev2-control-units``).
   * - E4
     - The ECO removes cells of release 1.2's routed database that the patched logic no longer needs. Revision 2's ``[frozen]`` table must name each of them, or the frozen check cannot tell an intended removal from a damaged start database.
     - medium
     - The table names every start cell that the patch removes (130, the old read decode and its hold buffers) and the 32 sinks that it adds to the clock tree. ``eco/frozen_except.py`` writes the list from the ECO's patch summary, and ``make rev2-frozen-check`` fails when the committed list differs from it. Finding V19 later replaced that source with a list derived from the synthesized netlists before the ECO is placed.
     - Sign-off's frozen check on revision 2 in run R15, which also counts no start cell moved. ``make rev2-frozen-check``, seen to fail on the empty list.
   * - E5
     - Read as the workload's whole loss, ``FROZEN`` plus ``STARVED`` stays at 0 over the workload's utilization window while 5,621 row-cycles go to partial groups, because neither field counts a step that leaves rows unused.
     - low
     - The specification says that neither field counts the rows that a partial group leaves unused, and that the cycles in which the array advances no step are ``FROZEN`` plus ``STARVED`` plus the cycles that neither field counts.
     - ``workload``: the row-cycles lost to partial groups and to idle-array cycles, printed beside both fields over the utilization window and over the whole run, with ``STARVED`` checked against the idle-array cycles with a pair queued (whole run: 796 idle-array cycles, ``STARVED`` 526, and 270 cycles with nothing queued).
   * - E6
     - The released testbench expects ``ID`` 0x53474D31, and 0 with SLVERR at 0x018. On revision 2 its ``csr`` run fails at the ``ID`` check and, with that mended, at 0x018.
     - low
     - The locked testbench stays as released. The patched copy changes those two expectations and the mapped range that decides OKAY, and keeps every other check.
     - ``csr`` of the patched testbench on revision 2, and ``make bench`` on the released RTL.

Revision 3
----------

Revision 3 lets a write of 1 to bit 0 of ``STALLS`` clear both counts, and has a new ``ID``. It is to be built by a metal-only ECO from spare cells, so the clear is decoded on ``ctl_clk`` from the write registers that the block already keeps and joins the counts' synchronous reset. A reading of the change before its patch was filed found five faults, E7 to E11. Their fixes lie in the revision 3 section of the interface specification, in the patched testbench and unit test and, for E10, in the ECO still to come. Bench runs are those of the patched testbench under revision 3's configuration (``make rev3-bench``), and the figures below are from run R29.

The other cases worked through gave no fault. A write with ``csr_wstrb[0]`` low or ``csr_wdata[0]`` at 0, or a write of 1 to another offset, does not clear, because the decode takes the registered strobe and data bit and the full word address. Clears that follow each other each act at their own edges, since the slave takes one write at a time. A core reset or a control reset in the cycles of a clear clears the same registers, so the two cannot disagree. The clear crosses from ``ctl_clk`` to ``clk`` as the control reset already does into the same registers, on a synchronous path of one core period that the timer checks to the first core edge of the clear, with the functional constraints' setup uncertainty of 87 ps between the clocks. It needs no exception: a path of two core periods would let that first edge load a mix of cleared and counted bits, which a read accepted at the edge that raises ``csr_bvalid`` samples. Sign-off's crossing check takes ``ctl_clk`` as a clock generated from ``clk``, so the path is no crossing there.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E7
     - The write registers hold the clear for one control cycle, which spans two core edges, so the counts load 0 at both and a count at either is lost. The change named no edge. Software could not tell where a counted interval starts, and a test that reads while a field moves, and so accepts two values, could not tell a clear of one edge from one of two.
     - medium
     - The specification names the edges ``c + 1`` and ``c + 2``, where ``c`` is the core edge that the control edge accepting the write follows, and ``c + 2`` is the core edge just before the control edge that raises ``csr_bvalid``. Counting starts again with cycle ``c + 2``, also after saturation.
     - ``csr``: a pair waits for its tile, so ``STARVED`` counts in every cycle, through a clear and then two clears back to back. Once its group has started ``STARVED`` must equal the first step less the last clear's ``c + 2`` exactly (269 cycles in run R29). The control block's unit test holds ``array_frozen`` for 200 cycles with a clear inside them and expects the frozen edges after the one that raises ``csr_bvalid``.
   * - E8
     - A read of ``STALLS`` accepted at the control edge that raises ``csr_bvalid`` for a clear returns 0, since the clear acts at the core edge before it, while a read of ``CONFIG`` accepted at that edge still returns the value before its write. The rule that a read in the cycle of a write returns the old value covers only the edge that accepts the write, so the value of a read raced against a clear was open.
     - low
     - The specification states both: a read accepted at the edge that accepts the clear, or earlier, returns the old counts, and a read accepted at a later edge ``r`` returns the cycles from ``c + 2`` to ``r - 2``.
     - ``csr``: with ``FROZEN`` saturated, a clear and a read of ``STALLS`` presented together, and while ``STARVED`` counts, a clear with a read presented one control cycle behind it. In run R29 the first read was accepted at the clear's own edge and returned the old 0x034AFFFF, and the second at the edge that raised ``csr_bvalid`` and returned 0.
   * - E9
     - Revision 2's testbench writes a random word to ``STALLS`` while a pair waits for its tile, in the ``underrun`` and ``resets`` runs, and expects no effect. On revision 3 every word with bit 0 set clears the counts: the ``underrun`` run's word 0x193233E3 does, and its next read fails.
     - medium
     - The patched testbench keeps the random word, so the traffic of those runs is unchanged, and expects the clear that its bit 0 asks for, with ``STARVED`` counted from the later of the pair's ``D + 4`` and the clear's ``c + 2``.
     - ``underrun``, whose word clears, and ``resets``, whose word has bit 0 at 0.
   * - E10
     - The counts have no reset net of their own. In revision 2's synthesized netlist (``make rev2-synth``) the term that neither domain is in reset drives 59 pins, 31 in the stall counts' logic and 27 in that of ``RESULTS``, and its inverse drives 14 more, 6 for the stall counts, with one gate shared by both. An ECO that adds the clear as one gate on that net also clears ``RESULTS`` at every clear of ``STALLS``.
     - high
     - The ECO gives the stall counts a reset term of their own, built from spare cells, and moves their pins of the shared net and of its inverse to it, so that ``RESULTS`` keeps the old net. The RTL form stays as it is, since equivalence with it is what decides.
     - ``csr``: ``RESULTS`` is checked after the clears, and a copy of revision 3 whose clear also reaches ``RESULTS`` fails there, at 21 against 31 (``make rev3-tests-on-rev2``). For the ECO, sign-off's equivalence and gate-level checks on its final netlist (release run R30).
   * - E11
     - The locked testbench and revision 2's patched testbench and unit test expect ``ID`` 0x53474D32 and a ``STALLS`` that no write changes. On revision 3 their ``csr`` runs fail at the ``ID`` check.
     - low
     - The revision 3 patches change the ``ID`` and write expectations and keep every other check.
     - ``csr`` of the patched testbench and the unit test on revision 3, and both on revision 2's RTL, where they fail at ``ID`` (``make rev3-tests-on-rev2``).

Release 1.3
-----------

Findings V17 to V21 and the minor items M1 to M8 came from a reading of release 1.3, revision 2's ECO and run R15. Their fixes lie in the ECO's scripts, its Make targets, its sign-off configuration, the patched testbench and the documents, since release 1.2's RTL, testbench, constraints, flow and layout stay as released. Revision 2 was made again from release 1.2's database in run R16, which gives every figure below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V17
     - The patch tied each new register's ``SE`` to the ``scan_en`` port net, past the flow's buffer tree, and the placement pull followed every net but supplies and clocks, so each counter bit was drawn toward the ``scan_en`` pin by a net of about 34 pins. The new cells stacked up the ``u_wgt_buf0`` and ``u_wgt_buf1`` channel to the die edge, in the ``u_act_bank2`` and ``u_act_bank3`` channel and along the SRAM row's south edge, where the SRAMs' capture registers and hold buffers sit, with legalizing moves of 23 um. The ``scan_en`` port's pin capacitance in the models rose from 1.006 fF to 6.953 fF at SS, while the integration notes said that no port changed.
     - high
     - The patch leaves ``SE`` open, and the clock step hangs it on the nearest leaf of the ``scan_en`` tree, at most three to a leaf, as it does the clock. Nets of more than 8 pins and clock, reset and scan nets are left out of the pull. A blockage over the SRAM row, its channels, its halos and a 2 um band under it keeps every new cell out while it is legalized. The tap buffers are then legalized again beside their start drivers, with only the SRAMs, their halos and the band blocked, since a tap pushed out of a channel slowed the start paths through its net (``csr_awready`` +45 ps at SS in a first try).
     - Run R16: the new cells but the taps lie within x 73.8 to 113.6 um and y 56.2 to 65.6 um, below the band, with none in a channel or a halo, and 79 of the 101 taps stand in the channels beside their drivers. The ``scan_en`` pin capacitance is 1.006 fF at SS and 1.077 fF at FF in both releases' models (``make rev2-model-changes``). The picture is in R16's record.
   * - V18
     - The repairs set only do-not-touch on start cells, which stops sizing but not moves. In R15's repair before routing, the setup repair upsized the new register ``frozen_count[0]`` beside ``rebuffer674`` and moved that start cell one site west to make room, and the repair on the routed layout did the same to ``_64182_`` and ``_67218_``. The steps then put the cells back, so ``cells_moved = 0`` held by construction, while the repair had timed the layout with the cells moved.
     - high
     - Every start cell is fixed before each repair and legalization and released afterwards, start nets carry do-not-touch so that nothing but the patch's tap buffers hangs on them, and each new scan input that follows a start flop gets a tap of its own so that hold can be padded behind it. Every step compares each start cell with its place in release 1.2's layout and fails on a move. The put-back code is gone.
     - Run R16: every step printed 0 start cells moved of 46,718, and sign-off counted ``cells_moved`` 0. The check failed on a database with ``rebuffer674`` moved one site. R15's repair run again with a check after each command moved ``rebuffer674`` in the setup repair alone, the one that resized 122 cells, 41 of them up (the router's line is in ``tools/logs/r16_router_messages.txt``).
   * - V19
     - The ``except`` list was written from the ECO's own list of removed cells and checked against that list, one reason covered 130 cells of which 10 (``rebuffer*``, ``load_slew*``) were neither read decode nor hold buffers, ``nets_rerouted`` had no bound (975 against 571 nets touched), and nothing tied the start DEF to release 1.2's.
     - medium
     - ``eco/rev2_removals.txt`` is derived from release 1.2's and revision 2's synthesized netlists and release 1.2's final netlist before the ECO is placed, with a reason for each of its three classes: 69 gates of the read decode, 51 hold buffers and 10 repair buffers on its nets. The patch fails when its sweep differs from the list, ``make rev2-frozen-check`` compares the final layout's removals and the ``except`` list with it, and ``make rev2-removals-check`` derives it again. ``nets_rerouted`` has a goal of 815, the 709 nets that the ECO touches and about 15% for neighbours that the router moves, and the rerouted start nets are listed with their causes. The ECO starts only once release 1.2's final DEF, and the DEF that the patch session writes of its start database, match the released checksum.
     - Run R16: sign-off counted 772 nets rerouted against the goal of 815, as many as the own comparison of the two DEFs. Each check failed once: the list without ``hold6394`` in the patch step, in ``make rev2-frozen-check`` and in ``make rev2-removals-check``, the goal of 700 in sign-off's goals check, and ``make start-def-check`` on a changed checksum.
   * - V20
     - The integration notes said that the models moved only where the ECO changed logic or wires, and gave ``res_data`` clock-to-output +37.7 ps at SS and ``csr_rdata`` -38.4 ps at SS and +17.0 ps at FF, from a comparison that R15's record did not hold. The model writer picks each table's load points from the layout, and that comparison took the tables value by value: 2,052 of R15's 2,182 SS tables stand on other points than release 1.2's, and these three figures compared a load of 11.52 fF with one of 23.04 fF. Read at the same points, R15's ``res_valid`` moved +11.9 ps at SS, since R15 hung three new registers on the leaf that clocks its register.
     - medium
     - ``make rev2-model-changes`` reads the revision's tables at release 1.2's index points and compares every pin's capacitance. The clock step keeps the new registers off the leaves of the 771 registers and macros that launch to or capture from a port. The arcs that still move were traced through both layouts, and the integration notes say what a cluster must time again.
     - Run R16: at the release's points no ``res_*``, ``act_*``, ``wgt_*`` or ``rt_*`` arc moves by more than 0.7 ps. ``scan_out[5]`` and ``scan_out[6]`` move +8.8 and +8.1 ps at SS by the coupling of new wires to their unchanged nets (the flop output of ``scan_out[5]`` rose from 3.75 to 4.31 fF in a first try), ``csr_rdata[1]`` -5.4 ps as the old decode's wires beside it are gone, the AXI4-Lite handshake outputs +4.4 to +6.2 ps by the tap on the control reset register, and ``clk``'s minimum high pulse +29.5 ps at SS, set by the new ``SDFHx3`` registers' 92.2 ps.
   * - V21
     - Sign-off's worst slack in R15 (+91.1 ps) was the release's old worst path, and no report gave the slack at the new endpoints, while the flow's timer had read -178 ps after routing and -9.6 ps after the routed repair on the counters. Revision 2's rows of the sign-off record came from another ECO of the same patch (wire length 365,499 um against R15's 365,559 um).
     - high
     - ``make rev2-endpoint-slack`` reads sign-off's own timing output at the 32 new and 34 changed endpoints in both modes at SS and FF, times the paths through every tapped start net in sign-off's sessions of both layouts, and times the same endpoints in the flow's timer three ways: as the flow reads them, on sign-off's parasitics, and on sign-off's parasitics without the flow's sign-off aim. The routed repair now reads the extraction that equals sign-off's, and the repair before routing reads release 1.2's hand-off parasitics with estimates on the nets that the patch changed. ``make rev2-repeat-check`` runs the ECO a second time, and the record's rows were written by a run on R16's layout.
     - Run R16: sign-off's worst setup slack at SS is +140.4 ps at the new endpoints and +212.7 ps at the changed ones, and the worst hold slack at FF +35.5 and +40.4 ps. Against sign-off, the flow read a median 196.0 ps less setup slack at SS, 171.0 ps of it with sign-off's parasitics, and 0.1 ps (at most 10.2 ps) without its aim, so the flow's sign-off aim, not the parasitics, makes most of the gap. Both ECO runs gave equal DEFs at all seven steps.
   * - M1
     - The ECO's log said that two start cells were nudged, and the record said three.
     - low
     - Three were moved in R15, one by the repair before routing (``rebuffer674``) and two by the repair on the routed layout (``_64182_``, ``_67218_``), and the record named all three. No cell is put back now, and every step prints how many start cells moved.
     - Run R16: every step printed 0.
   * - M2
     - Revision 2's workload utilization was 96.3% in the record, and its split in the verification notes came from another run with 96.2%.
     - low
     - Both figures are quoted from the workload run of R16's release run.
     - Run R16.
   * - M3
     - The revision 2 testbench drew the read address of its ``STALLS`` reads from the main generator, and its first read held back the workload's traffic, so its traffic differed from release 1.2's and the +0.34 mW between the revisions could not be split.
     - low
     - ``STALLS`` reads draw from a generator of their own, and the workload's first read runs beside the traffic.
     - Run R16: the workload ran as release 1.2's did (see the run record).
   * - M4
     - No reason was given for three new registers a leaf, for the ECO repair's area price of 30 per period, or for four new flip-flops in each of eight chains, and the picture's thread count was not pinned.
     - low
     - Three a leaf moves the latest clock arrival of the new registers 2.2 ps past that of the ungated registers at SS (skew 20.4 ps against 18.2, bound 35) and leaves FF's spread as it was. The repair's own note says that at this slack 1% of the period is worth 25.6% of area, and the ECO's paths are 355 cells, so the price is paid on a few cells (35 hold buffers and 117 resized cells in the two repairs). Four a chain keeps the flops in the chains that pass nearest, at 628 flip-flops against 623 (0.8%). The picture runs on 2 threads.
     - Run R16, the repair's and the scan step's logs.
   * - M5
     - The RTL patch added a five-line comment that restated the specification.
     - low
     - It is cut to a label and the one hazard, that the counts are added and not enabled so that no clock gate goes ahead of them.
     - None, as the team's style is not checked.
   * - M6
     - ``eco/patch_netlist.py`` and ``eco/frozen_except.py`` opened with summaries.
     - low
     - Both openings are gone.
     - None, as the team's style is not checked.
   * - M7
     - The ``lmap ... [continue]`` idiom in the patch step was cryptic.
     - low
     - A plain loop collects the loads.
     - None, as the team's style is not checked.
   * - M8
     - The three survivors of the second mutant draw in released logic were missing from the README's open list.
     - low
     - The README lists them.
     - None.

Release 1.4
-----------

Findings V22 to V26 and the minor items M9 to M16 came from a reading of release 1.4. Release 1.2's stages stay as released. Revision 2 was made again from release 1.2's database in run R22, which gives the figures of V23 and M9 to M12, and the 1,250 MHz grade was laid out again for its power recovery (the specification's section on it), in trial run R24 and release run R25.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V22
     - Setup and hold repair fought on the same paths, because both aimed at a timer more pessimistic than sign-off. The grade's worst path ran from ``res_ready`` to ``u_res_egress.in_ready`` at +76.4 ps, through four hold buffers worth about 139 ps at SS, with two SLVT cells that setup repair put on the same path. No record gave the 1,446 hold buffers by class or sign-off's hold slack at those ends.
     - high
     - The grade's stages run without the router's aim, with margins taken from the measured correlation (18 ps setup, 4 ps hold). Repairs price area below the near-miss premium and keep synthesis's thresholds. Hold buffers are given by class (stream inputs, SRAM inputs, scan hops, drain and egress, the rest) with sign-off's need beside them. For release 1.2, which stays as released, the same classes and the surplus are recorded and listed as open.
     - Run R23 (``make grade-timer-correlation``, ``make grade-hold-classes``) on release 1.4's grade. Run R25: 713 hold buffers against 1,446, SLVT 6.4% against 15.4%, setup +36.7 ps at SS on an accumulate path with no hold buffer. No class lies within 10% of sign-off's need (stream inputs 599 against 363), which stays listed. On release 1.2's layout (``make hold-correlation`` against an earlier sign-off run of the same final DEF, whose checksum is the released one) sign-off's timing needs 518 of the 1,607 hold buffers: 467 of 1,007 on the stream inputs, none of 233 on the SRAM inputs, 36 of 118 on the scan hops, none of 42 in the drain and egress and 15 of 207 in the rest. Release 1.2 stays as released, and the surplus is listed. Note added at release 1.6: the 518 came from ``make hold-correlation`` in a working build against a sign-off run that no record lists. Run R26 made it again on R25's release 1.2 database and R25's own sign-off run of it, with the same 518 and the same figure in every class.
   * - V23
     - The ECO chose whether to repair, and repaired, under the flow's sign-off aim, which reads the new paths about 170 ps of setup and 43 ps of hold worse than sign-off does. After the routed repair its timer read -18.8 ps where sign-off passed, so the routed database was opened again, and the two repairs cost 35 hold buffers, 117 resized cells and 772 rerouted nets against 709 touched. The reason given for keeping the aim, that a change to the router's hooks reruns every release stage, is only a rebuild cost, since the start checksum shows that such a rerun leaves release 1.2 unchanged.
     - medium
     - Both repairs and the routed step's choice time the layout without the aim, through a router hook that only the ECO's scripts call, on sign-off's parasitics once the layout is routed. The routed step counts a miss at the repair's own margins of 5 ps of setup and 2 ps of hold, which cover the timer's worst optimism against sign-off on the new endpoints (0.2 and 0.1 ps in R16). The ``nets_rerouted`` goal is 775, the 674 nets that the ECO now touches and about 15% for neighbours that the router moves.
     - Run R22: no hold buffer and 21 resized cells, 728 nets rerouted, release 1.2's final DEF equal to its checksum after every release stage ran again. Sign-off's worst setup slack at SS is +5.3 ps at the new endpoints and +43.9 ps at the changed ones, and the worst hold slack at FF +38.8 and +18.5 ps. Without the aim the timer read sign-off's setup within -0.2 to +14.5 ps, at a median of 0.0 ps.
   * - V24
     - The SRAM tap trim acted in one direction, on the placement-estimate database and in the grade only. From R18 to R19 the SRAM clock spread at SS grew from 25.1 to 38.4 ps, which nothing bounded.
     - medium
     - The trim aims every tap at the ungated mean after the repair, in both directions, and takes back a step that leaves an SRAM further from the lead, since one delay buffer measures 14 to 17 ps against the plan's 12. The band is checked on the tree database and on the extracted layout, and the SS spread is bounded at 40 ps (``sram_clock_spread_ss``, derived in the specification). Release 1.2's worst SRAM at 59.9 ps stays as released, and stays listed.
     - ``make grade-clock-check`` and ``make grade-clock-check-final`` in run R25 (spread 9.0 ps at FF and 18.6 ps at SS on the tree, 7.9 and 16.0 ps extracted, every SRAM in its band); the SS bound seen to fail with ``CHECK_SRAM_SPREAD_SS=5``.
   * - V25
     - ``signoff/release_1_2_final_def.sha256`` was committed with changes to release 1.2's constraints and flow scripts, and no run traced it to the released layout.
     - medium
     - None needed. Release 1.2 built at its release commit (a1a4943) from a clean clone gives the pinned checksum. Against R20's build, the final DEF, netlist, abstract, models and constraints are equal byte for byte, and the GDS and the hand-off SPEF differ only in their write dates.
     - Run R21.
   * - V26
     - The grade's VSS drop (1.87% against the plan's 1.59%) was given a place, not a cause.
     - medium
     - The worst point was ``u_act_bank6.u_ram_clock_buffer6305``, an SRAM clock pin buffer at the dead end of its channel's top VSS followpin (M1 and M2 at y 111.78 um), 3.7 um from the row's only via stack up to the M5 strap, then M6, M7, M8 and the M9 strap to the bump at (190, 80) um. The channel drew 194.1 uA within 10 um at 46.3% density, against 82.6 uA and 40.9% in release 1.2. The grade moves each SRAM's pin buffer along its row to the VSS strap (``flow/1250/clock_built.tcl``). The estimate derived again: with the dead end drawing under 12.9 uA the channel point falls to about 1.47%, and the worst point becomes ``u_act_bank7.u_ram``'s own supply pin, which the SRAM current and the frozen grid set at 1.60%, above the plan's 1.59% with any placement.
     - ``make ir-hotspot`` on R20's sign-off output; sign-off's drop analysis: 1.60% in trial T3 (run R24), at ``u_act_bank7.u_ram``'s own pin, and 1.67% in run R25, where two logic cells (``_41140_``, ``_68387_``) took the pin buffer's place at the dead end. The blockage over the dead ends that the report derived was not tried, and the drop above 1.59% stays listed.
   * - M9
     - The ECO's repairs legalize with the SRAM channels open, and the count of new cells other than taps in the channels was only printed.
     - low
     - The placement step and both repairs fail when any new cell other than a tap stands in a channel. The channels hold release 1.2's SRAM capture registers and their hold buffers, and are open during the repairs only so that the taps keep their places beside their start drivers.
     - Run R22: 0 at each of the three steps. The check failed on the repair step's database with one new gate moved between two SRAMs.
   * - M10
     - The largest legalizing move of the ECO's placement (43.0 um) was printed without a bound.
     - low
     - The placement step fails above 50.0 um, the 46.0 um from the core's top edge to the lower edge of the SRAM row's keep-out, which a cell that the pull draws into the row must cross, and 4 um for the legalizer's step to a free site.
     - Run R22: 43.0 um (``eco__64413_``). The check failed with that cell moved 10 um further (53.0 um).
   * - M11
     - The script that times the new endpoints in the flow's timer held the router's own command for the aim, outside the tools folder.
     - low
     - It calls the ECO's timing hook, which holds the command.
     - ``make rev2-endpoint-slack`` in run R22.
   * - M12
     - A comment in the repair step said that only the new and changed endpoints are repaired, while the repairs see every endpoint.
     - low
     - The comment says that start cells and start nets are do-not-touch, so only the patch's cells are sized and only its nets buffered.
     - None, as the team's style is not checked.
   * - M13
     - The 2,400 hold-buffer bound was not derived.
     - low
     - The grade's bound is now release 1.4's 1,446, the count that the recovery must beat, and the classes' need is derived in the specification.
     - ``make grade-cells-check`` in run R25.
   * - M14
     - The grade's period stood in three files that nothing compared, and the period variable carried over within a session.
     - low
     - ``make grade-period-check`` compares the constraints, the sign-off configuration and the design description, in CI. The flow clears the variable before it reads the constraints.
     - ``make grade-period-check``, seen to fail on a design description at 0.81 ns and on constraints at 889 ps.
   * - M15
     - The scan port comment in the functional constraints said 40% of the period. ``grade_pnr_run`` rewrote the release's command by nested substitution and would fall back silently. The grade's settings repeated a default of the SRAM launch bound.
     - low
     - The comment gives the streams' 355 ps. The grade's runs call the layout run with their own files by name. The launch bound stands once, in the release's settings, and the clock checks have no default.
     - Every grade stage of run R25 ran through the new call.
   * - M16
     - R20 listed "no useful skew on port registers" as a fix, though no useful skew is used. The records left out the worst launching register's name. R17's working configuration was not committed. Three files opened with summaries. The grade's picture showed only wiring.
     - low
     - R20's table no longer lists it. Run R25 names the worst launching register. R17's configuration is ``signoff/studies/gemm_slice_1250_start.toml`` (``make grade-start-timing``). The summaries are gone. ``make grade-final`` also draws the cells without their wires (``build/1250/final/gemm_slice_cells.png``).
     - Run R25.

Release 1.5
-----------

Findings V27 to V31 and the minor items M17 and M18 came from a reading of release 1.5 (run R25). V27 to V29 are the grade's fourth attempt at its three missed recovery targets, and the spare-cell base of release 1.6 is laid out with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V27
     - The ``VSS`` miss rested on one trial aimed at it (T3), and "the SRAM's own pin sets 1.60% with any placement" was read from that trial's worst point alone. The hot spot report could not read a window whose worst point lies on an SRAM pin, and the blockage over the rails' dead ends that it derived was not tried. In T6 two logic cells (``_41140_``, ``_68387_``) took the place that the pin buffer left, and the drop rose from 1.60% to 1.67%.
     - medium
     - The hot spot report lists blockages over the rails' dead ends in the top two rows of each channel (``--blockages``), with room for the pin buffers at the via stack, and reads a worst point on an SRAM pin from the worst standard cell. The grade places the five regions that it gave on R25 (``place_blockages``). With the channels' top rows empty but for the pin buffers, ``u_act_bank7.u_ram``'s own pin reads 1.60% in three layouts, 0.08 mV over the target, and the row stays listed with that floor.
     - Run R27: 1.60% on ``VSS`` at the SRAM pin in trials A, B and C, worst standard cell 1.51 to 1.53%, against 1.67% in R25; ``VDD`` 1.29%.
   * - V28
     - The stream ports' input buffers are SLVT (``input4606``, ``BUFx6f_ASAP7_75t_SL``, on R25's worst hold path), because port buffering takes the fastest of the smallest buffers and the repairs keep its threshold. Stream-port SLVT cells rose from 137 to 736. A faster port buffer shortens the hold path of exactly the class with the surplus and adds leakage.
     - medium
     - A configuration names its port buffers (``input_port_buffer``, ``output_port_buffer``). Trial A gave the inputs ``BUFx2_ASAP7_75t_R``: the data inputs kept at least +121.2 ps of setup at SS and the valid inputs +46.6 ps, SLVT fell by 235 cells to 5.8%, but the stream inputs took 747 hold buffers against 757 with the SLVT buffer on the same blockages (trial B), and the four groups drew 20.48 mW. The port buffer's threshold does not set the stream inputs' hold buffers, so the grade keeps ``BUFx2_ASAP7_75t_SL`` and the SLVT share of 6.4%.
     - Run R27, trials A and B, with hold buffers and power by class.
   * - V29
     - The 4 ps hold margin came from R23's correlation on a routed, extracted layout, but it was applied at the tree stage's hold repair on placement estimates, which no run correlated, and the need was given at 0 ps only.
     - medium
     - ``make grade-tree-correlation`` times hold by class in the router's timer on the tree database's estimates against sign-off's on the final layout, prints one stream input's hold path in both, and gives sign-off's need at 0 ps and at the routed repair's margin. At the median the tree stage reads the stream inputs 3.2 ps (R25) and 8.6 ps (B) below sign-off and the other classes within 1.1 ps, but single ends spread from 27 ps above to 39 ps below, so no one margin cures the padding. The repairs on estimated wires take their own margin (``estimated_hold_margin``), 1 ps for the grade, and the routed repair pads to 4 ps on extraction.
     - Run R27: need at 0 and 4 ps of 432 and 567 on R25's layout, 598 and 704 on trial B's, against 713 and 895 buffers. No class lies within 10% of its need, which stays listed.
   * - V30
     - Release 1.4's statement that its grade still builds from commit b879e90 rested on a checksum taken from run R20's build (``signoff/release_1_4_grade_final_def.sha256``), and no target or run rebuilt that commit to compare with it.
     - low
     - ``make release-rebuild`` clones the repository at a named commit into ``build/rebuild`` with an empty build folder, builds the named target there at the given ``NUM_THREADS``, and checks the final DEF against a checksum file of the current checkout. Release 1.5's grade has its checksum from R25's build in ``signoff/release_1_5_grade_final_def.sha256``.
     - Run R26: b879e90's grade and 4ae20b8's grade each rebuilt to its pinned checksum in 4.5 minutes. The check failed on release 1.4's checksum file with one digit changed.
   * - V31
     - Records quoted lines and figures that no run printed or named. R25's extracted clock check line was a summary set as output, release 1.2's need of 518 hold buffers named no run, the README's revision 2 column headed R25 held R22's figures, R24 counted four trials signed off in part where three were, T6's 43,502 cells against R25's 43,492 for the same DEF went unexplained, and R20's record was changed after its release.
     - medium
     - Notes added at release 1.6 correct the old records without rewriting them. R25's note quotes the check's own lines from ``clock_checks_final.log``, R24's names T2, T3 and T6 and says that 43,502 counts the ten SRAMs, R20's row stands as released with a note on why it is no fix, and V22's row names the source of the 518. The README's column is headed R22.
     - Run R26 made release 1.2's hold need again on R25's layout and sign-off run (518 of 1,607, equal in every class). ``make docs-check``.
   * - M17
     - The SRAM pin buffers' distance from their straps printed with no bound. The 1,445 hold-buffer bound was release 1.4's count less one. The routed recovery round was kept or taken back whole, and was taken back in most trials.
     - low
     - The tree stage fails when a pin buffer stands more than one and a half widths (1.458 um) from its strap, the span of two buffers side by side that the blockages leave clear. The hold-buffer bound is 923: sign-off's need at the routed repair's margin on R25's layout (567) and one buffer for each of its 356 padded chain ends. The router passes no option to its recovery pass, and the same recovery run ahead of the routed repair (trial C) changed no cell, so the take-back stays whole.
     - Run R27: the distance check failed at a bound of 1.026 um on 1.056 um, the cell check with a bound of 894 on 895 buffers; trial B at 1.002 um and 895 buffers.
   * - M18
     - R24 quoted the router's own messages outside ``tools/``, as R16 and R22 did. The hot spot report read the supply and the bump sites from sign-off's session script, where sign-off's per-net results and the project's configuration serve.
     - low
     - The router's lines stand in ``tools/logs``, one file a run with the step and log of each, and the records point there. The report takes the supply from the VDD analysis's log and the bump sites from the sign-off configuration's ``[power]`` sources, each as a square of the rail's M9 strap width.
     - Run R26: the report on R25's grade gave the same lines for ``VSS``, ``VDD`` and ``VSS`` against release 1.2, but for the first line's file name, and failed on a copy of the analysis without the VDD log and on one with its VSS current table cut by 1,000 lines.

Release 1.6
-----------

Findings V32 to V36 and the minor item M19 came from a reading of release 1.6 (run R30). The base's layers are released with revision 3's masks on them, so the fixes of V33 to V35 lie in the checks, the pending list and the specification's plan for a next base.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V32
     - The release's own targets had no check that could fail. The base's drop was held by sign-off's 3% alone, so a base at 2.9% on ``VSS`` would have passed against release 1.2's 1.43%. The grade's and the base's SLVT shares were held by the cells check's 32% where releases 1.5 and 1.6 asked 10%, and the base's power against revision 2's (96.2% in R30) was worked out by hand. The project's own pending rows had keys with colons (``spare_base:ir:vdd``), the form of sign-off's own rows, and nothing failed on a listed target once met or on a miss left out of the list.
     - high
     - ``signoff/targets.toml`` holds each configuration's standing targets with figure, bound, source and the release that set it. ``scripts/check_targets.py`` reads each figure from the configuration's run and fails on a miss that ``signoff/pending`` does not list, on a figure that it cannot read, on a listed target that is met and on an own row whose key has a colon. The own rows are keyed without a colon, and revision 3's reach is listed as ``rev3_spare_reach``. Each configuration's own checks end with its targets check, and the grade's and the base's tree correlations, which give sign-off's hold need by class, run among them.
     - On R30's build: 26 targets met and 6 missed and listed, every configuration passing. The check failed on a pending list without ``spares_ir_vdd``, a spare report without ``share_pct``, no spare report, an unparsed spare report line, a row on the met spare share, the row ``spare_base:ir:vdd`` and the pending list as R30 left it (verification notes, project checks).
   * - V33
     - The base's drop rows gave no cause. The ``VDD`` row said that a third attempt at the channels' middle rows was not made, though its worst point (``clkbuf_leaf_1__11402_`` beside island 16) was traced to neither its sinks, its currents nor its grid path. The ``VSS`` row rested on the grade's trace of ``u_act_bank7.u_ram`` (run R27) and not on the base's own run. The integration notes gave the cluster a share on the worse rail only.
     - medium
     - Both points were traced on the base's own sign-off run. On ``VDD`` the point is the dead end of a channel followpin, 4.4 um from its only via stack, on which the tree put two root buffers, the leaf and two clock gates (37.4 uA against release 1.2's 6.5 uA). The leaf drives four arbiter registers and no spare. On ``VSS`` the pin reads 2.14 mV per mA of the SRAM's own current in release 1.2, the grade and the base, and the base's bank draws 0.032 mW more on its read-data nets. The base's layers are released with revision 3's masks on them, so no further attempt is made on it, and the rows say so with the cause. The specification gives a next base an M5 strap of each net at the west end of every channel and release 1.2's read-data load, and the integration notes give the base's share of the 3% on each rail. The hot spot report now traces an SRAM pin's own path.
     - Run R31 (``make ir-hotspot`` on both rails of R30's base, against release 1.2, and on the grade's ``VSS``). Both rows stay in ``signoff/pending`` with 1.27% and 1.45%.
   * - V34
     - The islands ignore where fixes land. After revision 3, which took its seven spares from islands 15 and 16 beside the CSR registers, 209 registers lie beyond the 35 um reach, 125 of them in ``u_csr_axil``, and ``u_csr_axil.write_strobe`` lies 61.2 um from a free ``OR4x1``. The check reported this without failing, and no pending row listed it.
     - medium
     - The miss is listed in ``signoff/pending`` as ``rev3_spare_reach``, with its figure and the count by unit. The specification's section on a next base weights islands at the control units' placed centres, doubles the decode kinds in islands 15 and 16, and measures reach over the control registers after one planned fix. Rows S1 to S4 review the spare plan.
     - ``make rev3-spares-check`` on R30's revision 3: 209 registers beyond reach, the miss listed. The next base's figures are estimates on R30's final DEFs.
   * - V35
     - Under ``--used`` a register beyond reach passed with no listed miss, no input had made the check fail on reach, and the specification said that the check finds the don't-touch marks, which it did not read.
     - medium
     - Under ``--used`` a register beyond reach fails unless the key given by ``--key`` is listed in the pending list, and a listed key fails when every register is within reach. The check reads the marks from the routed database through a script run by the router and fails on a free combinational spare, tie cell or tie net without one, and on a marked spare flip-flop. ``--report`` writes the check's figures to ``spares_check.txt`` for the base and revision 3.
     - Seen to fail on R30's base with the reach lowered to 30 um (374 registers beyond), on revision 3 with the key unlisted, on the base under ``--used`` with the key listed, and on copies of the marks with a free spare's mark cleared or a spare flip-flop marked (verification notes, spare-cell base).
   * - V36
     - Run R27 quoted the router's own lines again, without their codes: the recovery rounds of R25's layout and of trials A and B, and the last two rows of trial C's recovery. Row V18 of this review quoted the router's sizing line, row M4 named one of its options, and R04 still quoted global routing's report of M6's overflow. The cleanup of release 1.6 (M18) had looked for lines with message codes, and no check looked at all.
     - medium
     - The lines stand in ``tools/logs`` (``r04_router_messages.txt``, ``r27_router_messages.txt``, and V18's line in R16's file), added by a commit that touches only ``tools/``. The records point there with a note added in release 1.7 and give the figures in plain words. A search of ``runs/``, ``doc/``, the README, ``scripts/``, ``flow/``, ``eco/``, ``signoff/`` and the Makefile for the tools' names, message codes and the router's message texts found no other quote. Sign-off's own lines, the output of the project's checks (also where a check's error is printed with its script and line) and timing path reports in the open timer's format stay. ``make docs-check`` now fails on a tool's name or a message code in any document outside ``tools/``.
     - Commits b13caaf (the excerpts) and 1314abc (the records). ``make docs-check``, seen to fail on a copy of R27 with one of the router's lines, its code and the router's name, and on a tools README without its versions heading. A message quoted without its code still passes it (the verification notes' weaknesses).
   * - M19
     - The spare check and the island script opened with summaries of what they read and check. The specification gave the spares' share against release 1.2's 7,351 um2 of cells, where the check read 7,268.2 um2 on trial B1 (run R28) and reads 7,262.7 um2 on the released base.
     - low
     - Both files open with their first statement. The island script changed in comments only, and ``make -n -B spares-final rev3-final`` prints the same commands before and after. The specification gives 0.71% of 7,262.7 um2, the figure that sign-off's ``cell_area_um2`` also gives for the base, and R28's record has a note.
     - ``make spares-check`` on R30's base, ``make docs-check``.

Release 1.7
-----------

Findings V37 to V41 and the minor item M20 came from a reading of release 1.7 (run R33), its testbench work, its targets check and its records. Release 1.7 changed no layout, so their fixes lie in the checks, a proof, pinned checksums, the testbench and the records. The figures below come from checks on R33's build, except V38's, which come from the testbench of release 1.8.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V37
     - The targets check read only a listed miss's key, so a miss passed at any figure, and the spare check under ``--used`` did the same. A base rebuilt at 1.60% on ``VSS`` would have printed ``spares_ir_vss ... missed, listed`` and exited 0 while its row gave 1.45%, and revision 3's reach could have grown from 61.2 to 90 um unseen. This was V32's own case, which release 1.7's notes gave as closed.
     - high
     - Each own row of ``signoff/pending`` opens with its figure as the check prints it, the hold-class rows with ``unbounded`` and ``46.52%`` where they gave buffer counts. The targets check fails when the run's figure is worse than the row's or differs from it at the printed precision, and on an own row that opens with no figure. Under ``--used`` the spare check does the same for the farthest distance and the count beyond reach, with which the row of ``rev3_spare_reach`` opens (``61.2 um and 209 registers beyond reach``).
     - On a copy of R33's build with the base's ``drop/VSS`` at 1.60%: ``spares_ir_vss reads 1.60%, worse than the 1.45% that its row in signoff/pending gives``, exit 1. On R33's build every configuration passes, and rows at 1.40% and 1.50%, a row without its figure and release 1.7's list fail. The spare check failed on revision 3 with the reach at 30 um (594 registers beyond) and on rows of 45.0 um and of 215 registers (verification notes, Standing targets and Spare-cell base).
   * - V38
     - Both reset pins falling together were tried at four pin leads in mid-row only, never across a transfer between the clocks. A crossing register that misbehaved only when both domains enter reset during a ``RESULTS`` or ``STATUS`` read or an ``IRQ_EN`` write passed all twelve runs.
     - medium
     - The reset runs sweep both pins falling together at each of 12 core cycles around a ``STATUS`` read with an ``IRQ_EN`` write and around a ``RESULTS`` read, at both control-clock phases and the minimum reset length. A response due by the edge at which the control domain enters reset must arrive, and ``RESULTS`` must read the old count or 0, as the edge that accepted the read decides.
     - ``make reset-mutant-tests``: the synchronizers one stage short, the control distribution register bypassed and the core distribution registers bypassed each fail the sweep in ``resets`` and both ``reset_random`` runs (verification notes, Resets). The ungated ``csr_irq`` and ``res_valid`` faults pass the sweep, since the slice is idle during it, and are caught by the other reset cases.
   * - V39
     - Survivor 91 of the draw with ``--seed 3`` (column 2's ``last5`` held) was tabled as proved to change no output, but it was argued only. The argument rests on the eight ``freeze_column`` flops staying equal, which only the design's assertion ``columns_agree`` held, and the mutation check removes the design's assertions. With the eight bits as free inputs the array and its copy differ at step 5.
     - medium
     - The proof ``mac_array_equal`` (``tests/formal``) runs ``freeze_ctrl`` and the design's ``mac_array`` against a second ``freeze_ctrl`` and the array of ``column_2_last5.patch``, with every other input free from a reset and both copies powered up alike. It proves that every output of the array but the sums, every output of the freeze control and the gated clocks and ``first`` of every mac cell are equal in every cycle, so the sums are equal too. ``make mutant-tests`` runs it in its ``unit`` group and requires it to fail on ``column_0_last5.patch``.
     - ``make mutant-tests MUTANT_GROUPS=unit``: ``proof mac_array_equal, last5 of column 2 held: holds``, and on column 0 ``fails as it must, first at mac_array_equal.sv:91.7-91.103 at step 5``. A proof that compared the sums themselves did not end in 30 minutes.
   * - V40
     - "Every final DEF unchanged" rested on no printed line for revision 2, the grade and revision 3. Run R33 said that their DEFs were byte for byte R30's, with no command or checksum, which is V31's case again.
     - medium
     - The checksums of R33's three DEFs are pinned in ``signoff/rev2_final_def.sha256``, ``signoff/grade_final_def.sha256`` and ``signoff/rev3_final_def.sha256``, written as the earlier pins were. ``make rev2-def-check``, ``grade-def-check`` and ``rev3-def-check`` compare a build with them in each configuration's own checks. Commits 62ae044 to 0acd090 change only documents and records, so no layout input changed after R33's build. R33's record has a note.
     - The five pinned checks gave ``OK`` on R33's build, and a pin with one digit changed gave ``FAILED`` (note added to R33).
   * - V41
     - The verification notes said that the draws group on release 1.6's testbench printed one survivor (``restart_take.patch``), where that testbench let all seven output-changing survivors of draws 2 to 4 through sign-off, and the draws group's "printed" table is a summary in other words that no run record holds. The notes also cite a draw-1 run of release 1.6's testbench that was never taken, and their bench times name no run.
     - medium
     - Notes added in release 1.8 correct the sentence and the table without rewriting them, give each bench time the run record that holds it (R32 or R33), name the times that none holds, and withdraw the 0.7 s of the draw-1 run. The draws group was not run again on release 1.6's testbench.
     - Runs R32 and R33, ``make docs-check``.
   * - M20
     - ``grade_placed_cells`` lacked the 42,500 lower bound that every other configuration keeps. The SLVT and hold-class readers gave a figure from a netlist or class table cut short. R04 and R27 had been rewritten after their release beside their added notes. The new testbench tasks open with prose comments of three to five lines.
     - low
     - The grade's placed cells are held to at least 42,500. The targets check's SLVT reader and the Makefile's SLVT share fail on a netlist whose modules do not all end with ``endmodule``, and the hold-class reader on a class table without its total line or whose class rows do not add up to it. R04 and R27 stand as released, but for the router's lines, which ``tools/logs`` keeps, and their corrections are notes at the end. The new testbench tasks open with bare labels, and keep a sentence only where a reader would not expect the reason.
     - On R33's build the grade's 43,681 cells meet both bounds. On a copy of R33's base with its netlist cut at line 300,000 and its need at 4 ps cut before the total line, the targets check failed on both and the SLVT share on the netlist (verification notes, Standing targets). ``make docs-check``, and ``make bench`` on the relabelled testbench.

Release 1.8
-----------

Finding V42 came from a reading of release 1.8's RTL against the freeze bound. Its fix lies in the RTL, the latency check, the design's assertions and the specifications, and every configuration was laid out again from the fixed RTL (run R39).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V42
     - The freeze request was taken from the drain's occupancy register, which itself follows the registered ready, so the ready reached the array's clock gates through four register stages (ready, occupancy, request, replicas) and the array held at the fourth edge after the registered ready, against the three of the interface specification (Latency bounds). The latency check timed each hop but never counted a chain's hops, so it passed a chain of any length, and the README reported the bound met. Results were right, because the request was raised while any row was held.
     - medium
     - The drain gives the rows that it will still hold after the next edge, a copy left out, and the request takes them in place of the occupancy, so the chain is ready, request, replicas. The latency check counts each chain's register stages through the netlist and fails a freeze chain over 3 stages or a weight chain over 4. The design asserts the array frozen, or not held by a freeze, at the third edge after the registered ready.
     - ``make latency-check`` on release 1.8's layout of release 1.2 (its DEF at the released checksum): ``latency_bounds: FAIL freeze chain takes 4 register stages, against 3``. On every new layout of run R39 the freeze chain takes 3 stages and the weight chain 4. ``ready_to_thawed_array`` fails in 6 of the 12 runs on ``freeze_from_occupancy.patch`` (verification notes, Freeze latency).

1,250 MHz speed grade
---------------------

The plan of the 1,250 MHz grade (the specification's section on it) was read before it was filed, and the reading found three faults, G1 to G3. Their fixes lie in that section, in the grade's checks and in the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The grid is unchanged while the current rises by the clock's 11% and the SRAMs' 3.34 mW each. Release 1.2's notes leave the cluster 1.57% of the 3% (3% less the block's 1.43% on VSS). A cluster that swaps in the grade with that share would exceed the limit by the grade's rise of about 0.16%.
     - medium
     - The specification estimates the grade's drop at 1.59% on VSS and the cluster's share at 1.41%. The integration notes give the grade's measured drop and share, and say that a cluster taking the grade must run its drop analysis again.
     - Sign-off's drop analysis of the grade's layout with the 3.34 mW per SRAM of the grade's limits: 1.53% on VDD and 1.87% on VSS in runs R19 and R20, above the estimate, which leaves the cluster 1.13%.
   * - G2
     - The release's floorplan check holds utilization at the floorplan to 53% +/- 2%. In the frozen outline that leaves 9% of cell area, and synthesis at 800 ps may add more, so the check would fail the grade for a cause that the outline does not have, or be loosened for the release too.
     - medium
     - For the grade the check holds the die, core and rows equal to release 1.2's floorplan, prints the utilization without judging it, and bounds the placed utilization at 62% (release 1.2: 57.1% placed, 58.4% routed clean). The release's check is unchanged.
     - ``make grade-layout-check``, seen to fail on a floorplan with one row removed and on a die 0.27 um taller, and on a bound of 55% on release 1.2's placement.
   * - G3
     - The SRAM lead was derived for gated launch registers at most 27 ps ahead of the ungated mean, and useful skew for the accumulate paths could move exactly those registers earlier, eating the hold margin at the SRAM inputs without any check seeing it.
     - high
     - The specification states the 27 ps bound, keeps the SRAM launch registers and port registers out of useful skew, and the clock checks measure each register in the fan-in of an SRAM input at FF and fail above the bound (release 1.2: 14.2 ps on the tree, 12.8 ps extracted).
     - ``make grade-clock-check`` and ``make grade-clock-check-final`` on the grade's layout; ``make clock-check`` seen to fail with the bound at 10 ps.

Spare-cell base
---------------

The spare plan (the specification's section on the spare-cell base) was read again after revision 3 had used it, with concrete cases on the released base and revision 3 (run R30). Each row below is a fault that those layouts show.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The plan holds every register within reach on the base before any fix, and no fix is planned for. One fix of one register bit (revision 3) puts 209 registers beyond reach, the farthest 61.2 um from a free ``OR4x1``.
     - medium
     - The check fails on a register beyond reach after a revision unless the miss is listed (``rev3_spare_reach``). A next base measures reach over the control registers after one planned fix.
     - ``make rev3-spares-check`` on R30's revision 3.
   * - S2
     - Every island holds one cell of each decode kind (``AND2x2``, ``OR2x2``, ``NAND3x1``, ``NOR3x1``, ``AND4x1``, ``OR4x1``). Revision 3 took all six from islands 15 and 16, the two beside the CSR registers, for the clear decode, the counts' run net and the ID bit. A second fix of the same form finds the nearest free ``OR4x1``, ``AND2x2`` and ``OR2x2`` 61.2, 59.2 and 58.9 um from ``u_csr_axil.write_strobe``.
     - medium
     - None on the released base. A next base doubles these kinds in islands 15 and 16 (234 sites an island) and adds islands at the placed centres of the four control units that lie more than 16.3 um from every island.
     - ``make rev3-spares-check`` on R30's revision 3 (``beyond_reach_u_csr_axil 125``). The estimate of 33.8 um after revision 3 with the doubled kinds.
   * - S3
     - The 38 spare flip-flops are outside the 16 scan chains, so a fix that uses one adds a register that no pattern loads or observes. The plan's reason, that a chain through a spare would change with every fix, does not hold for a scan flip-flop whose data pin alone is moved by the fix.
     - low
     - None on the released base, whose chains keep release 1.2's lengths. A fix that uses a spare flip-flop states the unscanned register in its record. A next base that may change the chain lengths can take ``SDFHx1`` spares stitched into the nearest chain, at most 3 more flops on a chain of 626.
     - R30's base: ``scan_chains.txt`` lists 16 chains with no spare. Revision 3 uses no spare flip-flop.
   * - S4
     - Revision 3's ECO stage clears the don't-touch mark of a spare's tie net when it moves the spare's inputs off it, and does not set it again. ``spare_i15_tielo`` and ``spare_i16_tielo`` are unmarked in revision 3's database, with the inputs of 35 free spares of islands 15 and 16 on them, so a repair on that database may buffer or re-tie them.
     - low
     - The check names such nets under ``--used`` and fails on them otherwise. A later ECO stage sets the mark again after it takes spares. Revision 3's database is released and keeps the two unmarked nets.
     - ``make rev3-spares-check`` on R30's revision 3 names both nets. The base's check fails with revision 3's marks.

Wide-bank derivative
--------------------

The plan of ``gemm_slice_wide`` (the specification's section on the wide-bank derivative) was read before its RTL was written, and the reading found two faults, D1 and D2, and four lesser points, D3 to D6. Their fixes lie in the plan, in the derivative's arbiter and gather unit, in the specification's and the interface specification's sections on the derivative, in its floorplan and in its locked limits. The specification of the derivative was then read against the RTL's decisions and the plan, as revision 2's change was before its patch, and that reading found W1 to W6. The testbench found W7. Bench runs are those of the testbench under the derivative's design description, whose defines carry the figures of the interface specification's section on the derivative.

The other cases worked through gave no fault. A row whose closing word is word 0, because it was cut after one or two beats, is taken into the write buffer at the edge after its last beat and written at most three edges later outside a freeze, while a group that takes the row reads it nine edges after that beat at the earliest. The design asserts that no bank reads a word that still waits in the write buffer (``read_after_write``). A write can wait through a freeze only behind a read held at one of a group's read steps, which lie at least 14 steps before the group's end, so the arbiter never commits a group while a write of one of its rows still waits. Each row's gather select changes at the edge after the commit, 13 edges after the last fetch load of the group before and two before the first of the new group. After a freeze the held reads fire in their order, phase A before phase B, so a bank is still read in at most two cycles in a row and in at most 2 of any 16 cycles. The freeze bound of three cycles, the weight bound of four and the minimum reset lengths stand, since the replicas, the weight path and the reset distribution are release 1.2's. The plan takes the fetch registers' hold from the column replicas and the RTL from the capture replica (``freeze_act_capture``). Both are one edge behind the request register, so the timing is the same, and the specification names the capture replica.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A group has rows on lanes 0 and 4, which share bank 0. Both fetch words must be in place for the row registers' capture at ``S + 3``, so the bank must read at ``S`` and ``S + 1`` with addresses decoded in cycles ``S - 2`` and ``S - 1``, but release 1.2's arbiter chooses the group only in cycle ``S - 1``. Kept as it is, every group's first step slips two cycles, and groups no longer follow each other exactly ``DEPTH`` cycles apart.
     - high
     - ``group_arbiter_wide`` commits the next group's rows, gather selects and first read addresses two cycles before its first step, and a delay line of two stages gives the step and group fields to the rest of the pipeline as release 1.2 times them. The interface specification's section on the derivative gives the figures that move (``L + 9``, ``D + 10``, ``W + 5``, 274 and 525 cycles, the queue exit at ``S``), the testbench takes them for this configuration only, and the plan no longer says that the ports and the testbench are unchanged.
     - ``early_routing``: the rank walk's groups back to back, exactly ``DEPTH`` apart on either buffer, and an overdue case behind a cut tile. ``directed``: the overdue cases at ``AGE_LIMIT`` 2 and 8 against 525 cycles. Every run: no result sooner than 274 cycles after its row's last beat.
   * - D2
     - The freeze request register sets at ``R`` while phase B's address was registered at ``R - 1``, so bank 0 reads at ``R``. With the fetch registers held from the request register, the lane-4 row's fetch register never takes that word, and after the freeze it takes the macro's unknown output, so the token's eight sums are wrong.
     - high
     - Only the early step register and its delay line, the read address registers and flags, the ingress's copy of the flags and the SRAM enables freeze from the request register. The fetch enables are a registered copy of the reads that fired, held by the capture replica one edge later, so the read at ``R`` is captured at ``R + 1``. The assertion ``fetch_never_lost`` holds every fetch enable to the reads that fired one edge before, beside release 1.2's ``read_never_lost``.
     - ``directed``: groups of two rows on lanes ``l`` and ``l + 4`` start 1 to 6 cycles after a last step with the drain occupied (tile gaps 256 to 261), so that the request rises at each phase of their first reads, every sum checked bit for bit. ``make mutant-tests MUTANT_GROUPS=wide``: the hand-made copy whose fetch registers freeze from the request register fails at gaps 260 and 261, one for each phase. The ``backpressure`` run, with its random freezes, passes on that copy, so it is no cover (verification notes, First reads of a group).
   * - D3
     - Bank 3 stands wholly east of the last ``VSS`` bump column, where release 1.2's bank 7 stood with the worst ``VSS`` point (1.43%). With about the same current per unit area, its pin meets 1.43% only if the bank stands no further east and its read-data load stays at release 1.2's.
     - low
     - The specification bounds bank 3's centre at or west of x 213.1 um, places the pairs at release 1.2's x positions of banks 0, 1, 6 and 7, holds the read-data load to 11.6 fF a net (W1) and derives the M5 straps over each bank and at each end of every channel row.
     - The derivative's floorplan check (``make wide-layout-check``) holds bank 3's centre at x 213.1 um at most. Sign-off's drop analysis of its layout: 0.79% on ``VDD`` and 0.99% on ``VSS`` at bank 3's pin (run R36), checked by the targets check against 1.16% and 1.43%.
   * - D4
     - The interface specification gives 8 banks, a group of heads "each from a different bank" and an activation port held a cycle at a time while a bank is read. On the derivative two rows of a group share a bank, and the port is held only in a freeze and for at most 4 cycles after a row cut after an even beat.
     - low
     - A section of its own in the interface specification: 4 banks and 8 lanes, heads from different lanes, the write waits and the two-entry buffer, ``act_ready`` outside and inside a freeze, and every figure that moves.
     - Every run of the testbench on the derivative, and ``make docs-check``.
   * - D5
     - The plan gives 53% at the floorplan, while about 830 added flip-flops and the unchanged SRAM area give about 53.9%.
     - low
     - The specification derives 53.8% for the flip-flops alone and about 53.9% with their logic, inside the floorplan check's band of 53% +/- 2%.
     - The derivative's floorplan check printed 54.2% at the floorplan, inside its band of 53% +/- 2% (run R36).
   * - D6
     - The locked limits count 3 mW for each ``fakeram_256x64`` and nothing for a ``fakeram_256x128``, so the drop analysis would leave most of the banks' current out.
     - low
     - The derivative's locked limits add 6 mW for each ``fakeram_256x128``.
     - ``signoff validate signoff/gemm_slice_wide.limits.toml`` reads the keys, types and limits as valid. Sign-off's power and drop analyses of the derivative.
   * - W1
     - The plan holds bank 3's read-data load to release 1.2's, 0.74 pF over bank 7's 64 nets (11.6 fF a net), but a flank bank's read data crosses up to 140 um to the fetch registers, about 24 fF a net of wire alone. Unbuffered, bank 3's 128 nets carry about 3.1 pF, its read-data switching rises from about 0.25 mW to about 0.53 mW, and at about 1.1 mV per mA of its own current (release 1.2's 10.04 mV over bank 3's 9.2 mA at 0.7 V) its pin reads about 10.5 mV, 1.50% against 1.43% (an estimate on the typical-only view).
     - medium
     - Every read-data bit is buffered in the bank's channel beside its pin, so the bank drives only that buffer. The specification's gather budget counts the buffer and the 140 um of wire.
     - ``make wide-read-load`` holds each bank's mean load per read-data net on the hand-off parasitics to release 1.2's bank 7, 10.97 fF (1.40 pF a bank), stricter than 1.48 pF, and was seen to fail against a tighter bound. Sign-off's drop analysis of the derivative (run R36).
   * - W2
     - The plan lets the next group's first reads land in the fetch registers during the last half-window of the group before. Taken as written, a read at the old group's step 248 loads the fetch registers two edges before the row registers take the old group's last high half, so the old group's last eight steps multiply the new group's elements.
     - medium
     - The specification gives the edges. The new group's banks read at its first step ``S`` and at ``S + 1``, and its fetch registers load at ``S + 1`` and ``S + 2``, after the old high half is taken at ``S - 5``. Only the commit falls in the old group's last half-window.
     - ``workload`` and the rank walk of ``early_routing``, groups back to back with every result checked against the model.
   * - W3
     - The plan's review and the RTL's decisions name ``STARVED``'s count as a figure that moves, but the derivative keeps release 1.2's register file, so ``STALLS`` is not mapped and a start-up count test reads 0 with SLVERR at 0x018. ``STATUS.QUEUED``, which is mapped, moves unnamed: the lanes are popped two edges after the commit, at the first step ``S``, where release 1.2 pops at ``S + 2``.
     - low
     - The interface specification's section states the revision 1 map, gives ``STARVED``'s figures only for a part that adds revision 2's counts, and gives the queue exit at ``S``.
     - ``csr`` on the derivative: ``ID`` 0x53474D31 and SLVERR at 0x018. The two-cycle move of ``QUEUED`` is not checked at the ports, since the testbench polls ``STATUS`` across the clocks.
   * - W4
     - The derivative reads release 1.2's ``ID`` and keeps its cell name, while its overdue bound is 525 cycles. A cluster that sets a time-out from release 1.2's 523 cycles flags a pair at 524 or 525, and neither software nor the views' cell name tells the two parts apart.
     - low
     - None in the RTL, which keeps release 1.2's register file for every configuration built from it. The integration notes say that the part is told by the views that the cluster takes, and that the cluster uses the derivative's figures with them.
     - ``csr`` on the derivative reads 0x53474D31. The integration notes' section on the derivative.
   * - W5
     - The plan sizes the write buffer for the two read cycles and for a freeze. A freeze lasts as long as ``res_ready`` stays low, so no depth covers it: with ``res_ready`` low for 400 cycles and a row streaming into a bank whose read is held, the two entries, the held beat, the port register and the skid register fill within a few cycles, and ``act_ready`` stays low for the rest of the freeze.
     - low
     - The buffer is sized for the two read cycles only (two entries), and the port is held in a freeze, as in release 1.2. The specification derives the depth, and the interface specification says that ``act_ready`` falls only in a freeze, a reset and the 4 cycles after a row cut after an even beat.
     - The skid cases of ``early_routing``, which stream a row into a frozen slice.
   * - W6
     - The plan's 830 added flip-flops leave out the arbiter's delay line, two stages of 52 bits, and the 60 bits that the halved bank count removes from the read address registers, the gather selects and the ingress's copy of the read flags, so a synthesis count differs from the plan by about 45.
     - low
     - The specification counts about 875 flip-flops (255 um2) and derives the utilization from them.
     - The derivative's floorplan check, 54.2% at the floorplan with synthesis's cells (run R36).
   * - W7
     - Found by the testbench, not by the reading. ``act_ingress_wide`` held its port register whenever the write buffer was full, although an even beat stores nothing, so a row streaming into a bank that a group read in two cycles in a row dropped ``act_ready`` for a cycle with no freeze, against the interface specification. The ``workload`` run failed: ``act_ready low for 1 cycles in a row up to core edge 2602 with a beat waiting and the array never frozen, where at most 0 may be``.
     - medium
     - The port register waits for a free entry only with a beat that stores a word, an odd beat or a first beat that cuts a row with an even beat held.
     - ``workload`` and the skid cases, with ``ACT_READY_LOW_MAX`` at 0 for the derivative. All twelve runs pass on the fixed RTL (verification notes, The port held outside a freeze).
