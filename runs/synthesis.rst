..
   ============================================================================
   synthesis.rst : first synthesis of both levels
   ============================================================================

======================
First synthesis counts
======================

1. Run
======

Both levels were synthesized by ``make synth-lane synth-top`` at the slow
corner (SS, 0.63 V, 100 C) against their functional constraints. LVT, RVT
and SLVT cells were mixed, registers were kept by name and polarity, and
the instantiated clock gates were kept. The sources were commit ``f55fc3b``
with one lane file, ``rtl/lane/fea_lane_report.sv``, still being edited in
the working tree. The top was synthesized with ``fea_lane`` as an instance,
so its count holds its own cells only. ``HIST_BINS`` was 16.

2. Cell counts
==============

The counts of the two levels are given in the table below. Cells and area
leave out the macros, and areas are in um2.

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 13 28

   * - Level
     - Cells
     - Registers
     - Area
     - Plan
     - Macros
   * - ``fea_lane``
     - 34,009
     - 9,037
     - 5,187
     - 25,000
     - 3 ``fakeregfile_128x64``
   * - ``milarite_fea``
     - 17,074
     - 6,958
     - 2,825
     - 18,000
     - 4 ``fakeram_256x128``

The partition is 36% over its plan and within the specification's limit of
50,000 cells. The top is 5% under its plan. The threshold mix is given in
the table below, as shares of the cells.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - LVT
     - RVT
     - SLVT
   * - ``fea_lane``
     - 22%
     - 66%
     - 12%
   * - ``milarite_fea``
     - 1%
     - 98%
     - 1%

Both levels stay under the limit of 32% SLVT.

3. Histogram size
=================

The partition was synthesized again at both ends of the allowed range of
``HIST_BINS``, with nothing else changed. A bin costs 350 to 430 cells. The
results are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``HIST_BINS``
     - Cells
     - Registers
   * - 8
     - 30,584
     - 8,574
   * - 16
     - 34,012
     - 9,037
   * - 32
     - 39,529
     - 9,908

No value in the range brings the partition to 25,000 cells. The value 8 is
nearest, at 22% over the plan.

4. Latest paths
===============

Synthesis times with a late derate of 10%, twice that of sign-off, to keep
a margin for placement. Under it the top met the core clock by 3 ps, and
the partition came out 124 ps short with ideal clocks. Placed from the same
RTL, the partition met the core clock by 7 to 24 ps at the slow corner,
with the 5% derates and ideal clocks. The longest register paths are given
in the table below by start, end and number of cells.

.. list-table::
   :header-rows: 1
   :widths: 36 44 10 10

   * - Start
     - End
     - Cells
     - Level
   * - ``u_compare.cmp_error1[*]``
     - ``u_report.u_builder1.head[*]``
     - 17 to 23
     - lane
   * - ``u_compare.cmp_error0[*]``
     - ``u_report.u_builder0.head[*]``
     - 15 to 23
     - lane
   * - ``u_report.u_histogram.short_ends_q[*]``
     - ``u_report.u_histogram.g_bin[*].count_q[*]``
     - 14 to 19
     - lane
   * - ``u_lane*/entry_valid[1]``
     - ``u_merge_tree.u_grant.entry_ready[*]``
     - 10 to 13
     - top

The builder paths are the search for the three lowest error bits of a
128-bit vector in one cycle. The partition input ``entry_ready`` reaches
the enables of the entry port's 96 data registers through 7 cells without a
register of its own, against the rule that every partition input is
registered first. It misses its budget by 250 ps with ideal clocks before
repair, and meets it after placement.

5. Not checked
==============

The counts hold for this RTL only, which was still being written. The
synthesis timing rests on a placement estimate. Flat timing across both
levels was not run.
