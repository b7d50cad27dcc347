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
summarized in the README, section 2, and excerpted in
``runs/signoff_milarite_fea.txt``. The figures before and after the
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
