..
   ============================================================================
   mutants.rst : mutant checks of both levels and their survivors
   ============================================================================

==============
Mutant checks
==============

1. Runs
=======

The sign-off mutant check was run once at each level with
``signoff run ... --only mutants -j 3``. The top ran on the working tree on
109a59b and the partition on the working tree on 9935d0a. Both trees held
the command slice (``fea_command_slice``) that 355dc8e later committed, and
the bench had the eight runs from ``workload`` to ``idle``. The results are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Level
     - Time
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - ``milarite_fea``
     - 1,550 s
     - 27 of 30 caught, 2 more proved equivalent, 90%, pass
     - 18 of 20 caught, 90%, pass
   * - ``fea_lane``
     - 695 s
     - 26 of 30 caught (one by a hang), 1 more proved equivalent, 86.7%, pass
     - 18 of 20 caught, 90%, pass

The check passes at both levels. Against the draw of commit 7680777 the
partition went from 21 to 26 caught in its first thirty. The release 1.2
run gave the same partition figures, and at the top it caught #20 as well,
which left #3, #15, #92 and #105.

2. Top survivors
================

The survivors of the top's draw are given in the table below with their
class (a: no output changes, b: the change shows only where the
specification leaves the behaviour open, c: a stated rule is broken). Where
a survivor needed a rule, the rule now stands in the interface or in the
specification's section 3, and the test follows from it. The scratch-copy
runs named in the last column are described in section 4.

.. list-table::
   :header-rows: 1
   :widths: 6 22 5 37 30

   * - No.
     - Change
     - Class
     - Rule and test
     - Result
   * - 3
     - Merge grant, ``3'(other)`` of lane 3 against lane 4 reads 5
     - c
     - Interface, section 5.7, lane service order, taken from the RTL's
       behaviour: the lead lane rotates every core cycle, lanes offering two
       entries are served first, two at most. Run ``backpressure`` adds three
       superframes in which every codeword gives four entries. With every
       lane saturated, held by ``rec_ready`` for 60 cycles and released, each
       judged record must carry two entries of two neighbouring lanes. With
       lanes 3 to 5 alone, each must carry two entries of two of them, and
       no saturated lane may miss more than six records in a row.
     - Killed. At the lead of lane 5 the mutant serves lane 5 alone: "record
       with lanes 5:2 while lanes 3, 4 and 5 offer two entries each", core
       cycle 5314, 1.9 s. The RTL passes with 63 records judged with every
       lane (62 of them one lane on from the last) and 123 with lanes 3 to 5.
   * - 15
     - Lane 5 crossing, ``toggle_seen`` inverted in ``start_event``
     - b
     - Specification, section 3.5: the held start is taken only in the
       cycle after its toggle has changed at the synchronizer's output, and
       only while starts are accepted. A toggle passed over is not taken
       later. Checked by the bound rule ``fea_start_crossing_rules``, which
       models the two-flop synchronizer on the crossing's own ports, in every
       run of the project's own simulation.
     - Killed by the bound rule in ``enable_cycle``: "start_valid changed to
       1 without a start toggle" on ``u_lane5``, 1.2 s. The sign-off bench
       cannot reach inside the design, so the sign-off's survivor stays. On
       the RTL the rule holds, with toggles passed over in
       ``backpressure``, ``core_reset`` and ``enable_cycle``.
   * - 20
     - Core clock mux, ``test_mode`` inverted at pin B2
     - c
     - Interface, section 2.1: ``scan_clk`` is used only in shift mode. Run
       ``scan_clock`` (section 5).
     - Caught by ``scan_clock`` in the release 1.2 mutant check.
   * - 92
     - Lane 7 aligner, ``lane_enable && lane_running`` stuck at 1 in
       ``crossing_accept``
     - a
     - Proved equivalent at the partition's ports in 22 s (``make
       mutant-proofs``, entry 92 with ``draw = "milarite_fea"``). While the
       lane is disabled or in reset the crossing's clear holds
       ``start_valid`` low, so only ``start_pointer`` loads, and nothing
       reads it until it is loaded again with ``start_valid``.
     - Proved.
   * - 105
     - Lane 7 unpacker, ``!restart`` stuck at 1 in ``overflow``
     - a
     - Interface, section 4.1, lane slip, from the RTL's behaviour: a start
       that comes after extra word pairs is taken at the next
       ``truth_start``, the superframe number restarts at 0 and
       ``ALIGN_COUNT`` does not count it. Run ``lead`` slips lane 2 by ten
       words in its second stretch and checks every entry and counter.
     - Not killed: the mutant passes ``lead`` in 1.3 s. The new check fails
       on a copy in which a follow to another start keeps the superframe
       count (edit ``same_stream = follow``): "expected ... sf 0 cw 2, seen
       ... sf 1 cw 2", 1.4 s. See below for why no slip reaches the mutant.

At the pins mutant 15 was run against the RTL with lane 5 of run
``workload`` enabled by a packet taken from 4 cycles after to 26 cycles ahead
of the core cycle of its superframe 1 start word. Both designs compared
superframe 1 when the packet was taken 8 or more cycles ahead, and began at
superframe 2 otherwise, with the same messages in all 31 cases. The capture
writes nothing before its first edge after the enable, so no start toggle can
reach the crossing before it accepts starts. The mutant's earlier sampling
can then show only at leads of 13 to 15 words, which the specification
leaves open, so the bound rule stands in for a pin-level run.

Mutant 105 changes the overflow flag only in a cycle that takes a start
while the lane is unaligned (a restart) and in which the unread words first
exceed 118. After an alignment loss the read side stops at the end of the
old superframe, so by the next ``truth_start``, 144 valid words later, more
than 118 words are unread and both designs have already faulted. An aligned
lane takes every start as a follow, not a restart, because each superframe
holds 144 valid truth words. Lane 7 of run ``workload`` (lead 86) was run
with slips of 2 to 130 extra words and with 2 to 130 words lost ahead of the
start word of superframe 4, 130 cases in all, on the RTL and on the copy, and
no case changed a message of the run. Only a ``truth_start`` presented before
the 144th valid word of a superframe, which the interface excludes, gives a
restart while the read side is reading, so the mutant is taken as class a.

3. Partition survivors
======================

The survivors of the partition's draw are given in the table below. Their
edits and proof settings stand in ``checks/mutants/survivors.toml``. The
partition's mutants are edited in the one lane module, so every lane of
the scratch copy carries them, as in the sign-off's partition check.

.. list-table::
   :header-rows: 1
   :widths: 6 22 5 37 30

   * - No.
     - Change
     - Class
     - Rule and test
     - Result
   * - 6
     - Capture, ``~start_pointer[7]`` inverted in ``start_overwritten``
     - a
     - Proved equivalent at the partition's ports by k-induction at depth 3
       with 119 lemmas, each itself proved (``make mutant-proofs``,
       ``checks/mutants/README.rst``), under the stated clock periods: at
       most two core edges in a lane period, and never two such periods in
       a row.
     - Proved, 39 s alone and 76 s in the whole proof run.
   * - 8
     - Lane gate, test enable stuck at 1
     - c
     - Specification, section 3.6: comparison never begins at a start word
       presented before the enabling packet. Run ``lane_reset`` now repeats
       the stale start word case on lane 0. Lane 0 has a lead of 32 words
       and is disabled six cycles ahead of its superframe 6 start word, so
       that the start word is the last word of its top port register, and
       enabled seven cycles after it, in the beat where the top's and the
       partition's copies of the enable change in one lane cycle.
     - Killed. The mutant's capture takes the stale start word, and lane 0
       compares from it: "expected superframe 7 cw 13 ..., seen ... cw 1",
       core cycle 1095, 0.6 s. The same result in a build by the sign-off's
       simulator with its cell models. With the lane 5 timing (disable five
       cycles ahead) the mutant passed at every lane 0 lead from 28 to 47,
       so the disable one cycle earlier is what makes the case.
   * - 17
     - Crossing, toggle synchronizer output inverted
     - a
     - Proved equivalent by k-induction with lemmas (``make
       mutant-proofs``).
     - Proved.
   * - 21
     - Delay line, read enable of ``u_regfile1`` stuck at 1
     - a
     - Specification, section 3.5: the read side reads the delay line only
       in cycles in which it issues a read, with one enable and one address
       at all three register files. Checked at the register-file wrappers'
       read ports by the bound rule ``fea_delay_line_read_rules``.
     - Killed by the bound rule in ``workload``: "register file 1 read
       enable 1, the read side's 0" in every lane, 1.5 s. The sign-off bench
       cannot reach inside the design, so the sign-off's survivor stays, and
       no output changes. Its equivalence proof is still open (section
       3.1).
   * - 98
     - Register target, reset lost on the response delay
     - c
     - Interface, section 3: a core reset cancels a request in flight, and
       ``reg_rsp_valid`` stays low during the reset. Run ``commands`` now
       resets the block six cycles after taking a lane 3 read, while its
       register request is in flight. Checked at the partition's ports by
       the bound rule ``fea_register_port_rules``.
     - Killed by the bound rule: "reg_rsp_valid high while core_rst_n is
       low" on ``u_lane3``, 0.3 s. Without the bound rules the run passes,
       because the top's configuration engine is in reset when the pulse
       comes, so the sign-off's survivor stays.
   * - 109
     - Aligner, reset lost on ``last_phase`` and ``last_frame``
     - a
     - Run ``core_reset`` now enables lane 0 again right after the
       mid-traffic core reset, while superframe 4 still runs, so that its
       word count starts in mid-superframe, and compares its superframe 5
       exactly.
     - Not killed: the mutant passes in 1.2 s, also with the bound rules
       and, in the sign-off's simulator, from four random start states. The
       new part fails on a copy whose word position is not set by
       ``truth_start`` (from superframe 1 on, so not only after the reset),
       0.3 s. Its equivalence proof is still open (section 3.1).

Mutant 109 stays unkilled because the word position matters only once the
lane aligns, and every alignment after a core reset is a restart at a
``truth_start``, which sets the position to 0 in both designs. Before that
the gearbox output is not valid, and the interleaver stores whole words. A
core reset also clears ``LANE_ENABLE``, which stops the aligner until the
lane is enabled again.

3.1 Proofs of #21 and #109
--------------------------

#21 and #109 are of class a, so ``make mutant-proofs`` must prove them equal
to the original at the partition's ports. Three attempts have been made on
each, and they are given in the table below. The third attempts were single
runs of ``checks/mutants/proof.py --number N`` on 24 December 2026, at most
two solver processes at a time, beside a sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 6 40 48

   * - No.
     - Try
     - Method
     - Result
   * - 21
     - 1
     - Equivalence job of the synthesis flow against the original RTL,
       register files compared at their pins
     - Different at the read enable pin of ``u_regfile1``, which is the
       mutant's edit and not a port of the partition.
   * - 21
     - 2
     - abc pdr on both designs, with the interleaver, gearbox and encoders
       cut
     - No answer after 1,886 s (limit 1,800 s), and TIMEOUT after 386 s in
       the earlier full proof run of 14 min 4 s.
   * - 21
     - 3
     - Split in two. The premise ``held_word``, proved on the original
       alone by abc pdr, says that the lane never writes the entry behind
       the macro output between its read and the end of its use. With it
       assumed and the crossing cut, k-induction at depth 2 with 12 lemmas
       follows the word through the unpacker's buffers to the compare and
       the entry builders.
     - Premise: no answer at the limit of 600 s (603 s, frame 18).
       Read side with the premise assumed: no answer at the limit of 420 s
       (503 s in all), still in step 1 of the base case.
   * - 109
     - 1
     - Proof with the report cut
     - Stopped in step 1 at the report's inputs, where the error words
       differ while no valid bit is set. That is no difference at a port.
   * - 109
     - 2
     - k-induction at depth 3 with 8 lemmas, each differing register tied
       to the valid bit of its stage
     - Inductions failed after 22 and 18 min on states with equal phases
       but no word start since the reset, and TIMEOUT after 332 s in the
       earlier full proof run.
   * - 109
     - 3
     - k-induction at depth 2 with 13 lemmas. A flag of the harness, set by
       a word start and cleared by a core reset, stands for the word
       positions being tied, and the interleaver's word gate register and
       latch are tied to the core gate's.
     - Base case passed in 12 min 14 s. The induction had no answer at the
       limit of 1,200 s (TIMEOUT, 1,233 s in all).

The first run of the third #109 attempt passed its base case in 10 min 5 s
and failed its induction after 9 min 4 s on the power-up lemma. The harness
counted core edges in two bits and stopped at 2, so an induction state of 3
wrapped to 0. The count now stops below 3 and a lemma bounds it. The second
run is the one in the table. Each step of its model asks the solver to show
the interleaver, gearbox and both encoders of one design equal to those of
the other, which is where the time goes.

The premise of #21 is a property of the original alone, on a model of 799
cells with the delay line, the truth path, the compare and the report cut.
abc pdr still found no invariant for the crossing within the limit. The
lemmas of #6 hold the synchronized write pointer within three samples of the
lane's, and would be the start of an induction for the premise. The read
side was run with the premise assumed and not proved
(``proof.py --assume-premises``), which can never pass the check. Its model
holds the 384 entries of the three register files in both designs, 93,414
cells in all. A first run failed in step 0 on a lemma about the power-up
valid bits, which now holds only after the first gated core edge.

4. Scratch-copy runs
====================

Each kill was shown on a copy of the RTL outside the repository, made by
``tb/mutant_copy.py N [FILES]`` in ``build/mut_N`` with the mutant's edit
applied. The partition's edits are those of
``checks/mutants/survivors.toml``, and the top's and the bad inputs stand in
``tests/cases/bench_mutant_edits.toml``. A top mutant inside one lane (#15
in lane 5, #105 in lane 7) is applied to a renamed copy of the edited module
and of ``fea_lane``, which that lane alone instantiates, and the binds of the
extra files follow the renamed module. The file list ``build/mut_N/sim.f``
holds the cell and macro models, the copy's RTL, the bench and the extra
files, ``tb/fea_lane_rules.sv`` for the bound rules. Each run is the
simulator's command of the tools include:

.. code-block:: make

   $(call simulate_rtl,milarite_fea_tb,build/mut_N/sim.f) +test=RUN +period_ns=0.8

The runs are given in the table below. They were made between 05:47 and
05:48 UTC on 24 December 2026. Times are wall-clock times of the simulator's
call. The same runs pass on the RTL, with and without the bound rules.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 12 46

   * - Copy
     - Run
     - Bound rules
     - Result
     - First failure
   * - #3
     - ``backpressure``
     - no
     - fail, 1.9 s
     - core cycle 5314, record with lanes 5:2 alone
   * - #8
     - ``lane_reset``
     - no
     - fail, 0.6 s
     - core cycle 1095, lane 0 compares from the stale start word
   * - #15
     - ``enable_cycle``
     - yes
     - fail, 1.2 s
     - ``u_lane5`` start_valid set without a start toggle
   * - #15
     - ``enable_cycle``
     - no
     - pass, 1.3 s
     -
   * - #21
     - ``workload``
     - yes
     - fail, 1.5 s
     - every lane, register file 1 reads while the read side does not
   * - #21
     - ``workload``
     - no
     - pass, 1.4 s
     -
   * - #98
     - ``commands``
     - yes
     - fail, 0.3 s
     - ``u_lane3`` reg_rsp_valid high while core_rst_n is low
   * - #98
     - ``commands``
     - no
     - pass, 0.3 s
     -
   * - #105
     - ``lead``
     - no
     - pass, 1.3 s
     -
   * - #105 bad input
     - ``lead``
     - no
     - fail, 1.4 s
     - core cycle 1379, lane 2 keeps superframe number 1 after its slip
   * - #109
     - ``core_reset``
     - both
     - pass, 1.2 s
     -
   * - #109 bad input
     - ``core_reset``
     - no
     - fail, 0.3 s
     - core cycle 363, lane 2 superframe 1 misread

The kills of #3 and #8 were repeated in a build by the sign-off's simulator
with the sign-off's cell models, started from all ones as the mutant check
starts: both failed at the same core cycles, and #105 and #109 passed. All
ten runs pass there on the RTL in 11 s together.

The sign-off's bench check was run at each level on the bench of commit
8a18ee6, with
``signoff run signoff/milarite_fea.toml --only bench -j 2`` and the same for
``signoff/fea_lane.toml``, each into a folder of its own. The results are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Check
     - Items
     - Runs' own time
   * - ``milarite_fea``
     - pass, 320 s
     - 22 of 22, all ten runs pass
     - 21.0 s
   * - ``fea_lane``
     - pass, 334 s
     - 12 of 12, all eight runs pass
     - 21.6 s

The bound rules are not part of these runs, because the sign-off bench may
not reach inside the design. The two later changes of ``lane_reset`` (an
unused variable removed and the guard on the lane-0 beat) were run in a
build made as the sign-off makes it, where all ten runs passed in 12.1 s
together, but the sign-off's bench check itself was not run again.

The changed runs were also built against the release 1.2 final netlists of
both levels, as the sign-off's gate-level check builds them, and run from all
ones and from random starts with seeds 4 to 6. ``lane_reset``,
``backpressure``, ``core_reset`` and ``lead`` passed at both levels in every
start, and ``commands`` at the top. The synthesized netlists were not run.

5. Bench run for #20
====================

The run ``+test=scan_clock`` was added to the bench and to the top's bench
list. It drives ``scan_clk`` at 100 MHz from time zero with ``test_mode`` and
``scan_en`` low, enables every lane and checks superframes 1 and 2 with the
scoreboard. In ``signoff run ... --only design,bench`` it passed on the RTL
in 2.2 s. The top's ``scan_clk`` now has a period of 10 ns in the design
description, since a run toggles it, and the design check passed with it.

The release 1.2 mutant check caught mutant 20 with this run. With B2 at
``~test_mode`` the core clock root is ``core_clk`` OR ``scan_clk``, which
holds the root high for 5 ns of every 10 ns. The run is not in the partition's bench list, because no partition
mutant touches the top's clock muxes.

6. Proof test
=============

``make mutant-proofs-test`` used to prove mutant 900 with k-induction and
ended without an answer after 303 s. The case now carries ``expect =
"difference"`` and is searched by smtbmc to 12 steps, with the unpacker cut
and only outputs and cut inputs compared. The difference is found at the
unpacker's ``start_pointer`` input in step 3, and the test passes in 8 s. The
same case with the equivalent edit ``toggle_seen != toggle_sync`` finds no
difference within 12 steps, and the test then fails with "bad input not
rejected" after 8 s. abc bmc3 was tried first and reported a difference in
frame 1 that the SMT model did not replay, so it is no longer the search
engine.

Note that the difference of the case is reached from the power-up state and
shows at a cut input, not at a pin of the partition. The case makes the same
change as top survivor #15, so it shows that the search rejects a mutant, not
that #15 changes a pin.

7. Open items
=============

The following items remain open:

* #21 and #109 of the partition are undecided after three attempts each
  (section 3.1), so ``make mutant-proofs`` fails. Its last run took 12 min
  35 s with the lemmas and settings of 14da952 and ended ``not proved: 21,
  109``. #6, #17 and #92 passed in 67, 30 and 23 s. The premise of #21 ended with TIMEOUT
  after 303 s, which fails #21 without its own proof, and #109 ended with
  TIMEOUT after 329 s. Their best figures are those of section 3.1: for #21
  no answer on either half, and for #109 a passed base case with an
  induction still open after 1,200 s. ``make mutant-proofs-test`` passed in
  6 s. The #6 proof rests on a clock rule tighter than the one #17 and #92
  were first proved under, and a deeper search that would show its
  relational lemmas reachable did not finish.
* The bound rules run in ``make bench-rules``, and ``make bench-rules-test``
  shows them failing #21's copy.
* #15, #21 and #98 are killed only by the bound rules, which run in the
  project's own simulation. The sign-off bench may not reach inside the
  design, so the sign-off's mutant check still counts them as survivors.
* #105 and #109 are not killed by any test; their reasons are given in
  sections 2 and 3.
* The pin-level band of #15 (start words presented 0 to 19 lane cycles
  after the enabling packet) still has no rule at the pins and no run of
  its own. The bound rule covers the crossing instead.
* The mutant checks were not rerun with the new tests, so the sign-off's
  own figures for #3 and #8 are still those of the release 1.2 run.
* The bench checks the lane service order's pairs, neighbours and wait
  bound, but not which lane leads in the first cycle after a core reset,
  because record timing at the pins does not show the grant cycle.
* The lane-0 stale start word case depends on the clocks' phase. The bench
  checks the packets' take cycles and that the enable is taken 603 to 643 ps
  ahead of a lane 0 edge (623 ps in the run, while leads of 31 and 33 words
  give 669 and 577 ps and fail that check). It cannot see whether the start
  word was the port register's last word, so a change of the command latency
  could still leave the case untested without failing.
