..
   ============================================================================
   release_1_1.rst : the release 1.1 run of both levels
   ============================================================================

==================
Run release_1_1
==================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` was run in a
clean checkout of commit 195a6dd with ``build/`` empty, from 13:33 UTC. The
target builds both layouts first and then runs the partition's sign-off,
the own checks and the top's sign-off side by side. It ended with exit 2
after 6,768 s (1 h 53 min). The parts took the times given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - From, UTC
     - Time
   * - Synthesis and layout of both levels, GDS included
     - 13:33
     - 9 min
   * - Partition sign-off (``-j 4``)
     - 13:42
     - 24 min
   * - Own checks (four threads)
     - 13:42
     - 34 min
   * - Top sign-off (``-j 8``)
     - 13:42
     - 103 min

Run one after the other, the baseline runs of the same day took 23 minutes
for the partition and 100 for the top, so the side-by-side target saves
the partition's and the own checks' time.

2. Sign-off
===========

The partition passed every check (SIGNOFF PASS, 27 checks; setup +52.8 ps
and hold +13.7 ps at the worst corner, 49.35 mW, IR drop 0.37%), with the
same figures as in release 1.0.

The top was not signed off (SIGNOFF FAIL, 26 checks passed). The items that
did not pass are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Item
     - Cause
   * - constrained
     - ``port_hold``: 3,132 functional inputs timed for setup with hold cut
       in shift mode
     - The shift constraints cut hold from the functional inputs to the
       scan flops' data pins; the check keeps every clocked port's hold.
       Mended after the run (section 4).
   * - slack (open)
     - setup -7.4 ps at SS from ``cmd_valid`` to
       ``u_config_engine.state[0]``, and three ``cmd_data`` ends into
       ``u_config_engine.packet``, -13.1 ps in all
     - The configuration engine stands in the second region of the strip,
       about 400 um from the command pins, and its tree comes about 50 ps
       ahead of the register that the ports' 440 ps budget counts from.

Every other check passed, hold at every corner in both modes among them
(+7.4 ps at the worst), with 516.8 mW on the workload and 1.09% IR drop.
The release 1.0 misses are gone: ``rec_ready`` met setup, and shift-mode
hold on the command inputs was met.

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
     - SS: top registers 316.2 to 354.9 ps against 350, log banks 333.8 to
       344.5 ps, partition registers 420.7 to 441.7 ps, skew across levels
       -103.2 to +114.7 ps against 100, trunk at the gates 261.7 to
       267.2 ps within 5.5 ps; FF passes
   * - ``clock-report-test``
     - fails
     - the bad input named a trunk leaf buffer that the new trunk no longer
       has; mended after the run in e9ef031
   * - ``flat-timing``
     - fails
     - functional SS setup -87.7 ps on ``cmd_valid``; functional hold -17.1
       and -20.9 ps at SS and FF on ``rec_data``; shift hold -26.6 and
       -36.5 ps at SS and FF on ``rec_data[9]`` and ``scan_out[0]``
   * - ``scan-shift-lane``, ``scan-shift-top``
     - pass
     - 5 and 16 chains, scan_en high at every scan flop on every shift clock
   * - ``scan-shift-test``, ``scan-enable-*``
     - pass
     - every bad input rejected; largest scan-enable fanout 46 and 34
   * - ``slvt-share``
     - passes
     - partition 13.3%, top 27.3%
   * - ``utilization``, ``four-state-reset``, ``latency``, ``idle-ratio``
     - pass
     - 66.6% and 49.6%; no X or Z after reset on RTL, synthesized and routed
       netlists; 8 cycles; 8.5%
   * - ``four-state-reset-test``
     - passes
     - the bad case is rejected with ``rec_valid`` unknown after release
   * - ``s3-carry``
     - passes
     - 172 checks; the bad input is rejected
   * - ``mutant-proofs``
     - fails
     - #17 proved; #6 and #21 undecided after 302 and 332 s
   * - ``mutant-proofs-test``
     - fails
     - the bad case, mutant 900, ended without a proof (time-out) after
       303 s, so the test reported its bad input as not rejected

The threshold-recovery stage found the top at 27.3% SLVT and swapped none.
``make handoff`` rebuilt the 27 hand-off files from these layouts.

Flat timing reads the top's port budgets against the mean clock arrival of
every register of both levels, where the top's sign-off, which sees the
partitions as blocks, takes the mean of the top's registers alone. With the
partitions' registers about 100 ps after the top's, the flat reference
moves about 75 ps later, which costs the inputs' setup and the outputs'
hold that much; the same effect gave the 30 ps between the two readings of
``rec_ready`` in release 1.0.

4. After the run
================

The shift constraints were changed to treat the functional inputs as
asynchronous in shift mode, with a bound of one scan period and no hold
check, since no register samples them there. The top's ``crossings``,
``constrained``, ``exceptions``, ``slack`` and ``sdc`` checks were run on
this run's layouts with that change (``signoff run --only``, from 15:28
UTC, 57 min): crossings 7 of 7, constrained 19 of 19, exceptions 3 of 3
and sdc 29 of 29 passed, and slack 41 of 42, with the same setup miss and
hold met in both modes. A trial ECO that delayed the clocks of the four
failing command-port registers by one buffer each cleared them, but its
routed repair left three ``truth_data`` ends at -11.9 ps at SS; it was not
kept.
