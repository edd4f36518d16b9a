Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan, and every later change of the
architecture gets the same review. Each fault below was shown with a
concrete failing case. Rows R1 to R11 come from the review of the plan and
rows S1 to S6 from the second review, and the fixes are those that
*Cocoa-EXC specification* and *Cocoa-EXC interface* now state.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - The limiter loop (index, gain select, 17x16 multiply with
       saturation, square and merge) needs 22 to 24 ns of cells at the slow
       corner, while one slot leaves about 22 ns for cells and wires after
       the flop, uncertainty and OCV.
     - High
     - The 32 products of ``x`` with every gain table entry are formed one
       clock ahead of the loop, which becomes two single-clock stages with
       no timing exception.
     - Placed timing of both revisions in the trial netlist, each loop stage
       with at least 0.3 ns of slack: stage A 1.24 ns and stage B 1.76 ns
       in the base, 1.06 and 2.42 ns in the ECO (runs T3 and the ECO
       trial). Setup in sign-off. Bench run ``workload``
       for one kick every two clocks.
   * - R2
     - A write to ``T[7]`` while the index is 7, one clock before the loop
       registers load, mixes old and new bits into ``y`` and ``P``, and the
       error stays in ``P`` for about 2^k kicks.
     - High
     - The gain table, ``k`` and ``s`` are staged with the other settings
       and applied at a turn boundary. The products use the applied table.
     - Bench run ``limiter_gain`` that rewrites the gain table, ``k`` and
       ``s`` during traffic in every phase and checks every kick against the
       reference model.
   * - R3
     - With ``k`` = 4 and ``P`` held as sum 8 and carry 8, the model gives
       16 - 1 = 15, but shifting the two vectors apart gives 16. The index
       and the next kicks then differ from the model.
     - High
     - The leak is taken from the resolved sum that stage A forms for the
       index, as one row ``~(P >> k) + 1``.
     - Bench run ``limiter_extremes`` with the directed case ``k`` = 4,
       ``P`` = 16, and random limiter runs at extreme ``k``, ``s`` and
       kicks against the reference model.
   * - R4
     - The SRAMs were never initialized. The first read of a gated slot is
       X in four-state simulation and makes every later kick X. In silicon
       the first 31 turns of noise depend on the power-up contents.
     - High
     - After the bunch reset the block clears every history word and sets
       every class to off. Noise is zero and every bunch-domain access gets
       ERROR until the clear ends (see S5). The model starts cleared.
     - Gate-level runs from random memory contents (sign-off gatesim).
       Bench run ``clear_access`` with a mask access in the first cycle
       after the clear.
   * - R5
     - With the noise keyed to the delayed slot, at delay 15 the servo sums
       slots 1007 to 1106 for a train at 1000 to 1099, and a change of delay
       at the turn marker replays or drops up to 15 slots and gives some
       slots two PRBS bits in one turn.
     - High
     - The noise pipeline runs a fixed 8 slots ahead of the incoming
       samples. Noise, slot number and class travel with the kick through
       the delay line. A change of delay flushes the line once.
     - Bench run ``delay_change`` changing the delay 0 to 15 to 0 during
       traffic. Bench run ``servo`` with a servo-class train at delay 15.
   * - R6
     - An early turn marker while the count expects 3560 gives slots 1 to 3
       the noise of slots 3561 to 3563. A late marker re-reads history words
       whose write-back is pending and loses a PRBS bit.
     - High
     - Each noise value carries its slot number, and the limiter uses it
       only if the sample's tag matches. A relock flushes the noise stages
       and skips their write-back, and a relock to the other clock of the
       slot drops the samples in flight.
     - Bench run ``markers`` with an early, a late and a phase-shifted
       turn marker during traffic.
   * - R7
     - ``hresetn`` asserted after the bunch side sampled a request lets it
       write reset values or a mix of bits. A short ``bunch_rst_n`` with the
       request still high lets a write land after the manager got ERROR.
     - High
     - The bridge's address and data registers have no reset. After its own
       reset the bunch side takes a request only once it has seen it low. A
       transfer answered with ERROR never lands, and the interface lists
       which writes in flight land.
     - Bench run ``bridge_resets`` asserting each reset alone at its
       minimum length in every cycle of a bridge transfer, then an access in
       the first cycle after the reset.
   * - R8
     - With the limiter flattened, the cones of ``y`` and ``P`` hold 1,500
       to 2,500 cells, so a copy exceeds the ECO's 400 instances and their
       equivalence proof is likely undecided.
     - Medium
     - The base keeps ``x``, ``f``, ``n`` and the selected product as named
       cut points, so the ECO's cones end there.
     - ECO trial (*Limiter ECO*, section *Trial results*): placed timing
       met; a second synthesis changes 58,504 instances, and a netlist
       patch of 304 instances was left undecided by the equivalence check.
       Open.
   * - R9
     - At 0.22 mm2 of cells the core is 4.92 mm long, and a south row
       starting at 2.1 mm ends about 0.1 mm past the east edge.
     - Medium
     - Both rows are placed from the east core edge westward, the filter
       region takes what is left, and the channel is the core height less
       863 um.
     - Floorplan script and the floorplan check in CI.
   * - R10
     - Port 0's clock, chip select, write enable and address pins lie
       within 185 um of the data edge on the macro's west side, inside the
       blocked gaps, and carry a 0.04 ns slew limit that no cell meets.
     - Medium
     - The channel end of each gap stays placeable. The pins are listed as
       macro pins held to the constraints' own limit, and the flow reads a
       run-time view without the 0.04 ns limit.
     - Electrical and placement checks in sign-off.
   * - R11
     - The servo's new amplitude reached the pipeline at a different slot
       for each delay, so no single model matched.
     - Medium
     - The trim applies from the turn after next, through the turn-boundary
       update.
     - Bench run ``servo`` over four turns at delays 0 and 15.
   * - S1
     - Class 1 is staged at 1000 and the servo has trimmed it to 3000. A
       commit of a new delay alone reloads 1000. A later commit of amplitude
       0 is then undone in the following turn by a servo result computed
       from the old amplitude.
     - High
     - A commit loads a class amplitude only if software wrote it since the
       previous commit. When it loads the servo class's amplitude, the
       written value wins and any pending servo result is discarded.
     - Bench run ``servo`` with a servo trim followed by a
       delay-only commit, and a commit of amplitude 0 with a servo result
       pending.
   * - S2
     - At a look-ahead of 8 slots and delay 15, a commit arriving five slots
       after the noise units passed slot 0 loads only the delay line and the
       limiter, so one turn mixes old noise settings with new limiter
       settings. A staging write in that window reaches the limiter
       uncommitted.
     - High
     - The commit is sampled once, where slot 0 enters the noise pipeline,
       and an apply mark carries the decision to every unit, also through a
       relock. From the commit until the limiter has loaded, writes to the
       staging registers and to ``COMMIT`` get ERROR.
     - Bench run ``commit_window`` committing in every slot around the turn
       boundary at delay 15, with and without a relock, and writing the
       staging registers while ``commit_busy`` is 1.
   * - S3
     - With ``k`` = 20 the 48-bit power sum settles near 2^50, wraps after
       about 302,000 kicks (7.5 ms), and the index falls from 31 to 0, so
       the limiter reopens.
     - High
     - ``k`` is held to 0 to 17, and a larger written value is stored as
       17. A full-scale kick then settles the sum near 2^47.
     - Bench run ``limiter_extremes`` that writes ``k`` above 17 and reads 17,
       and a model run with full-scale kicks at ``k`` = 17.
   * - S4
     - An AHB write in the first cycle after ``hresetn`` ends is lost with an
       OKAY response, because a reset synchronizer held the front end in
       reset for two more edges.
     - High
     - The ``hclk`` logic is reset directly by ``hresetn``, whose release is
       synchronous to ``hclk``, and its recovery and removal are timed like
       the bus inputs.
     - Bench run ``resets_traffic`` with a write and a read in the first cycle
       after ``hresetn``. Recovery and removal in sign-off.
   * - S5
     - A mask access during the memory clear was specified both to wait and
       to get ERROR, so the RTL and the testbench could differ.
     - Medium
     - Every bunch-domain access, the mask included, gets ERROR until the
       clear has ended. ``FABRIC_STATUS.bunch_ready`` shows when it has.
     - Bench run ``clear_access`` with mask and register accesses during
       the clear and in the first cycle after it.
   * - S6
     - After a bunch reset the slot phase was locked only by the turn marker,
       so feedback kicks arriving on the other clock of the slot could be
       dropped until the first turn marker.
     - High
     - Until the first turn marker the slot timer takes the phase from
       ``filter_valid`` and passes every kick with zero noise.
     - Bench run ``clear_access`` with traffic from the end of the bunch
       reset, samples on either clock of the slot and a late first turn
       marker, checking that every kick leaves.
   * - F1
     - Found at the first placement: the register file's read select
       gathered the gain and coefficient registers from along the strip
       and missed the period by 0.10 ns.
     - Medium
     - The table selects load a register of their own before the final
       select, and a register read answers one bunch clock later.
     - Placed timing, run T3. Every bench run that reads registers.
   * - F2
     - Found by the power-up check: scan chain 7 ended on a bridge register
       without a reset, so ``scan_out[7]`` stayed unknown in functional mode
       until the first bridge transfer.
     - Low
     - Every chain ends on a flop with a reset outside the synchronizers.
     - ``make xcheck`` on the placed and the final netlist.
   * - F3
     - Found by the pin order check: the north and south pins were packed
       0.92 um apart at the east end of the kick corridor.
     - Low
     - The pins are spread evenly over the corridor in the order of their
       names.
     - ``make pins`` and the floorplan check.
   * - F4
     - Found by the ECO on the routed base: the feedback kick's 18-bit
       addition after the product select in stage A leaves -2.07 ns of
       setup slack at the slow corner, because the select ends 1.04 ns
       before the edge. The placed trial met it only because synthesis
       rebuilt the select around the addition, far past 400 instances.
     - High
     - The addition is split across the stage register (*Cocoa-EXC
       physical plan*, Limiter loop in the ECO revision): half sums and
       pair terms in stage A, a parallel prefix in stage B. With room in
       the base (F5) both stages meet setup, and with the loop's cells
       sized and buffered under 0.25 ns they keep 0.40 and 0.42 ns at
       global routing, above the plan's 0.3 ns (E13).
     - ECO runs E1, E3 to E7, E12 and E13; the ECO revision's sign-off.
   * - F5
     - The routed base has no free sites beside the stage register, so the
       ECO's cells land up to 85 um from their aims and every cell moved to
       make room counts against the limit of 400.
     - High
     - Global placement of the base keeps a 48 x 72 um box at the stage
       register free, and the ECO's cells land within 11 um of their aims.
       Free sites beside every loop cell, or beside each ``sel_q`` flop, were
       tried first and spread the loop.
     - ECO runs E5 and E7; base run R9 (loop stages 1.70 and 1.73 ns).

The revised limiter loop of the ECO revision was reviewed in the same way,
by a reviewer who got only the requirements and the revised plan. Rows F6 to
F14 are its findings, F15 was found by the ECO revision's sign-off and F16 by release
1.2's runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - F6
     - By the plan's own runs the ECO loop does not close: with the derated
       cost of the addition and the wires seen in E1 and E4, both stages
       stay negative, also with room kept in the base.
     - High
     - Room in the base, a stage A cone two gates deep, new flops on the
       near leaves and a repair of the loop's cells close setup at sign-off
       (0.42 ns) within 352 instances, and leave both stages above 0.3 ns
       at global routing.
     - ECO runs E7 and E13 and the ECO revision's sign-off.
   * - F7
     - The 18-bit sum drops the carry out of bit 17, so a sum beyond
       +-131,071 would wrap and the saturated kick would change sign.
     - High as raised; no fault
     - The plan did not state the product's range. Each product lies within
       -65,536 to 65,535 (16-bit noise, unsigned 16-bit gain, shifted by
       15), so the sum lies within -98,304 to 98,302 and never wraps. The
       plan now says so.
     - Bench run limiter_extremes on the ECO cases (full-scale noise, gain
       and kick of both signs), and the sign-off equivalence of the ECO's
       final netlist with the patched RTL.
   * - F8
     - The budget took ``d = 10.10 - slack`` and left out the 1.05 late
       derate, which overstated what is left for the addition.
     - Low
     - Corrected: ``d = 10.10 - slack / 1.05``, leaving 1.10 and 1.48 ns.
     - Extracted timing of each run in *Runs*, with OCV and the clock
       reconvergence credit.
   * - F9
     - The plan said the saturation waits for the carry into bit 15, but it
       reads sum bits 15 to 17, so it waits for the carry into bit 17, four
       levels deep. Overflow per carry-in formed in stage A would save a
       level.
     - Low
     - Text corrected. The carry-select overflow was not tried.
     - Stage B's worst path in ``eco/stage_report.tcl``, which lists its
       prefix levels.
   * - F10
     - The source of the kick at the select edge and the change of the
       product path were not stated, and the rule that ``filter_valid`` is
       never high in two adjacent clocks, on which the kick's timing rests,
       is not guarded.
     - Medium
     - The kick is the base's ``f_q``, loaded at the entry edge; at the
       select edge two clocks later it still holds the slot's kick, and a
       new sample loads it only at that edge. ``x`` takes the noise alone.
       The spacing rule is the neighbour's, in *Cocoa-EXC specification*
       and *Cocoa-EXC interface*; behaviour on adjacent samples is not
       defined and not tested.
     - Every bench run on the ECO cases (delays 0 to 15 in delay_change);
       single-cycle timing of the ``f_q`` paths with no exception.
   * - F11
     - The ECO's instances were not counted against the limit of 400.
     - High
     - ``make eco-count`` counts added, moved, removed and resized
       instances against the base's final DEF and fails above 400.
     - E4: 303 added, 0 moved, 137 removed, 0 resized.
   * - F12
     - The new flops load the frozen select gate's leaves, which raises
       their slew and latency, and no clock buffer may be added.
     - Medium
     - The new flops go to the five select leaves within reach of the
       stage register, seven on each, which holds their launch near
       ``sel_q``'s. On clkbuf_4 those leaves reached 212 ps of clock slew
       at the typical corner against 150 ps (E8), so the base's clock tree
       step now builds the select leaves at the room with clkbuf_8, found
       by query (*Cocoa-EXC physical plan*, Headroom for the ECO). With the
       ECO's flops on, they read 127 ps at sign-off. Since release 1.2 the
       step also splits those leaves until there are five (F16) and builds
       them with clkbuf_16.
     - The ECO revision's sign-off (clocks); the leaf table of ``make
       eco-clock-report``. Runs E10, E11 and E22.
   * - F15
     - Found by the ECO revision's sign-off (E8): the base's scan enable
       nets are repaired to the 0.75 ns limit, so the ECO's enable buffer
       took one net to 0.766 ns, and the ECO's repair did not see it
       because ``scan_en`` is held by case analysis.
     - Medium
     - The ECO feeds each enable buffer from the net whose driver lies
       nearest, among the nets with 0.15 ns of slew to spare, timed with
       the case lifted, and its repair times the enable nets the same way.
     - The ECO revision's sign-off (electrical), run E11 on.
   * - F16
     - Found by release 1.2's runs (E18, E19): the tree builder makes as
       many select leaves at the room as the sinks fall into, two or three
       on release 1.2's trees, so the new flops took 11 or 16 a leaf and
       read 207 and 232 ps at sign-off. The stage report at global routing
       does not show it.
     - Medium
     - The clock tree step splits the select leaf with the most sinks in
       two, a copy of its driver taking one side's sinks, until five
       clock the stage register near the room.
     - The ECO revision's sign-off (clocks), run E22 on; the leaf table of
       ``make clock-report``.
   * - F13
     - The new flops' scan stitching, chain lengths and shift hold were not
       planned.
     - Medium
     - The new flops take the chain link into the nearest select register
       (chain 1 grows from 888 to 920 flops).
     - ``make eco-scan-sim`` through all eight chains; shift-mode hold in
       the ECO revision's sign-off.
   * - F14
     - With half sums in ``sel_q`` and new pair registers, the netlist's
       registers no longer match a patch written as a plain addition, and
       any other reader of ``sel_q`` would see half sums.
     - Medium
     - The patch itself holds the split (``kick_split``, ``kick_adder``),
       so the registers match. ``sel_q`` has no other reader than stage B
       and its scan link, and the ECO stage moves every other load to the
       sum.
     - The sign-off equivalence of the final netlist with the patched RTL,
       the ECO bench, and the proof of the patched RTL against its
       synthesis.
