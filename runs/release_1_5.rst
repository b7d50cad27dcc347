..
   ============================================================================
   release_1_5.rst : the release 1.5 run of both levels
   ============================================================================

==================
Run release_1_5
==================

1. Run
======

``make signoff THREADS=7 SIGNOFF_JOBS=12 LANE_SIGNOFF_JOBS=2 OWN_THREADS=2
SIGNOFF_ARGS=--record`` was run once in a clean checkout of commit 5f589e6
beside the locked limits, with ``build/`` empty, from 08:57 UTC. The
checkout holds the bench runs ``long_superframe`` and ``pair_grant``, the
core resets during a read return in ``commands`` and the mended
register-port rule, which release 1.4 lacked, and the two layout mends of
section 2. Seven threads were used so that the layouts repeat the trial
layouts of section 2, which ran at seven: the routed DEFs of both levels
are identical to the trial's, byte for byte.

The parts took the times given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Part
     - Start (UTC)
     - Time
   * - Synthesis and layout of both levels, GDS included
     - 08:57
     - 9 min
   * - Partition sign-off (``-j 2``)
     - 09:06
     - 64 min, SIGNOFF PASS at 10:10
   * - Own checks (two threads)
     - 09:06
     - 44 min
   * - Top sign-off (``-j 12``), beside the two above
     - 09:06
     - 2 h 11 min, SIGNOFF FAIL on ``levels`` alone at 11:17

2. Causes and mends in this run
===============================

The partition's IR drop of release 1.4 sat at the west end of the rows
beside the delay-line column, which start inside a strap pitch whose strap
falls in the macros' halo and so were fed by the next strap only. The
placement keeps cells out of that strip (commit f8bc29d). ``make row-ends``
(``flow/row_ends.py``) reports, for every row end of a routed layout, the
distance to the nearest M5 strap of each supply, from the first place that
a cell can take. On the partition's release layout every row end lies
within half a strap pitch (1.35 um) of both supplies:

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 18 14

   * - Row end
     - Supply
     - First place, um
     - Distance, um
     - Rows
   * - west
     - VDD
     - 1.080
     - 0.492
     - 56
   * - west
     - VSS
     - 1.080
     - 0.300
     - 56
   * - west, beside the column
     - VDD
     - 14.880
     - 0.192
     - 378
   * - west, beside the column
     - VSS
     - 14.880
     - 0.000
     - 378
   * - east
     - VDD
     - 89.046
     - 1.074
     - 434
   * - east
     - VSS
     - 89.046
     - 1.266
     - 434

Without the blockage (the floorplan's DEF, before placement adds it) the
rows beside the column lie 2.382 um (VDD) and 2.190 um (VSS) from theirs,
the only row ends over half a pitch. At the top, whose M5 straps stand
5.4 um apart, the east row ends lie 2.748 and 2.940 um and the row ends at
797.85 um (east of the eighth partition) 4.002 and 3.810 um from their
straps; the top's drop stays far inside its share (section 3), and its
largest drops in release 1.4 were at the south row of input buffers, not
at these ends, so they were left as they are.

The top's input setup miss came from hold repair. The layout steps read
timing with the router's own allowances for crosstalk and stacked inputs
on top of the constraints' derates, which the sign-off does not apply:
it times by the Liberty tables on one extraction. ``tools/aim_compare.tcl``
read the routed top of commit 32d623b under five timing aims, and
``flow/slack_compare.py`` set each end's slack against the sign-off's on
the same layout (setup at SS and hold at FF in the functional mode, ends
within 150 ps of missing at the layout steps, lockup latches aside):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Aim
     - Setup ends
     - Setup, mean ps
     - Setup, sd ps
     - Hold ends
     - Hold, mean ps
     - Hold, sd ps
   * - crosstalk (the flow's until now)
     - 7,078
     - -175.2
     - 65.9
     - 17,497
     - -31.9
     - 26.6
   * - coupling 1
     - 1,587
     - +14.1
     - 4.2
     - 17,372
     - +0.8
     - 4.1
   * - off
     - 1,610
     - +0.3
     - 2.9
     - 17,372
     - +0.8
     - 4.1
   * - placed
     - 1,610
     - +0.3
     - 2.9
     - 17,372
     - +0.8
     - 4.1
   * - plain (tables)
     - 1,611
     - -0.0
     - 3.0
     - 17,372
     - +0.7
     - 4.1

The means are the layout steps' slack less the sign-off's. Read with the
crosstalk allowance, 566 ends missed setup at the layout steps where the
sign-off found one (-11.0 ps), and hold read 31.9 ps short on average, so
hold repair padded paths that the sign-off did not need padded: on
``truth_data[1079]`` the sign-off read the hold at FF +94.4 ps with six hold
buffers that cost about 190 ps at SS and 83 ps at FF. Both
levels now read timing by the tables (``timing_reading tables`` in
``flow/fea_lane.tcl`` and ``flow/milarite_fea.tcl``, taken by
``tools/hooks/timing_aim.tcl``), with a setup margin of 5 ps at both levels
and a hold margin of 4 ps at the top (8 ps in the partition as before). The
mend acts on every input port and every other path, since it changes what
the repairs read, not one endpoint. A first comparison, quoted in the commit messages of
d24f839 and 7b42b1c, also counted the lockup latches' setup and only ends
within 200 ps at the sign-off, and gave -90.4 and -30.8 ps for the
crosstalk reading and -0.1 and +0.7 ps for the tables.

With the tables the layouts hold far fewer hold buffers, counted by
instance name among the placed instances of the final DEFs other than
fill, taps and end caps:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Trial of 32d623b (crosstalk)
     - Release 1.5 (tables)
   * - ``fea_lane``
     - 4,023 of 38,232
     - 1,922 of 35,588
   * - ``milarite_fea``
     - 18,790 of 69,289
     - 8,780 of 61,136

Trial layouts of both levels at this flow, run at seven threads in build
folders of their own, passed ``signoff run --only power,ir,slack,electrical``
(partition) and ``--only slack,electrical`` (top) with the figures that the
release then repeated (section 3), except the pending rows that they no
longer needed.

Repair by the tables split the scan clock's net at the top with a pair of
inverters, and the scan-clock balance of ``flow/shift.tcl``, which followed
that net through buffers only, stopped at the first inverter; it now
follows inverters as well (commit 7b42b1c).

3. Sign-off
===========

The partition's run ended with SIGNOFF PASS (28 checks). The top's ended
with SIGNOFF FAIL on ``levels`` alone, with its 28 other checks passed. The
figures are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Verdict
     - Figures and items
   * - ``fea_lane``
     - SIGNOFF PASS (28 checks)
     - setup +26.5 ps (SS) and hold +10.3 ps at the worst corner; IR drop
       0.233% (VDD, 1.63 mV at a register file's pins) and 0.223% (VSS);
       50.49 mW on the workload; 31,064 cells from synthesis, cell area
       5,823.7 um2; bench 14 of 14, coverage 3 of 3; mutants 26 of 30 and
       17 of 20 (survivors #4, #6, #17, #21, #97, #98, #104)
   * - ``milarite_fea``
     - SIGNOFF FAIL (28 passed, ``levels`` failed)
     - ``levels``: "no run of its own has judged this GDS" for
       ``fea_lane``, whose run had ended with SIGNOFF PASS an hour before;
       setup met in every mode and corner (+21.8 ps on ``cmd_data[33]`` at
       SS, the lockup latches' setup at 0.0 ps by borrowing), hold +6.5 ps
       at FF; IR drop 1.111% (VDD, 7.78 mV at an input buffer of the south
       row) and 0.928% (VSS) against 2.5%; power 111.5 mW, with no
       partition counted (see below); bench 24 of 24; mutants 29 of 30 and
       17 of 20 (survivors #15, #92, #107, #108); drc, lvs, routing,
       clocks (34 of 34), macros, constrained, exceptions and sdc pass

``truth_data[1079]``, which missed by 11.0 ps on the trial of commit
32d623b, reads +97.0 ps of setup at SS and +45.9 ps of hold at FF. Over
all inputs the worst setup at SS is +21.8 ps (``cmd_data[33]``) and the
worst hold at FF +23.0 ps (``truth_data[77]``).

The top's run was started beside the partition's, as ``make signoff`` did
until then, and its ``levels`` check found no run of the partition,
although the partition's run had ended with SIGNOFF PASS at 10:10, an hour
before the top's ended at 11:17. Its power figure likewise counted the
eight partitions at nothing: 111.5 mW of top logic and log banks, where
release 1.1 read 516.8 mW, about eight times its partition's 49.35 mW above
the same top. Release 1.4's top run, started the same way, gave the same
``levels`` message and 122.4 mW. ``signoff run
--only levels`` on the same checkout at 11:18 passed. The sign-off's help
asks for a block to be run whole and then the top; ``make signoff`` now
starts the top's run once the partition's has ended (commit 2c4dec0).

4. Own checks
=============

The own checks ran inside ``make signoff`` on the release layouts and
gave the results in the table below. Every ``-test`` twin rejected its bad
input.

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
     - 12 of 12 runs, ``long_superframe`` and ``pair_grant`` among them
   * - ``mutant-proofs``
     - fails: #6, #17 and #92 proved; #21 (premise ``held_word`` without
       answer at 302 s) and #109 (no answer at 314 s) undecided, as in the
       pending row ``mutant_proofs``

5. Hand-off
===========

``make handoff-files handoff THREADS=1`` on the release checkout after the
run found both levels' stages consistent with commit 5f589e6 and wrote 33
files to ``build/layout/handoff``, listed in its manifest: GDS, LEF, the
Liberty views at SS, TT and FF, netlists, SPEF and the functional and
resolved shift constraints of both levels. ``make clock-report-doc
RUN=release_1_5`` wrote ``runs/clock_report.rst`` and
``runs/clock_structure.png`` from the release layouts.

6. The top's sign-off after the partition's
===========================================

The top's whole sign-off was started again on the release checkout at 11:19
UTC, once the partition's run had ended, with ``signoff run
signoff/milarite_fea.toml -j 14 --record`` and its own output folder, the
layouts and every input unchanged. It ended at 13:01 UTC with SIGNOFF PASS:
29 checks passed, ``levels`` among them, and frozen, antenna, rebuilt,
faults and record had nothing to judge. Its figures equal the release run's
but for the power, 515.4 mW, in which each of the eight partitions counts
with the 50.49 mW of its own run. ``--record`` renewed ``runs/signoff.csv``
with them.

7. Open
=======

* Both levels are signed off on the release layouts, but not by one ``make
  signoff``: the target with the corrected order (commit 2c4dec0) has not
  been run whole.
* ``mutant-proofs``: #21 and #109 stay undecided (pending row
  ``mutant_proofs``).
* Mutant survivors without a case or a proof: partition #97 and #104
  (argued to change no output, runs record release_1_4, section 4), top
  #107 and #108.
* ``output_budget``: the sign-off's treatment of output ports stays a
  ``tool:`` row; in this run the sign-off's own output checks passed and
  ``port-slack`` read the record outputs at +100.2 ps and more at SS.
* The top's row ends lie up to 4.0 um from a strap (section 2), inside the
  top's share of the drop.
