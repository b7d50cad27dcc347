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
partition went from 21 to 26 caught in its first thirty.

2. Top survivors
================

The survivors of the top's draw are given in the table below with their
class (a: no output changes, b: the change shows only where the
specification leaves the behaviour open, c: a stated rule is broken).

.. list-table::
   :header-rows: 1
   :widths: 7 33 6 54

   * - No.
     - Change
     - Class
     - Answer
   * - 3
     - Merge grant, ``3'(other)`` of lane 3 against lane 4 reads 5
     - b
     - With ``first_lane`` at 5 the grant counts lane 4 as ahead of lane 3,
       so lane 3 can lose a grant in that cycle. Grants never exceed the
       record, so no entry is lost, and only the record that carries lane
       3's entry changes. The interface leaves the order between lanes and
       the packing of records free. Only a rule that fixes the rotating
       priority would let a test see it.
   * - 15
     - Lane 5 crossing, ``toggle_seen`` inverted in ``start_event``
     - b
     - The crossing takes the lane's held start in every cycle without a
       toggle change, about two core cycles earlier than the original, and
       also a start whose toggle came while the lane was not accepted. The
       start window refuses a start that is younger than 12 words or older
       than 114, so in normal operation nothing changes. A start taken in
       the warm-up after an enable can differ, which lies in the band of
       start words presented 0 to 19 lane cycles after the packet that the
       specification, section 3.6, leaves open. The real fault, sampling the
       held pointer without its synchronizer, cannot show in a zero-delay
       simulation.
   * - 20
     - Core clock mux, ``test_mode`` inverted at pin B2
     - c
     - In functional mode the core clock becomes ``core_clk`` OR
       ``scan_clk``. The interface, section 2.1, gives ``scan_clk`` as used
       only in shift mode. The new run ``scan_clock`` drives ``scan_clk`` at
       100 MHz with ``test_mode`` and ``scan_en`` low and checks two
       compared superframes. Its kill is not yet shown (section 4).
   * - 92
     - Lane 7 aligner, ``lane_enable && lane_running`` stuck at 1 in
       ``crossing_accept``
     - a
     - Proved equivalent at the partition's ports in 22 s (``make
       mutant-proofs``, entry 92 with ``draw = "milarite_fea"``). While the
       lane is disabled or in reset the crossing's clear holds
       ``start_valid`` low, so only ``start_pointer`` loads, and nothing
       reads it until it is loaded again with ``start_valid``.
   * - 105
     - Lane 7 unpacker, ``!restart`` stuck at 1 in ``overflow``
     - b
     - The mutant faults in the cycle of a restart if the old read position
       is more than 118 words behind. With the lane stream of the interface,
       section 4.1, the newest start then holds more than 114 words, so no
       restart can come in that cycle. Only a start word placed other than
       136 words after the previous start, which the interface leaves
       unspecified, could reach it. A rule for such a start would be
       needed for a test.

3. Partition survivors
======================

The survivors of the partition's draw are given in the table below. Their
edits and proof settings stand in ``checks/mutants/survivors.toml``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 6 54

   * - No.
     - Change
     - Class
     - Answer
   * - 6
     - Capture, ``~start_pointer[7]`` inverted in ``start_overwritten``
     - a
     - Open. abc pdr reached its limit of 300 s. The pointer lemmas that an
       induction needs are not written.
   * - 8
     - Lane gate, test enable stuck at 1
     - b
     - The lane clock logic runs while the lane is disabled, and after an
       enable the capture runs one lane edge ahead of the original. That
       edge can take a stale word from the top's port register in the one
       beat where both gates open in the same lane cycle, which breaks the
       rule that comparison never begins at a start word presented before
       the enabling packet. The ``lane_reset`` run tests that beat on lane
       5 only, and the partition's draw places its mutant in lane 0, so a
       lane-0 copy of that test would kill it. It is not written. The
       sign-off sets aside a change that shows only when a clock gate's test
       pin rises, but its analysis did not decide this one.
   * - 17
     - Crossing, toggle synchronizer output inverted
     - a
     - Proved equivalent by k-induction with lemmas (``make
       mutant-proofs``).
   * - 21
     - Delay line, read enable of ``u_regfile1`` stuck at 1
     - a
     - Open. abc pdr ran 1,886 s against a limit of 1,800 s with no
       answer. The extra reads happen only while the core gate is open,
       because the register file's read clock is the gated core clock, so a
       disabled lane reads nothing in either design and the idle result is
       not touched. The bench sees no internal read enable, so no bench
       check can kill it.
   * - 98
     - Register target, reset lost on the response delay
     - b
     - A request in flight at a core reset still returns its pulse, inside
       the reset, where the top's configuration engine ignores it. The
       partition's interface does not say whether a core reset cancels that
       pulse.
   * - 109
     - Aligner, reset lost on ``last_phase`` and ``last_frame``
     - a
     - Open, no proof written. Until the first ``truth_start`` after a reset
       neither design's phase is tied to the truth stream, and no codeword
       is valid before the lane aligns.

4. Bench run for #20
====================

The run ``+test=scan_clock`` was added to the bench and to the top's bench
list. It drives ``scan_clk`` at 100 MHz from time zero with ``test_mode`` and
``scan_en`` low, enables every lane and checks superframes 1 and 2 with the
scoreboard. In ``signoff run ... --only design,bench`` it passed on the RTL
in 2.2 s. The top's ``scan_clk`` now has a period of 10 ns in the design
description, since a run toggles it, and the design check passed with it.

The kill of mutant 20 was not shown. Builds of the bench with the mutated
clock mux did not finish compiling in the time given, so the claim rests on
the mux's function: with B2 at ``~test_mode`` the core clock root is
``core_clk`` OR ``scan_clk``, which holds the root high for 5 ns of every
10 ns. The run is not in the partition's bench list, because no partition
mutant touches the top's clock muxes.

5. Proof test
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

6. Open items
=============

The following items remain open:

* #6, #21 and #109 of the partition are undecided, so ``make mutant-proofs``
  fails. Its last run took 16 min 42 s: #17 passed in 18 s and #92 in 28 s,
  #6 and #21 ended TIMEOUT after 304 and 389 s, and #109 stopped at the
  register assertion on ``last_frame`` in step 1.
* #8 needs a lane-0 copy of the stale-word test.
* #3, #15, #98 and #105 stay survivors until the specification states the
  rule that each needs.
* The mutant checks were not rerun with the ``scan_clock`` run, and its
  kill of #20 was not shown in simulation.
* ``signoff run ... --only design,bench`` on the later working tree passed
  design and the ``scan_clock`` run (2.2 s), and failed ``core_reset`` and
  ``commands`` with ``cmd_ready`` or ``rec_valid`` not low during a core
  reset. Those two failures are outside this record.
