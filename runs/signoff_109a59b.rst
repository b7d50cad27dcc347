..
   ============================================================================
   signoff_109a59b.rst : whole sign-off of main after release 1.1
   ============================================================================

=====================================
Sign-off of 109a59b, after release 1.1
=====================================

1. Run
======

The mended shift constraints of 34a380d had been checked on the release 1.1
layouts only with ``signoff run --only``. The whole sign-off was therefore
run again on main at 109a59b: ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a
clean checkout with ``build/`` empty, from 20:33 UTC. The layouts took about
30 minutes and came out as in release 1.1 (same cell area, overflow and
router markers in the run table). The sign-off shared the machine with
layout trials and simulations and took far longer than release 1.1: the
partition's run ended after 75 minutes, and the top's was killed for lack
of memory after 3 h 37 min, when the release 1.2 run had started beside it. The clean checkout stood outside the project's parent
folder, so the lock check found no limits there (N/A).

2. Results
==========

The partition passed every check (SIGNOFF PASS, 28 checks). The top's
checks gave the results in the table below, as far as they had ended.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Check
     - Result
     - Figures and cause
   * - ``constrained``, ``clocks``, ``sdc``, ``exceptions``, ``routing``
     - not ended
     - the run was killed before they ended; the same checks passed on the
       release 1.1 layouts with these constraints (``--only``, release 1.1
       record), and they run again in release 1.2
   * - ``slack``
     - open
     - 41 of 42: setup -7.4 ps at SS from ``cmd_valid`` into
       ``u_config_engine.state[0]``, as in release 1.1; hold met
   * - ``mutants``
     - fails
     - 25 of 30 over all modules against 26. The step that sets aside
       survivors which only change what no output uses was killed for lack
       of memory (the machine ran other jobs beside it), so #7 and #22,
       which release 1.1 set aside, counted as survivors. Not a fault of
       the design or the bench; the same draw passed alone (runs record
       mutants)
   * - ``size``, ``design``, ``structure``, ``equiv``, ``bench``, ``rtl``,
       ``coverage``, ``gatesim``, ``crossings``, ``grid``, ``lvs``,
       ``power``, ``macros``, ``electrical``, ``parasitics``, ``corners``,
       ``drc``, ``placement``, ``ir``
     - pass
     - bench 20 of 20, crossings 7 of 7, electrical 13 of 13, drc 3 of 3

The own checks gave the release 1.1 results again: the clock report fails
at SS (top registers 316.2 to 354.9 ps, skew across levels -103.2 to
+114.7 ps) and passes at FF; flat timing fails (functional SS setup -87.7 ps
on ``cmd_valid``, hold -17.1 to -35.7 ps on ``rec_data`` and
``scan_out[0]``); ``mutant-proofs`` fails (#6 and #21 undecided after 304
and 366 s) and ``mutant-proofs-test`` fails (its bad case ended without a
proof after 307 s); every other own check passes, their bad inputs rejected.

3. What followed
================

The slack miss led to the command slice (355dc8e), the flat timing figures
to its new reference (3b804b9), the clock report to the planned partition
tree (runs record cts_06) and the mutant-proof test to a bounded search
(19442be). Release 1.2 was run on the result.
