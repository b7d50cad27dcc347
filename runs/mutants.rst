..
   ============================================================================
   mutants.rst : first mutant checks of both levels
   ============================================================================

=====================
First mutant checks
=====================

1. Runs
=======

The sign-off mutant check was run once at each level on the RTL and bench
of commit 7680777 (``signoff run ... --only mutants -j 4``). The top took 25
minutes and the partition 11. The results are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - ``milarite_fea``
     - 27 of 30 caught, pass
     - 15 of 20 caught, pass
   * - ``fea_lane``
     - 21 of 30 caught, fail
     - 15 of 20 caught, pass

2. Survivors
============

At the top the survivors were the merge grant's rotating priority, the
start-toggle crossing of one lane, the clear of one lane's counters, the
warm-up count after an enable, the gate request of a CONTROL clear on a
disabled lane, an inverted lane clock at its clock mux, and two terms of the
delay line's overflow rule. In the partition's own draw they were the entry
port's slot-1 valid, the start overwrite flag, the test enable of the word
clock gate, bit 3 of the classifier's flag count, the start-toggle
synchronizer, the delay line's read enable, the held-word window, one run
end of the histogram, a write decode of CONTROL, the reset of the response
delay and of the last phase, and the overrun and overflow rules.

Each needs a better bench test. None has landed yet. An inverted lane clock
at a mesochronous input may change nothing that the ports can show; that
reading is not yet argued in full.
