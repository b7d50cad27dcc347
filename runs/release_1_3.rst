..
   ============================================================================
   release_1_3.rst : the release 1.3 run of both levels
   ============================================================================

==================
Run release_1_3
==================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` was run in a
clean checkout beside the locked limits with ``build/`` empty, from 06:48
UTC. The checkout was made at commit d23bc7c, which holds the top trunk of
run U6 (runs record cts_07), and was moved during the top's layout to
commit ffcdd7c, which removes the two pending rows that U6 had closed and
changes no input of synthesis or layout (``git diff d23bc7c ffcdd7c``
touches ``signoff/pending``, documents, records and scripts outside the
flow). The sign-off runs read ffcdd7c. The lock check compared the locked
limits (2 of 2 passed at both levels). The parts took the times given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - From, UTC
     - Time
   * - Synthesis and layout of the partition, GDS included
     - 06:48
     - 4 min
   * - Synthesis and layout of the top, GDS included
     - 06:53
     - 26 min
   * - Partition sign-off (``-j 4``)
     - 07:19
     - 61 min
   * - Own checks (four threads)
     - 07:19
     - 69 min
   * - Top sign-off (``-j 8``)
     - 07:19
     - did not end: stopped with its session after 3 h 20 min (11,977 s), macros, routing and record not ended

The routed top is the layout of run U6: its routed balance reported the
same setup, hold and TNS figures in every round, to the last digit, and the
own clock report read the same arrivals. Layouts therefore repeat across
thread counts (U6 ran at four threads, the release at eight).

2. Sign-off
===========

The partition passed every check (SIGNOFF PASS, 28 checks), with the
figures of release 1.2: setup +39.2 ps and hold +15.0 ps at the worst
corner, 51.32 mW on the workload, cell area 6,171.9 um2. Its mutant check
passed.

The top's run did not end: the session that ran it stopped at 3 h 20 min
into the run (11,977 s in the run's log), and the run ended with it. The
log shows these results. Passed: lock, size, design, structure, equiv,
bench (22 of 22), rtl, coverage, gatesim, crossings, mutants (survivors
#15, #92 and #105; #3 is now caught by the ``backpressure`` run), power,
placement, parasitics, slack (42 of 42, setup met, hold +7.9 ps on the same
layout in run U6's check), corners, grid, drc, ir (1.15% worst drop), lvs,
exceptions, constrained and sdc. Failed:

- ``electrical``, one item: ``port_buffers``, ``cmd_data[32]`` meets logic
  with no buffer. A repair at the clock-tree stage had taken that port's
  buffer out (the top keeps no port nets).
- ``clocks`` (at 11,969 s), two items: ``slew/func/TT`` and
  ``slew/shift/TT``, 73.552 ps against at most 60 at
  ``u_truth_dist.pin_data[22]$_DFF_P_/CLK``, 2 of 7,557 clock pins over.

Not ended: macros, routing and record, so ``runs/signoff.csv`` keeps the
partition's renewed rows only. The top is therefore not signed off.

After the release, the routed balance stage restores the buffer of every
input port that meets logic (51 ports, commit 8227a0e). On that layout (run
U11, otherwise U6) ``signoff run --only electrical,slack`` passes
(electrical 13 of 13, slack 42 of 42, setup met, hold +7.9 ps). No whole
top run of it was made.

3. Own checks
=============

Every own check passed except ``mutant-proofs``, which the release
checkout ran with the proof set of release 1.2 (#6, #21 and #109
undecided). The proof set merged after the release (2ebbca7) proves #6 and
still leaves #21 and #109 undecided (runs record mutants). The figures are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``clock-report``, SS
     - top registers 290.3 to 342.8 ps, log banks 331.2 to 335.4 ps,
       partition registers 379.2 to 427.0 ps, skew across levels +83.9 and
       -75.8 ps on the worst path of each end, lane gates 239.0 to 262.7 ps
       (23.7 ps)
   * - ``clock-report``, FF
     - top registers 207.7 to 240.5 ps, skew across levels +70.7 and
       -60.7 ps, lane gates 175.8 to 194.2 ps (18.5 ps)
   * - ``flat-timing``
     - met in both modes at SS and FF; worst core-clock setup 0.0 ps at SS
       (a scan lockup) and hold +7.9 ps at FF
   * - ``scan-shift``
     - 5 of 5 chains in the partition, 16 of 16 at the top
   * - ``slvt-share``
     - partition 17.2%, top 28.5% (limit 32%)
   * - ``four-state-reset``
     - no unknown control output after reset on RTL, synthesis and layout
   * - ``latency``
     - 8 cycles beyond the interleaver (limit 12)
   * - ``idle-ratio``
     - 8.0% (limit 15%)
   * - ``s3-carry``
     - 172 checks pass
   * - ``bench-rules``
     - 10 of 10 runs with the bound partition rules
   * - ``mutant-proofs``
     - fails: undecided mutants (see above)

Every ``-test`` twin rejected its bad input. The flat clock report of the
release counts the worst path of each end. Counted over every launching
register of each end (the clock report as changed after the release, run
on the same layout as U6), the skew across levels is +92.8 and -82.9 ps at
SS, inside the 100 ps limit with 7.2 ps to spare.

4. Run time of the top's sign-off
=================================

Release 1.1's whole top run took 103 min; release 1.2's had not ended
after 3 h 15 min, and the run of 109a59b was killed for memory at 3 h 37
min. The folder of the release 1.2 run shows why. The top's checks share
one pool of eight jobs. DRC runs 419 windows of about a minute each, which
held the pool from 01:27 to 02:55. The routing check runs its tiles one
after another, and each tile waits for a free job: the job of tile 17-3
was written at 02:34 and started at 03:28. The timing audits run one
single-threaded timer a mode and corner (the functional SS audit took 34
min, 03:30 to 04:04). Beside it ran the partition's sign-off (four jobs),
the own checks (four threads) and layout experiments of the same session,
about 20 jobs on 15 cores, so the queue of the top's pool grew. The 4,180 s
between ``drc`` and the constraint audits are that queue.

The release 1.3 run had the machine to itself apart from a sign-off slack
check of U6 in its first minutes and the proof runs of the mutant work,
about three cores, until 07:40. Memory was sampled once a minute
(``ps`` by resident size). The sign-off's own process of the top grew to
22.8 GB at 08:29, while the IR-drop analysis of the top held 7.8 GB and
the partition's sign-off process 4.8 GB. The top's sign-off process is
therefore what used the memory, and a second heavy run beside it (as in
the run of 109a59b) takes the machine past its 47 GB.

In this run the top's DRC held the pool until 2 h 40 min (``drc`` at
9,614 s) and the functional SS audit ran one timer for more than 25 min,
so the constraint audits and routing tiles came after 2 h 50 min, as in
release 1.2. The top's sign-off thus needs about three and a half hours
with eight jobs on an idle machine. A release should start it at least
four hours before its results are needed, or give it more jobs while
nothing else runs.
