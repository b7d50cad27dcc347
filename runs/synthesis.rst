..
   ============================================================================
   synthesis.rst : first synthesis of both levels
   ============================================================================

======================
First synthesis counts
======================

1. Run
======

Both levels were synthesized by ``make synth-lane synth-top`` at the
slow corner (SS, 0.63 V, 100 C) against their functional constraints, with
LVT, RVT and SLVT cells, registers kept by name and polarity, and the
instantiated clock gates kept. The RTL was the working tree on top of commit
``7ef1b9a``, in which part of the lane RTL was not yet committed. The top is
synthesized with ``fea_lane`` as an instance, so its count holds its own
cells only. ``HIST_BINS`` was 16.

2. Cell counts
==============

The counts of the two levels are given in the table below. Areas are cell
areas in um2, without the macros.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 24

   * - Level
     - Cells
     - Registers
     - Area
     - Plan
     - Macros
   * - ``fea_lane``
     - 34,044
     - 9,037
     - 5,178
     - 25,000
     - 3 ``fakeregfile_128x64``
   * - ``milarite_fea``
     - 17,113
     - 6,958
     - 2,827
     - 18,000
     - 4 ``fakeram_256x128``

The partition is 36% over its plan, and within the specification's limit of
50,000 cells. The top is 5% under its plan. SLVT cells are 6% of the
partition and under 1% of the top, against the limit of 32%. LVT cells are
15% of the partition and 1% of the top.

3. Histogram size
=================

The partition was synthesized again at the ends of the allowed range of
``HIST_BINS``, with nothing else changed. Each bin costs about 290 cells.
The results are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``HIST_BINS``
     - Cells
     - Registers
   * - 8
     - 30,805
     - 8,574
   * - 16
     - 34,047
     - 9,037
   * - 32
     - 38,641
     - 9,908

No value in the range brings the partition to 25,000 cells. The value 8 is
nearest, at 23% over the plan.

4. Latest paths
===============

Synthesis times with a late derate of 10%, twice that of sign-off, to keep
a margin for placement. Under it, and with ideal clocks, the partition's
core clock came out about 140 ps short of 800 ps, and the top met it with
3 ps to spare. Placed from the same RTL, the partition met the core clock by
7 ps at the slow corner, with the 5% derates and ideal clocks. The longest paths
of the estimate are given in the table below, by their start, end and
number of cells.

.. list-table::
   :header-rows: 1
   :widths: 36 44 10 10

   * - Start
     - End
     - Cells
     - Level
   * - ``u_compare.cmp_error1[*]``
     - ``u_report.u_builder1.head[0..6]``
     - 22 to 24
     - lane
   * - ``u_compare.cmp_error0[*]``
     - ``u_report.u_builder0.head[0..6]``
     - 19 to 23
     - lane
   * - ``u_report.u_histogram.short_ends_q[*]``
     - ``u_report.u_histogram.g_bin[*].count_q[*]``
     - 12 to 16
     - lane
   * - ``u_config_engine.records_sent[0]``
     - ``u_config_engine.records_sent[47]``
     - 20
     - top
   * - ``u_lane*/entry_valid[*]``
     - ``u_merge_tree.u_grant.entry_ready[*]``
     - 6 to 10
     - top

The first two are the position search of the entry builders, which finds
the three lowest error bits of a 128-bit vector in one cycle.

5. Not checked
==============

The counts hold for the RTL of this run only, which was still being
written. Timing of the estimate rests on a placement model. Layout figures
come from the placement reports, and the flat timing across both levels was
not run.
