..
   ============================================================================
   release_1_2.rst : the release 1.2 run of both levels
   ============================================================================

==================
Run release_1_2
==================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` was run in a
clean checkout of commit 20e6cd4 with ``build/`` empty, from 00:21 UTC. The
checkout stood beside the locked limits, so the lock check compared them
(2 of 2 passed). The parts took the times given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - From, UTC
     - Time
   * - Synthesis and layout of both levels, GDS included
     - 00:21
     - 27 min
   * - Partition sign-off (``-j 4``)
     - 00:48
     - 80 min
   * - Own checks (four threads)
     - 00:48
     - about 75 min
   * - Top sign-off (``-j 8``)
     - 00:48
     - not ended at 04:00

The machine ran other work beside the first part of this run, which
lengthened the partition's run against release 1.1 (24 min).

2. Sign-off
===========

The partition passed every check (SIGNOFF PASS, 28 checks). With the
planned core tree its setup slack is +39.2 ps and its hold slack +15.0 ps
at the worst corner (release 1.1: +52.8 and +13.7 ps), 51.32 mW on the
workload, cell area 6,171.9 um2. Its mutant check caught 26 of 30 and 18
of 20; the survivors are #6, #8, #17, #21, #98 and #109 (runs record
mutants).

The top's run had not ended at 04:06 UTC: ``ir``, ``routing`` and
``record`` were still running, so the top has no verdict from this run.
``clocks`` (34 of 34), ``constrained`` (19 of 19), ``sdc`` (29 of 29) and
``exceptions`` (3 of 3) passed, so the mended shift constraints of 34a380d
now pass in a whole run. The checks that had ended are given in the table
below (``runs/signoff_milarite_fea.txt``).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Check
     - Result
     - Figures
   * - ``slack``
     - open
     - 41 of 42: setup -2.4 ps at SS from ``truth_data[1158]`` into
       ``u_truth_dist.pin_data[1158]``, one of 18,824 endpoints; hold met.
       The command ports, which missed in release 1.1, meet setup
   * - ``mutants``
     - passes
     - survivors #3, #15, #92 and #105; #20 is now caught by the
       ``scan_clock`` run
   * - ``lock``, ``size``, ``design``, ``structure``, ``equiv``, ``bench``,
       ``coverage``, ``rtl``, ``gatesim``, ``placement``, ``lvs``,
       ``crossings``, ``power``, ``grid``, ``parasitics``, ``electrical``,
       ``corners``, ``macros``, ``drc``
     - pass
     - bench 22 of 22, gatesim 20 of 20, crossings 7 of 7, electrical 13
       of 13, drc 3 of 3

3. Own checks
=============

The own checks gave the results in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Check
     - Result
     - Figures
   * - ``clock-report``
     - fails
     - SS: top registers 334.1 to 373.5 ps against 350, log banks 330.2 to
       339.2 ps, partition registers 375.9 to 413.4 ps, skew across levels
       -46.0 to +65.1 ps (passes), trunk at the gates 235.8 to 249.1 ps
       within 13.3 ps; FF passes
   * - ``clock-report-test``, ``flat-timing-test``
     - pass
     - each bad input rejected
   * - ``flat-timing``
     - passes
     - both modes at SS and FF, with the top's port budgets counted from the
       top's own registers
   * - ``scan-shift-*``, ``scan-enable-*``
     - pass
     - 5 and 16 chains; largest scan-enable fanout 46 and 34; every bad
       input rejected
   * - ``slvt-share``
     - passes
     - partition 17.2%, top 28.4%
   * - ``utilization``, ``four-state-reset``, ``latency``, ``idle-ratio``
     - pass
     - 68.5% and 49.5%; no X or Z after reset on RTL, synthesized and
       routed netlists; 8 cycles; 8.2%
   * - ``s3-carry``
     - passes
     - 172 checks; the bad input is rejected
   * - ``mutant-proofs``
     - fails
     - #17 and #92 proved; #6 and #21 undecided after 304 and 373 s; #109
       stops at a register assertion in step 1 with no proof written
   * - ``mutant-proofs-test``
     - passes
     - its bad case, mutant 900, shows a difference at step 3 after 3 s

4. Not done
===========

The top's remaining misses are the clock report's insertion limit (23.5 ps
over at SS) and one setup end at -2.4 ps. No ECO was run on the routed top
for that end. The top's run did not end within the session, so ``ir``, ``routing`` and
``record`` have no result here,
``runs/signoff.csv`` was not renewed, and ``make handoff`` was not rebuilt
from these layouts.
