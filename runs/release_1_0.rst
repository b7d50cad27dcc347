..
   ============================================================================
   release_1_0.rst : the release run of both levels
   ============================================================================

==================
Run release_1_0
==================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` was run in
a clean checkout of commit afb85ed with ``build/`` empty, from 02:27 UTC.
The first attempt, on commit 9b267ca, was stopped by two faults that it
showed: the partition's electrical check failed on ``core_rst_n``, whose
placement buffer a later repair had taken out, and the top's sign-off
stopped when the own checks and the top's run wrote one stamp's scratch
file at once. Both were mended in afb85ed before this run.

2. Results
==========

The partition passed every check (SIGNOFF PASS, 27 checks; setup +52.8 ps,
hold +13.7 ps, 49.35 mW, IR 0.37%). The top's run and the own checks are
given in section 4 below. The figures before and after the
closure work are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route_05
     - release_1_0
   * - Partition setup at SS
     - -57.4 ps
     - +52.8 ps
   * - Top setup at SS
     - -120.9 ps on ``rec_ready``, 319 endpoints
     - -12.0 ps on ``rec_ready``, 4 endpoints
   * - Top shift-mode port hold
     - 3,132 ports fail
     - -23.6 ps at FF, 1,168 endpoints
   * - Top equivalence and RTL comparison
     - fail on 16 partition scan inputs
     - pass
   * - Top clock insertion at SS
     - 500 to 549 ps
     - 415 to 451 ps
   * - Partition clock insertion at SS
     - 544 to 572 ps
     - 464 to 495 ps
   * - Trunk at the core lane gates
     - 354 to 370 ps
     - 305 to 320 ps
   * - Partition mutants
     - 25 of 30
     - 27 of 30

3. Not checked
==============

The top's IR drop, routing, clocks, constraint checks and the top's scan
shift had not finished when this record was written. The two mends made
after the release commit (scan-input crossing entry, port nets kept in the
partition only) were checked by single sign-off checks, not by a whole run.

4. Verdicts and own checks
==========================

Release 1.0 is the commit afb85ed, tagged ``v1.0``. On it ``make signoff
THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` was run once in a clean
checkout with ``build/`` empty, from 02:27 UTC: synthesis and layout of both
levels, the whole sign-off of the partition and then of the top, and the
project's own checks beside the top's run. ``--record`` wrote the run's
figures into ``runs/signoff.csv``, which is committed after it; later
runs have renewed that file and the sign-off excerpts since. The lock check found no limits beside the clean
checkout and was not applied there; the checkout's ``signoff/*.limits.toml``
are the specification's unchanged copies.

The verdicts are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Verdict
     - Figures and items
   * - ``fea_lane``
     - SIGNOFF PASS, 27 checks
     - setup +52.8 ps and hold +13.7 ps at the worst corner; 49.35 mW on
       the workload; IR drop 0.37%; 30,947 cells from synthesis; die
       10,758 um2; mutants 27 of 30 and 18 of 20; every check passed
   * - ``milarite_fea``
     - not signed off
     - failed: crossings (16 crossings from ``scan_in`` into the partitions'
       chain heads with no entry), electrical (33 pins over the 0.32 ns slew
       limit at SS behind kept port nets); open: slack (setup -12.0 ps at SS on
       ``rec_ready`` into ``u_config_engine.record_taken``, 4 endpoints; shift-
       mode hold -8.1, -18.9 and -23.6 ps at SS, TT and FF on ``cmd_data``
       inputs into ``u_config_engine.packet``, 1,168 endpoints at FF); passed:
       size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants,
       grid, placement, lvs, parasitics, corners, drc, power, macros; ir,
       routing, clocks, sdc, constrained, exceptions, levels, goals and record
       had not finished when this section was written

The project's own checks on the release layouts gave the results in the
table below. The clock report, flat timing and the scan shifts ran inside
``make signoff``; the spec checks, ``s3-carry``, the scan-enable checks and
the mutant proofs were started by hand in the same checkout at 04:32, beside
the top's run, since the top's scan shift was still running.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Figures
   * - ``clock-report``
     - fails
     - top registers 415 to 451 ps at SS against 350; every other region
       passes at SS, every region at FF
   * - ``clock-report-test``
     - fails
     - the bad input called a command that the timing tool lacks, so the
       report did not run on it; mended after the release (commit
       ``Clock-report bad input``), where the late gate is reported
   * - ``flat-timing``
     - fails
     - functional SS setup -42.2 ps on ``rec_ready`` into
       ``u_config_engine.record_taken``; shift SS hold -1.6 ps on
       ``cmd_data[32]``; FF met in both modes
   * - ``scan-shift-lane``
     - passes
     - 5 chains, SE high at all 8,429 scan flops over 3,911 shift clocks
   * - ``scan-shift-top``
     - not finished
     - still running when this section was written
   * - ``scan-enable-*``
     - pass
     - largest fanout 46 and 34 against 64; the bad input is rejected
   * - ``slvt-share``
     - fails
     - partition 13.3%, top 33.0% against 32%
   * - ``utilization``, ``latency``, ``four-state-reset``
     - pass
     - 66.6% and 49.7%; 8 cycles against 12; no X or Z on the 34 control
       outputs on RTL, synthesized and routed netlists
   * - ``four-state-reset-test``
     - fails
     - its bad input was not rejected; not yet examined
   * - ``idle-ratio``
     - passes
     - 8.5% against 15% (``runs/idle_ratio.rst``)
   * - ``s3-carry``
     - passes
     - 172 checks; the bad input is rejected
   * - ``mutant-proofs``
     - fails
     - #17 proved equivalent; #6 and #21 undecided after 302 and 347 s;
       the bad mutant is found at step 21

The rows that stand in ``signoff/pending`` are ``milarite_fea:slack``,
``clock_report`` and ``flat_timing``, each with its figure.

After the release commit, commits mended two of the top's failures and
were checked on the release layouts or a rebuilt one, not by a whole run:
the scan inputs' crossing entry (crossings 7 of 7 on the release layouts)
and port nets kept in the partition only (the top's electrical check 13 of
13 on a rebuilt layout).
