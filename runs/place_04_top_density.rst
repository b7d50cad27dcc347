..
   ============================================================================
   place_04_top_density.rst : top placement density
   ============================================================================

===================================
Run place_04: top placement density
===================================

1. Run
======

Both levels were placed again from new syntheses of the partition (34,047
cells by place_05) and of the top (17,125 cells), with the wider log-bank
channels and a top target density of 0.45.

2. Results
==========

Setup met at both levels, but the top's global-route overflow rose to
1,071. The congestion report placed most of it in two areas: the strip
just under ``u_lane6`` (x 600 to 750 um, y 75 to 105 um), and the south
edge at x 400 to 550 um, where the last raw pins meet the first truth pins.

.. code-block:: text

    Total  19657742  2853006  14.51%  6 /  2 / 1071
    [INFO GRT-9011] Tightest area (857.3, 142.5) (859.6, 144.8) um: 107% of
    what detailed routing can fill

3. Cause
========

The port registers, the truth swizzle and the repair buffers crowd against
the partition pins at a density of 0.45, while the strip as a whole is used
to about 5%. The raw words of lanes 5 to 7 also cross the strip from their
pins in the west half, over the truth distribution.

4. Fix
======

The top's target density was lowered to 0.35, so that the placer spreads
these cells over more of the strip (run place_05).

The figures before and after the fix are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place_04
     - place_05
   * - Top ``core_clk`` WNS
     - +22.0 ps
     - +33.9 ps
   * - Top lane clocks, worst
     - +151.5 ps
     - +162.7 ps
   * - Top global-route overflow
     - 1,071
     - 71
   * - Partition ``core_clk`` WNS
     - +9.7 ps
     - +6.6 ps
   * - Partition ``lane_clk`` WNS
     - +244.8 ps
     - +248.8 ps
   * - Partition global-route overflow
     - 0
     - 1

5. Worst paths left
===================

The worst paths of place_05 are listed below for the RTL. The partition's
are logic deep and have little margin left for the clock tree and routing.

.. code-block:: text

    level         slack  depth  start                                          end
    fea_lane        6.6     15  u_report.u_histogram.long_length_q[*]        u_report.u_histogram.g_bin[*].count_q[*]
    fea_lane       12.3     19  u_compare.cmp_error1[*]                      u_report.u_builder1.head[*]
    fea_lane       14.1     24  u_compare.cmp_error1[86]                     u_report.u_builder1.head[0]
    milarite_fea   33.9      8  rec_ready                                    u_output_stage.skid_data[*]

Not run or not checked: clock trees, hold (placement uses ideal clocks),
the fast corner, routing and DRC, scan chain stitching, and the IR drop of
either grid. The SLVT share was 6.8% of the partition's cells and 5.7% of
the top's.
