..
   ============================================================================
   design_review.rst : review findings on the plan and their cover
   ============================================================================

=============
Design review
=============

1. Scope
========

The plan was reviewed before design work, against the requirements, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second review of the plan added cases
S1 to S5. Each finding below gives the failing case, its severity, the fix
now in the specification, and the test or run that covers it. The column
"State" says whether that test or run has landed and what it showed; the
bench figures come from the sign-off bench check at commit 7680777.

2. Findings
===========

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Top registers at 270 ps and partition registers at 400 ps give 130 ps
       of skew across levels against 100 ps, and a top register at 340 ps
       reads 382 ps with the port driver and 5% derate against 350 ps.
     - high
     - Levels planned together: trunk about 120 ps at the partition pins,
       top sinks 240 to 300 ps, partition sinks 270 to 320 ps.
     - Flat per-region clock report at SS and FF on the routed levels.
     - run, fails: top insertion 415 to 451 ps at SS against 350; skew
       across levels on crossing paths -48 to +56 ps passes (release run;
       four attempts in runs/cts_01_core_clock_plan.rst)
   * - R2
     - With all lanes disabled, a read response would pass the gated record
       path, never reach ``rec_*``, and hold ``cmd_ready`` low, so no lane
       could ever be enabled.
     - high
     - Responses return over the register bus and leave through a
       free-running output stage ahead of the log-bank drain.
     - Bench: core reset, read every lane's counters with all lanes
       disabled, enable lanes, read again.
     - landed: bench ``test=core_reset`` passes
   * - R3
     - A lane-clock gate whose enable synchronizer sits behind it closes on
       a 0 and never samples the 1, so a disabled lane stays disabled.
     - high
     - Each of the sixteen lane gates has a two-flop synchronizer and an
       enable register on the ungated lane clock.
     - Bench: disable and re-enable each lane in mid-traffic. Crossing check
       at both levels.
     - bench ``test=enable_cycle`` passes; crossing check passes in the
       partition (release run) and passed at the top in route_05
   * - R4
     - A lane disabled across a core reset sees no clock edge, so stale bin
       counts and FIFO entries reappear after enabling; gated flops stay
       unknown at power-up.
     - high
     - Every clock gate is held open while its domain's reset is asserted;
       resets last at least 4 cycles.
     - Bench: reset with a lane disabled, enable, counters read zero.
       Four-state reset simulation.
     - bench ``test=core_reset`` passes; four-state simulation passes on
       RTL, synthesized and routed netlists
   * - R5
     - Word B must report two outcomes and a start at codeword 2, which
       needs 19 codes in 4 bits.
     - high
     - A superframe of 144 truth words always starts on a word pair, so 16
       codes cover idle, word A with outcome and start, and word B with two
       outcomes.
     - Bench: every status code driven and checked against the model.
     - landed: bench ``test=workload`` passes
   * - R6
     - A frame start recurs every 11.3 entries, so the hunt can lock one
       frame off and compare codeword k with k+17.
     - high
     - A superframe spans 136 words against 128 entries, so at most one
       start is in the line; a missing or overwritten start leaves the lane
       unaligned.
     - Bench: leads of 24 and 100 words align; 132 and 2 never align and
       count nothing.
     - landed: bench ``test=lead`` passes
   * - R7
     - A lane reset clears the Gray write pointer in one edge, so the core
       can capture a mix of old and new bits.
     - high
     - The pointer moves only by single steps while enabled and is cleared
       only while disabled; a lane reset holds it.
     - Bench: lane reset alone in mid-traffic, no false error afterwards.
       Crossing check.
     - bench ``test=lane_reset`` passes; the partition's crossing check,
       which judges the pointer's synchronizers, passes (release run)
   * - R8
     - After a gate opens, the pipeline and interleaver still hold old
       truth, giving hundreds of false bit errors.
     - medium
     - Comparison starts only at a superframe start that reaches the
       interleaver at least 12 words after fresh truth began to enter it.
     - Bench: enable a lane in mid-stream with error-free raw words, expect
       zero counts.
     - landed: bench ``test=enable_cycle`` passes
   * - R9
     - A 160-bit record per errored codeword at 1e-3 needs 1.36 records a
       cycle against one out, so records drop with ``rec_ready`` high.
     - medium
     - 48-bit entries, five to a record, merge nodes forwarding as many
       entries as their output holds.
     - Bench: sustained workload at 2e-3 with no drop; back-pressure run
       with exact drop counts.
     - landed: ``test=workload`` and ``test=backpressure`` pass
   * - R10
     - Log banks at 3.6 W/mm2 and point feeds give 1.6 to 6% top drop
       against a 2% share.
     - medium
     - Shares set to 0.5% in the partition and 2.5% at the top; bumps at
       35 um or less over partitions and log banks.
     - Sign-off IR at both levels.
     - landed: bumps as M9 pins at 33.4 by 32.4 um; partition 0.37%
       (release run), top 0.94% and 1.00% on the grid's trial layout
   * - S1
     - A start written before a lane reset or disable survives in the line;
       after the reset truth_start aligns to it while 12 words were lost, so
       half of all bits count as errors.
     - high
     - The stored start is invalidated on both sides at every lane reset
       and disable, with no false toggle event; only a start written after
       the lane runs again is taken.
     - Bench: lane reset between a raw start and its truth_start; nothing
       counted until the next superframe.
     - landed: bench ``test=lane_reset`` passes
   * - S2
     - Disabling a lane while its entry valid is 1 freezes the port behind
       the gated clock, so the merge tree takes the same entry every cycle
       and never goes idle.
     - high
     - On disable, comparison stops, and the core gate stays open until the
       pipeline and entry FIFO are empty and entry valid is low.
     - Bench: disable with entries in flight; no duplicate, every entry
       delivered, entries held returns to 0.
     - landed: bench ``test=enable_cycle`` passes
   * - S3
     - A 48-bit counter read in two halves while it counts can be off by
       2^32.
     - medium
     - A low-half read copies the upper 16 bits into a snapshot that the
       high-half read returns.
     - Bench: snapshot read with counting and a clear between the halves.
     - bench ``test=registers`` passes; the carry into bit 32 is covered
       by the own check ``s3-carry`` (172 checks), which presets a counter
       and a histogram bin just below 2^32
   * - S4
     - No rule released a partly filled record or log bank, so the last
       entries of a measurement could stay inside and keep the clocks
       running.
     - medium
     - Records are offered as soon as the root holds an entry, with empty
       slots zero; banks swap whenever the drained bank is empty and the
       other holds records.
     - Bench: all lanes disabled with a partly filled record; every entry
       delivered, entries held returns to 0.
     - landed: bench ``test=enable_cycle`` passes
   * - S5
     - Entries carried no lane number, so identical errors of two lanes
       could not be told apart in a record.
     - medium
     - The first merge node adds a 3-bit lane number, carried in the
       record's spare bits; each lane's order is kept and extension entries
       are marked.
     - Bench: identical errors on lanes 2 and 5 in one codeword.
     - landed: bench ``test=workload`` passes

3. Review of the output stage
=============================

The two-slot output stage and the registered register-bus request
(specification, section 3.11; interface, sections 3, 5.6 and 6.2) were
reviewed against the requirements and the rest of the specification alone.
The reviewer worked lane order, response position, ``rec_ready`` held low and
toggling every cycle, full throughput, packet order, the write and read
rules, a response with every lane disabled, and the register bus's one
request at a time through it. The findings with a failing case are listed in
the table below; each was settled in the interface text.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 38 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - O1
     - A core reset while an entry record is offered and a response waits
       behind it: the reset must withdraw the offer, and the text did not
       say whether the stage and the pending response are cleared.
     - medium
     - The ``core_rst_n`` row of section 8 clears the output stage and a
       response not yet taken, and says that an offer is withdrawn without a
       transfer.
     - settled in text; bench ``test=core_reset`` covers the reset
   * - O2
     - "It rises again in the second cycle after that transfer" could be
       read as the transfer on ``cmd_*``.
     - low
     - ``cmd_ready`` rises in the second cycle after the response record's
       transfer on ``rec_*``.
     - settled in text
   * - O3
     - The return was fixed at 6 cycles and also said to wait for a
       ``CONTROL`` clear, with no bound for that wait.
     - low
     - Exactly 6 cycles for every request, a clear to a lane with its gate
       closed included.
     - settled in text
   * - O4
     - A record taken in the cycle of a ``RECORDS_SENT`` read packet could
       be counted or not, since neither the count's lag nor the read's
       sampling cycle was given.
     - low
     - ``RECORDS_SENT`` counts a transfer in the cycle after it, and a read
       samples it two cycles after its packet is taken.
     - settled in text

4. Review of the trunk derivation
=================================

The core trunk's derivation and the insertion budget (specification,
sections 7.1 and 7.2) were reviewed against the requirements, the rest of
the specification and the derivation's own script, which the review ran.
The findings with a failing case are listed in the table below, with the
change that settled each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 38 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - T1
     - The budget table kept the first plan's 120 ps at the partition pins,
       where the stages add to about 245 ps.
     - high
     - The table gives the trunk's derived arrival and what it leaves for
       each region.
     - settled in text
   * - T2
     - With the derived trunk, partition registers at 270 to 320 ps and top
       registers at 240 to 300 ps cannot hold; a top register at 350 ps or
       less and a partition register within 100 ps of it need the
       partition's own insertion P at 179 ps or less and the top registers
       on partition paths at 171 + P ps or later.
     - high
     - Section 7.2 states that budget; the measured figures stand in the
       clock report, where the top's limit is missed.
     - settled in text; limit open
   * - T3
     - The pin-buffer stage ran 80 um north, where the trunk lies 104 um up
       and the root node 54 um west of the pin.
     - low
     - 104 um of M7 and 54 um of M6 in that stage.
     - settled in text
   * - T4
     - "150 um or less, within 5% of the least" failed at the 100 um legs,
       and the quoted range missed M6.
     - low
     - Least at 125 to 150 um, 28 to 33 ps per 100 um, the 100 um legs set
       by the partition pitch at 7% over the least.
     - settled in text
   * - T5
     - The script printed no stage of the table, and its pair-node model
       gave 32 ps where the table said 22.
     - low
     - The script prints the stage table with branch loads and series wire;
       the table takes its figures.
     - settled in script and text
   * - T6
     - The driving cell of ``core_clk`` was not given, while the mux's delay
       moves by 10 ps over the plausible input slews.
     - medium
     - The pin stage is the constraints' ``BUFx2`` driving cell.
     - settled in text
   * - T7
     - The partition's own insertion had no budget, and it was not said
       whether the limits include the OCV derate.
     - medium
     - P is budgeted at 179 ps; figures are nominal arrivals without the
       derate.
     - settled in text
   * - T8
     - "Lane gates" named both the eight gates on ``core_clk`` and the
       sixteen on the lane clocks.
     - low
     - Core lane gates and lane-clock gates.
     - settled in text

5. Review of the clock plan by levels
=====================================

The clock plan by levels (specification, sections 6.2 and 7) was reviewed
against the requirements alone; the review ran the trunk's derivation script
and read no other file. Its findings are listed in the table below, with
the change or the state of each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 38 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - L1
     - The top's registers came at 349 ps against 350 on one route, while
       the trunk moved by up to 15 ps between routes of the same plan.
     - high
     - The partition's core tree is now planned and 26 ps faster at its
       late end (runs record cts_06), which gives the skew across levels
       35 ps of margin in run T3; the top's own trees still reach 373.5 ps
       there, 23.5 ps over the limit. The top's own trunk and the routed
       balance of run U6 (runs record cts_07) bring them to 290.3 to
       342.8 ps, inside the 5 ps margin.
     - settled in run U6; the release's figures are in the README
   * - L2
     - The requirements give their targets with OCV, while section 7.2
       counted nominal arrivals (and T7 above had settled on that).
     - high
     - Section 7.2 counts late arrivals under the 5% derate, as the clock
       report always did; the nominal figures of the attempts are marked
       as such in the run record.
     - settled in text
   * - L3
     - The top registers on crossing paths were said to start at 315 ps
       where the table's budget gave 312 ps, and registers at 308 ps were
       not shown to be off crossing paths.
     - medium
     - The budget is given once, as a window against the partition
       registers, and the clock report checks each crossing path.
     - settled: the window of section 7.2 is met by the crossing trees of
       run U6 (skew across levels +83.9 and -75.8 ps at SS)
   * - L4
     - The margins (gates within 25 ps, skew across levels within 100 ps)
       rest on one route and are no wider than the variation between
       routes.
     - medium
     - Guard bands, shown on three or more routes. Runs S1, S2 and T3 of
       cts_06 show the top's late end at 354.9, 397.5 and 373.5 ps with the
       same plan, so no guard band holds for it yet. Runs U5 to U9 of
       cts_07 give lane-gate spreads of 11.3 to 25.0 ps and top late ends
       of 336.8 to 348.8 ps on closely related plans.
     - open: the lane gates' 25 ps is no wider than the spread between
       routes
   * - L5
     - Hold across levels is not budgeted: partition registers clock up to
       about 100 ps after the top's, so paths into the partitions need hold
       delay and paths out lose setup.
     - high
     - Section 7.2 gives the skew that hold must cover in each direction
       (into the partitions up to 65 ps at SS and 41 ps at FF in run T3);
       the routed repair places that delay. The budget table per
       direction and corner is in section 7.2 (finding M6).
     - settled
   * - L6
     - The scan clock's route from the west edge, the lane-clock muxes and
       lockup latches are not in sections 6.2 and 7.
     - medium
     - They are given with the scan plan, outside the sections reviewed.
     - not reviewed
   * - L7
     - The lane clocks have no stage table or measured figure in 7.3.
     - medium
     - Section 7.3 gives the stages of the nearest and farthest lane with
       their delays at SS on the routed top of 109a59b (raw port registers
       at 249.0 and 365.6 ps) and that run's clock-report figures for every
       lane clock (246.8 to 367.0 ps, skew 5.3 to 12.6 ps).
     - settled in text
   * - L8
     - The raw port registers' hold margin against the tap budget is small
       and the minimum input delay is not stated.
     - low
     - Section 7.3 states the 380 ps minimum, derives the latest register
       clock that needs no hold delay (331 ps), and gives the taps' worst
       hold slack on the routed top of 109a59b (+172.0 ps at SS, +203.3 ps
       at FF).
     - settled in text
   * - L9
     - Up to four copies of a region gate along 870 um share one enable
       register, so for three copies that register is not in the region
       gated, as the requirements ask, and the enable wire is unbudgeted.
     - medium
     - No register is added. Each copy is a layout copy of one RTL gate,
       whose region is the logic it gates (the truth distribution or the
       merge tree), and its one enable register is a free-running flop of
       that logic, one inverter from every copy. ``make region-enables`` on
       the routed top of 109a59b times the enable to every copy at SS: the
       farthest copy stands 239 um from the register, and the worst enable
       slack is +121.4 ps (``clk_gate_u_truth_gate_3``), so every copy
       takes its enable one cycle after the register, as the requirements
       ask.
     - settled in text
   * - L10
     - The core lane gate's enable arithmetic takes 40 ps of OCV and 155 ps
       of gate setup without derivation, and the 10 ps between the derived
       and estimated trunk is not explained.
     - low
     - Section 7.1 now gives the enable path's budget from the routed
       partition of 109a59b (gate setup 37.5 ps, OCV inside the derated
       figures, slack +353.6 ps), and says that the estimate's M5 values do
       not explain the 10 ps, which was not traced further.
     - settled in text

6. Review of the changed clock plan
===================================

The clock plan after the partition tree of runs record cts_06
(specification, section 7) was reviewed against the requirements alone,
from the requirements and the changed specification and no other file. Its findings are listed in the table below, with the state of each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - M1
     - The requirements' 350 ps limit to top flops and macros is missed.
       Run T3 puts top registers at 334.1 to 373.5 ps, which is 23.5 ps
       over the limit and 28.5 ps short of the planned 5 ps margin. The
       top trunk (pin buffer wire, tap node, two half nodes, four region
       points) has no stage table, no wire lengths and no derived arrival
       at the region points, so the 350 ps target is never derived. The
       core trunk's own figures give 108 ps up to the pin buffer and 35
       to 38 ps for each node stage. The partition's tree below a gate
       gives 112 ps (25 + 60 + 26 + 1). With these, a region tree already
       reaches 305 ps (two node stages) to 351 ps (three node stages)
       with the derate, before any top level (40 ps) or long wire from a
       gate copy to a mid buffer is added.
     - high
     - Add a derived stage table for the top trunk, giving the arrival at
       each region point, then derive the deepest region tree below it
       against 345 ps. Choose the structure to fit, for example region
       points fed straight from the tap node, more region points to
       shorten the wires from the gate copies to the mid buffers, or a
       driver at the gate copy for those wires.
     - settled: the top trunk starts at its own buffer beside the mux and
       reaches four region points on the strip's centre line at 171.0 to
       173.7 ps; the specification, section 7.2, gives its stage table to
       the latest register from the routed run U6, where the top's
       registers come at 290.3 to 342.8 ps (runs record cts_07)
   * - M2
     - Section 7.2's statement of the 350 ps miss is not complete enough
       for a receiving team. Its cause is given only as long wires from
       the gate copies to the mid buffers, with the balance raising the
       other trees. The section does not say which tree sets 373.5 ps,
       what its arrival at the region point is, or how long its wire is.
       It does not separate that tree from the trees that the delay
       buffers raised, although the same section says the estimate can
       misjudge a tree by up to 50 ps and raise delayed trees past the
       routed late end. Besides the balance, no other attempt and its
       result is listed, and the figures come from one routed run. The
       log-bank macros, which fall under the same limit, have no reported
       arrival.
     - high
     - Add a table for each region from the routed run. It should give
       the arrival at the region point, the gate copy, the longest wire
       from a gate copy to a mid buffer, the delay buffers added, the
       earliest and latest sink, and the log-bank clock pins. List each
       remedy that was tried together with its result, and list the
       remedies that were not tried.
     - settled: runs record cts_07 gives, for each of the nine attempts,
       the region points, the late end, the log banks and the skews, and
       the specification, section 7.2, the stages, the deepest undelayed
       tree and the log banks of run U6; a table of every region's trees
       comes from ``checks/clock/top_tree_arrivals.tcl``
   * - M3
     - The plan does not show that the skew across levels and the top's
       limit can both hold. The window that the specification derives is
       36 ps (413.4 - 100 = 313.4 to 350 ps), or 26.6 ps (318.4 to 345
       ps) with the planned 5 ps margin at each end. The top registers in
       T3 span 39.4 ps, and the section quotes 20 to 35 ps inside the
       larger trees. The quoted 35 ps of skew margin comes from the top
       being late. Moving the top's late end to 345 ps raises the +65.1
       ps skew to 93.6 ps, and the 15 ps by which the trunk moved between
       routes then takes it to 108.6 ps. The earlier window is also
       misquoted: ``310 to 340 ps`` should read 340 to 350 ps (10 ps),
       which is the figure that the later "about 35 ps" assumes.
     - high
     - Derive the window from the clock arrivals of the registers on
       crossing paths only, with 5 ps margin at each end and the 15 ps
       trunk movement included, and show that the top's crossing-path
       trees fit inside it. To widen the window, stop the ``BUFx4f``
       padding of the partition's early groups that hold the port
       registers, because padding them toward the late end moves the
       lower bound of the top's window up.
     - settled: the window is derived from the partition registers on
       crossing paths only (381.4 to 419.7 ps into, 383.3 to 412.7 ps out
       of the partitions in run U6), with both margins, in the
       specification, section 7.2. The crossing registers take trees of
       their own and a routed balance, and come at 331.7 to 342.8 ps, so
       the paths into the partitions keep 16.1 ps of the 20 ps of margin.
       The partition's padding of its early groups was kept.
   * - M4
     - The budget table in section 7.2 mixes two bases. It uses the
       trunk's 242 ps, which section 7.1 derives without the derate,
       against limits that are counted with the 5% derate (254.1 ps with
       the derate). The routed release trunk (261.7 to 267.1 ps with the
       derate) plus the routed P (142 to 165 ps) gives partition
       registers at 403.7 to 432.1 ps. T3 gives 375.9 to 413.4 ps, and
       its 375.9 ps implies a trunk arrival of 233.9 ps or less, which is
       below the derivation. With the release figures the window is 332.1
       to 350 ps (17.9 ps), or 7.9 ps with the margins. The 7 to 12 ps by
       which the routed trunk exceeds its derivation, and the 10 ps by
       which the estimate falls under it, are left untraced.
     - medium
     - Put every budget figure on the derated basis, and state T3's trunk
       arrivals. Recompute the budget table with the worst routed trunk
       (267.1 ps) and the worst P (165 ps). Trace the difference between
       the trunk's derivation and the routed trunk, or carry it as a
       stated allowance.
     - settled: every figure of the budget table is now on the derated
       basis, and the worst routed trunk (264.5 ps) and P (164.6 ps) give
       429.1 ps (specification, section 7.2); the 12 ps of the routed trunk
       over its derivation is traced to the capacitance of the signal wires
       beside it (runs record cts_07, section 3)
   * - M5
     - The skew across levels is defined in section 7.2 as the capture
       arrival less the launch arrival, and the insertion is counted as
       late arrivals. The definition does not say which arrivals are
       paired for setup and for hold. The top and partition clocks share
       only about 108 ps of clock path (pin, mux and pin buffer). Pairing
       a late launch with an early capture, as timing does, moves the
       skew by about 0.1 x (380 - 108), or 27 ps, against a late-late
       pairing. That difference is most of the 35 ps margin claimed for
       T3.
     - medium
     - Define the metric in one sentence, giving the arrival used at each
       end for setup and for hold and whether the common-path return is
       applied. Restate T3's -46.0 to +65.1 ps on that basis.
     - settled: the specification, section 7.2, states that the skew
       across levels pairs the late arrivals at SS at both ends, with no
       common-path return, as the clock report reads them
   * - M6
     - Hold across levels is stated but not budgeted. The section gives
       only the skews (+65 ps at SS and +41 ps at FF into a partition).
       With 8 ps uncertainty and the scan flop's hold time of 50.6 ps
       (SS) or 46.3 ps (FF), each top-to-partition path needs at least
       123.7 ps (SS) or 95.3 ps (FF) of clock-to-output plus data delay.
       No minimum clock-to-output, wire delay or count of repaired paths
       is given. The truth share alone is 1,360 paths. The section does
       not say where the repair buffers stand, given the 10.08 um
       channels, and it gives no figure for the partition-to-top
       direction at FF. It also leaves no margin for the 15 ps trunk
       movement or for the larger skew that would follow from the fix to
       M1.
     - medium
     - Add a hold budget table for each direction and corner. It should
       give the skew, uncertainty, hold time, minimum clock-to-output and
       wire, the required added delay and the margin. State the number
       and placement of the hold buffers in the strip, and recompute
       after the top's tree is fixed.
     - settled: the specification, section 7.2, gives the hold budget of
       each direction at SS and FF from flat timing of run U6, with worst
       slacks of +64.3 ps into and +72.8 ps out of the partitions at FF
       (``checks/flat/crossing_hold.tcl``)
   * - M7
     - The enable paths of the top's region gate copies are not budgeted.
       Section 7.1's table covers only the partition's core lane gate,
       and it uses one inverter where the requirements allow three gates.
       Each of the four copies of a top gate along the 909 um strip takes
       "the original gate's enable", so for copies outside the region of
       that enable register the enable does not come from a free-running
       flop in the region it gates. The enable wire can span several
       hundred um. The launch is at top-register arrivals of 334 to 373
       ps, against a gate clock at the region point.
     - medium
     - Give each gate copy its own enable register on the free-running
       head of its region. Add a row to the budget for the worst top
       copy, with three gates and its wire, from the routed figures.
     - settled in text: design review L9 and make region-enables (worst
       copy 239 um from its register, enable slack +121.4 ps at SS on the
       layouts of 109a59b); no register is added
   * - M8
     - The enable budget in section 7.1 does not add up. 800 - 24 - 175.7
       + 5.2 - 37.5 = 568.0 ps, not 567.9 ps, and 567.9 - 181.2 - 33.3 =
       353.4 ps, not 353.6 ps. A common-path return of 5.2 ps under a 5%
       derate each way needs about 52 ps of common path, but the gate's
       clock arrives at 22.9 ps, so the return can be at most about 2.2
       ps. The 181.2 ps clock-to-output of an ``SDFHx2`` into 7.9 fF is
       quoted without the clock slew that explains it. The three-gate
       case (about 280 ps) is an estimate, not a measurement.
     - low
     - Correct the sums and the common-path return, and give the launch
       clock slew. Measure the path with three gates, or state it as an
       estimate together with the gate delays used.
     - settled in text: the sums are corrected; the common-path return is
       the timer's figure
   * - M9
     - The fan-outs of the partition's tree plan disagree. The text makes
       top groups of three mid groups, but the stage table gives the top
       buffer a fan-out of 4. The 5,050 sinks of the core lane gate make
       195 leaves of 26 and 25 mid groups. That means 9 top buffers with
       groups of three (8 x 3 x 8 x 26 = 4,992 < 5,050) or 7 with groups
       of four, and the table's gate fan-out of 8 fits neither. The 25 ps
       gate and 40 ps top-buffer delays rest on these fan-outs.
     - low
     - State the grouping that the flow builds, with its rounding, and the
       buffer count of each level. Give the stages of the latest path at
       the fan-outs it really has, measured on the routed layout.
     - settled in text: specification section 7.2 counts the core lane
       gate's sinks as 5,125 register loads (three read ports at 26) in
       197 leaves, 25 mid buffers and 8 top buffers, one of which drives
       four mid buffers, as the clock-tree stage reports. The stage table
       follows the farthest group through that top buffer, at SS on the
       routed partition of release 1.2, commit 20e6cd4 (gate 32.1 ps, top
       buffer 53.8 ps, register at 149.8 ps nominal and 157.3 ps with the
       derate)
   * - M10
     - The hold derivation for the taps in section 7.3 leaves out the
       derate, which would make the clock late and the data early. It
       also rests on a least tap delay of "about 10 ps" that is given
       without a source. The measured +172.0 ps worst slack at SS implies
       at least 217.6 ps of tap delay on the register clocked at 367.0
       ps, so the taps carry large inserted delay. The tap setup slack
       that this delay costs, and where the delay sits, are not stated.
       The lane 6 column in the lane stage table adds to 365.5 ps, not
       365.6 ps. The lane clocks themselves meet the requirements, at
       246.8 to 367.0 ps with a skew of 12.6 ps or less against 595 ps
       and 100 ps.
     - low
     - State the hold and setup conditions with the derated arrivals
       (early 0.95, late 1.05), and give the least tap delay, the worst
       tap setup slack and the added hold delay as measured on the routed
       top. Correct the lane 6 sum.
     - settled in text: section 7.3 gives both conditions and the taps of
       the routed top of release 1.2, commit 20e6cd4, with its extracted
       parasitics. At SS the least tap delay is 62.6 ps as built and 2.3
       ps without hold buffers, the worst hold slack +170.0 ps (+226.4 ps
       at FF) and the worst setup slack +235.0 ps. 3,583 hold buffers
       beside the registers add 23 to 217 ps a tap. The lane 6 buffers to
       the port gate read 89.6 ps from the arrivals of 181.6 and 271.2 ps
       in the clock path report of the routed top of 109a59b, so the
       column adds to 365.6 ps. The router's own timing read the taps of
       lanes 5 to 7 up to 33.6 ps short of setup, which the sign-off did
       not, while it took its crosstalk allowance; it reads by the tables
       since release 1.5 (runs record release_1_5, section 2), where the
       taps meet setup by +135.6 ps at SS at the worst (port-slack). Open:
       the lane stage table is not measured again after release 1.2

7. Review of the top's own clock trunk
======================================

The plan of the specification, section 7.2, after the change to the top's
own clock trunk was reviewed against the requirements and the changed
specification alone. The review covered the top trunk's stage table, the
window for the top registers on crossing paths, the routed balance, the
skew pairing, the hold budget across levels and the port budgets. Its
findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - N1
     - The window for the crossing registers carries the allowance for
       route movement at its lower end only. The top trunk now runs apart
       from the core trunk, so the two trunks move independently between
       routes, and it runs on the same M6 whose neighbouring signal wires
       the specification gives as the cause of the core trunk's movement.
       In run U6 the latest top register comes at 342.8 ps, which leaves
       7.2 ps to the 350 ps limit. With the same 15 ps taken at the upper
       end, every top register must come at 330 ps or earlier. That is
       below both lower bounds (339.7 ps for launching registers and
       332.7 ps for capturing registers), and no window remains. Even as
       stated, the window for launching registers is 5.3 ps wide (339.7 to
       345 ps), while the crossing registers of run U6 spread over 11.1 ps
       (331.7 to 342.8 ps).
     - high
     - The window with both movement allowances is not kept. The path-by-path
       skew limit of 100 ps governs instead, read on every route by the
       flat clock report (up to 64 paths an end, both directions, SS and
       FF) and by the sign-off's ``clocks`` check. On run U12 at SS the top
       registers come at 284.7 to 343.5 ps (6.5 ps to the 350 ps limit),
       the partition registers at 379.3 to 416.8 ps, and the skew across
       levels is +87.2 ps into the partitions and -82.4 ps out (12.8 and
       17.6 ps to the limit), at FF +64.7 and -65.2 ps. An ECO on the routed
       database holds the clock trees when it edits signal nets only, and
       the clock report is run again after it. An ECO that moves or resizes
       a trunk or tree cell, or reroutes a clock net, reruns the routed
       balance of the crossing leaves (``flow/balance_milarite_fea.tcl``)
       and then the clock report, and it is not kept if either limit is
       broken.
     - accepted: margins of run U12 stated; to be read again on the released layout
   * - N2
     - The routed balance aims at 333.4 ps, which is the release 1.2
       partition's 413.4 ps less 80 ps. The window asks for 339.7 ps for
       launching registers, because the partition registers of run U6
       that capture from the top reach 419.7 ps, 6.3 ps later. The balance
       also ends short of its own aim. After three rounds the earliest
       crossing register comes at 331.7 ps, which is below 333.4 ps and
       below the 332.7 ps bound for capturing registers. The skew into the
       partitions is +83.9 ps and keeps 16.1 ps of the 20 ps margin. If
       the core trunk then moves by the 15 ps that the window allows for,
       the skew reaches 98.9 ps, which is 1.1 ps inside the 100 ps limit
       against the planned 5 ps margin.
     - medium
     - Not changed in this round. The balance still aims at 333.4 ps for
       every crossing leaf, with no direction of its own. On run U12 its
       earliest crossing register ends at 326.7 ps, 6.7 ps under that aim
       and 13.0 ps under the derived 339.7 ps, and the skew into the
       partitions keeps 12.8 ps of the 20 ps of planned margin. A later
       route or ECO reruns the balance with the same aim (N1), so the margin
       is read again from the clock report and not carried forward.
     - open: aim from the same route's partition figures not built; margins stated on run U12
   * - N3
     - The hold budget contradicts the stated result of the balance. The
       worst hold path into a partition at SS launches from the truth
       share register ``u_truth_dist.share_mask[135]`` with an early clock
       of 284.4 ps. Under the 5% derate that is a late arrival of about
       314.3 ps (284.4 times 1.05/0.95), which is 17.4 ps before the
       earliest crossing register that the section reports (331.7 ps).
       Paired with its late capture clock of 404.0 ps, the path's skew
       across levels is about +89.7 ps. This is above the +83.9 ps given
       as the worst into the partitions, and it keeps 10.3 ps of the 20 ps
       margin. Either this register is not among the 3,948 balanced cells,
       or the hold table and the skew figures come from different states
       of run U6.
     - medium
     - On one database (run U12, the candidate for the next release), read
       by ``checks/flat/clock_report.tcl`` and ``crossing_hold.tcl`` at SS
       and FF. Every one of the 1,498 truth share registers is clocked
       from a crossing tree (``u_truth_gate_0x`` 508, ``1x`` 531, ``2x`` 378,
       ``3x`` 81). The worst hold path into a partition launches from the
       configuration engine's ``packet[45]``, which is in a local tree, as
       section 7.2 states. Its clock comes at 288.4 ps early and 333.1 ps
       late at SS. The two differ by 1.155 and not by the derate's 1.105,
       because the early arrival takes the minimum delays and slews of the
       whole clock path, so the estimate of 314.3 ps does not hold. Skew
       across levels on that database is +87.2 and -82.4 ps at SS (5,328
       and 5,190 paths), +64.7 and -65.2 ps at FF. Hold slack is 168.3 ps
       (SS) and 57.3 ps (FF) into the partitions, 103.0 and 71.6 ps out.
     - settled on run U12; to be read again on the released layout
   * - N4
     - The pin and the clock mux are common to both trunks, but the two
       stage tables disagree on them by 28.5 ps. Section 7.1 derives 31 ps
       for the pin and 31 ps for the mux, which is 65.1 ps with the
       derate, while the routed table of section 7.2 gives 36.6 ps. If the
       derivation is right, the latest top register comes at about
       371.3 ps, which is 21.3 ps over the 350 ps limit. If the routed
       figure is right, the core trunk below the mux reaches the lane
       gates at up to 227.9 ps (264.5 ps less 36.6 ps) against 186.9 ps
       derived (252 ps less 65.1 ps). That is 41.0 ps over its derivation,
       not the 12 ps that the section traces to coupling from neighbouring
       signal wires, and the route movement that the window allows for is
       explained by that 12 ps. The top trunk's own stages are also faster
       than the derivation's rates. The tap node drives 144 um in 34.7 ps,
       while the least cost of 28 ps per 100 um gives 42.3 ps with the
       derate.
     - medium
     - Read from one timing report on the routed top of run U11 at SS. The
       port drives the mux directly. The pin stage is 4.0 ps nominal (the
       delay that the mux's 1.1 fF adds to the ``BUFx2``, because the input
       delay holds the cell's own delay) and the mux 30.9 ps, 36.8 ps
       derated, equal on both trunks. Section 7.2's routed 36.6 ps stands,
       and section 7.1's pin row was wrong (31 ps). Section 7.1 now gives
       4 ps and 213 ps at the pins, and the core trunk's excess below the
       mux, 37.0 ps nominal at lane 4, is given stage by stage.
     - settled: specification sections 7.1 and 7.2 corrected
   * - N5
     - The port budgets take the reference register's late arrival for
       setup and its early arrival for hold at outputs as well as inputs.
       At an output the reference stands for the neighbour's capturing
       clock, whose early arrival sets setup and whose late arrival sets
       hold. Both output checks are therefore optimistic by the derate
       spread of the reference's insertion, which is 0.1 of its nominal
       arrival. With the reference anywhere among the top registers of run
       U6 (290.3 to 342.8 ps late at SS), the record outputs are timed
       27.6 to 32.6 ps too optimistically at SS in setup and in hold.
     - medium
     - The sign-off's own reports hold no path to an output port, so the
       treatment was read by recomputing its slacks on run U11 with its
       reference pins. Its setup slacks at the record outputs match the
       reference's late arrival, and its hold slacks the early one, with
       no common-path return, within 0.1 to 2.2 ps at every corner. The
       sign-off therefore does not take the early arrival for setup. The
       optimism on the reference of run U11 is about 36 ps at SS (48.7 ps
       of early-late spread less 12.7 ps of common path) and 24 ps at FF,
       against the 27.6 to 32.6 ps estimated here. The output budget is the
       sign-off's own definition, so a pending row (``tool:``) holds it.
       The project's ``make port-slack`` times the outputs the other way
       (early reference for setup, late for hold, with the common-path
       return), picks its reference after reading the parasitics as the
       sign-off does, and fails below 0 ps, so it stands in for the
       record outputs. On the layouts of commit db51a66 it reads +200.9 ps
       of setup and +82.8 ps of hold at SS on ``rec_data``, the worst
       output.
     - settled for the project's report; the sign-off's treatment stands as a pending tool row
   * - N6
     - The trunk arrivals at the eight core lane gates must agree within
       25 ps. Across the routes of runs U1 to U7 of one plan their spread
       ranged from 6.5 to 25.0 ps, and run U6 reads 23.7 ps. One route
       reached the limit, and run U6, on which the window and the budgets
       rest, has 1.3 ps of margin, while the spread moves by 18.5 ps
       between routes. The plan gives no step that holds the spread below
       the limit on the next route.
     - medium
     - On run U12 the trunk reaches the eight lane gates at 239.2 to
       252.8 ps at SS (13.6 ps, 11.4 ps to the limit) and 175.8 to
       186.1 ps at FF (10.3 ps). Across runs U1 to U12 the spread has
       ranged from 6.5 to 25.0 ps. The clock report fails any route above
       25 ps. A route or ECO whose spread comes within 5 ps of the limit
       is to be trimmed at the pair-node buffers of the early lanes, by a
       flavour swap of their ``BUFx12f`` (6 to 16 ps a step, as in the
       routed balance), on the routed database. That trim is not built.
     - partly settled: margin of run U12 stated; trim step not built
   * - N7
     - The skew across levels is defined on every timing path between a
       top register and a partition register, but the crossing set of
       3,948 cells is not stated to include the scan connections. In shift
       mode, chain 8+k runs from a share of the top's core registers into
       the core chains of ``u_lane{k}``, so each of the eight chains holds
       one path from a top register into a partition. If its last top
       register sits in an undelayed tree at 290.3 ps and the chain's
       first partition register comes at 427.0 ps, as the late end of run
       U6 allows, the connection reads +136.7 ps, which is 36.7 ps over
       the 100 ps limit. Its hold then needs at least 172.4 ps of
       clock-to-output and wire delay at SS, before the hold time.
     - low
     - The premise does not hold in the stitched chains (runs U11, release
       1.3). Chain 8+k enters ``u_lane{k}`` from its ``scan_in`` port
       through buffers and leaves the partition's last core chain through
       the lockup latch ``scan_lockup_{8+k}`` (``DLLx1``, open while the
       clock is low) into the top's registers. No top register launches
       into a partition in shift mode. In the release 1.3 sign-off's
       shift-mode timing the partition-to-latch connections keep 77 to
       150 ps of hold at FF (chain 15 worst, 89 ps at TT, 118 ps at SS) and
       4.6 ps of setup, and the port entries 32 to 249 ps of hold at FF
       (chain 8 worst).
     - settled: no fix needed
