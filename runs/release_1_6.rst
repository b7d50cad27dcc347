..
   ============================================================================
   release_1_6.rst : the release 1.6 run of both levels
   ============================================================================

==================
Run release_1_6
==================

1. Run
======

``make signoff THREADS=7 SIGNOFF_JOBS=12 LANE_SIGNOFF_JOBS=8 OWN_THREADS=4
SIGNOFF_ARGS=--record`` was run once in a clean checkout of commit f7da3a2
beside the locked limits, with ``build/`` empty, from 13:32 UTC. The
checkout differs from release 1.5 (commit 5f589e6) in the order of the
``signoff`` target, which runs the partition's whole sign-off to its end
before the top's starts (``signoff-top`` refuses to start without an ended
partition run newer than the partition's GDS), in two study scripts outside
the build (``tools/aim_compare.tcl``, ``flow/slack_compare.py``), in the
pending rows' text, and in comments, documents and run records. At seven threads the routed DEFs of both levels are identical,
byte for byte, to those of release 1.5.

The parts took the times given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Part
     - Start (UTC)
     - Time
   * - Synthesis and layout of both levels, GDS included
     - 13:32
     - 9 min
   * - Partition sign-off (``-j 8``)
     - 13:41
     - 17 min, SIGNOFF PASS at 13:58
   * - Own checks (four threads), beside the partition's sign-off and
       then the top's
     - 13:41
     - 38 min
   * - Top sign-off (``-j 12``), after the partition's had ended
     - 13:58
     - 1 h 56 min, SIGNOFF PASS at 15:54

2. Sign-off
===========

Both levels' runs ended with SIGNOFF PASS: the partition's with 28 checks
passed, the top's with 29, ``levels`` among them, which found the
partition's own run on its GDS. ``make signoff`` itself exited with an
error, from ``mutant-proofs`` alone (section 3). The figures are given in
the table below; ``--record`` wrote the same figures to
``runs/signoff.csv`` as release 1.5, whose layouts these repeat.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Verdict
     - Figures and items
   * - ``fea_lane``
     - SIGNOFF PASS (28 checks)
     - setup +26.5 ps (SS) and hold +10.3 ps at the worst corner; IR drop
       0.233% (VDD) and 0.223% (VSS); 50.49 mW on the workload; 31,064
       cells from synthesis, cell area 5,823.7 um2; bench 14 of 14,
       coverage 3 of 3; mutants 26 of 30 and 17 of 20 (survivors #4, #6,
       #17, #21, #97, #98, #104)
   * - ``milarite_fea``
     - SIGNOFF PASS (29 checks)
     - setup met in every mode and corner (0.0 ps at SS at the lockup
       latches, which borrow; +21.8 ps on ``cmd_data[33]`` elsewhere), hold
       +6.5 ps at FF; IR drop 1.111% (VDD, 7.78 mV at an input buffer of
       the south row) and 0.928% (VSS) against 2.5%; power 515.36 mW,
       each partition counted with the 50.49 mW of its own run; bench 24
       of 24; mutants 29 of 30 and 17 of 20 (survivors #15, #92, #107,
       #108); drc, lvs, routing, clocks (34 of 34), macros, constrained,
       exceptions, sdc and levels pass

3. Own checks
=============

The own checks ran inside ``make signoff`` on the release layouts and
gave the results in the table below. Every ``-test`` twin rejected its bad
input; the FAIL lines that the twins print in ``build/own_checks.log`` are
their bad inputs' verdicts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``clock-report``, SS
     - passes; top registers 301.3 to 345.9 ps (skew 44.6 ps), log banks
       320.0 to 326.7 ps, partition core registers 380.7 to 413.0 ps, skew
       across levels +86.7 and -68.1 ps, trunk at the lane gates 238.0 to
       247.1 ps (9.1 ps); lane regions of 944 sinks 268.7 to 372.0 ps with
       at most 16.4 ps of skew
   * - ``clock-report``, FF
     - passes; top registers 205.9 to 239.7 ps, skew across levels +60.8
       and -58.9 ps
   * - ``flat-timing``
     - passes in both modes at SS and FF, with the 24 register files and 4
       log banks derated by 10%: functional setup +0.0 ps at SS (a lockup
       latch that borrows), functional hold +6.6 ps at FF (+19.6 ps at SS)
   * - ``port-slack``
     - passes at SS, TT and FF; at SS the truth inputs +42.0 ps and the
       command inputs +23.1 ps of setup, ``rec_data``, ``rec_valid`` and
       ``cmd_ready`` +100.2, +100.9 and +176.5 ps
   * - ``scan-shift``
     - 5 of 5 chains in the partition, 16 of 16 at the top, SE high at
       every scan flop
   * - ``scan-enable``
     - largest fanout 46 and 34 against 64
   * - ``slvt-share``
     - partition 9.6%, top 10.6% (limit 32%)
   * - ``utilization``
     - partition 65.1%, top 49.1% of the core
   * - ``four-state-reset``, ``latency``
     - no unknown control output after reset on RTL, synthesis and layout;
       8 cycles beyond the interleaver (limit 12)
   * - ``idle-ratio``
     - 6.7% (limit 15%)
   * - ``s3-carry``
     - 172 checks pass
   * - ``bench-rules``
     - 12 of 12 runs
   * - ``mutant-proofs``
     - fails: #6, #17 and #92 proved; #21 (premise ``held_word`` without
       answer at 302 s) and #109 (no answer at 315 s) undecided, as in the
       pending row ``mutant_proofs``

4. Hand-off
===========

``make handoff-files handoff THREADS=1`` on the release checkout after the
run found both levels' stages consistent with commit f7da3a2 and wrote 33
files to ``build/layout/handoff``, listed in its manifest: GDS, LEF, the
Liberty views at SS, TT and FF, netlists, SPEF and the functional and
resolved shift constraints of both levels. ``make clock-report-doc
RUN=release_1_6`` and ``make idle-ratio-doc RUN=release_1_6`` wrote
``runs/clock_report.rst``, ``runs/clock_structure.png`` and
``runs/idle_ratio.rst`` from the release layouts.

5. Open
=======

* ``mutant-proofs``: #21 and #109 stay undecided after three attempts each
  (pending row ``mutant_proofs``).
* Mutant survivors without a case or a proof: partition #97 and #104
  (argued to change no output, runs record release_1_4, section 4), top
  #107 and #108.
* ``output_budget``: the sign-off's treatment of output ports stays a
  ``tool:`` row; in this run the sign-off's own output checks passed and
  ``port-slack`` read the record outputs at +100.2 ps and more at SS.
* The top's row ends lie up to 4.0 um from a strap (runs record
  release_1_5, section 2), inside the top's share of the drop.
