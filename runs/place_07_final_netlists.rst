..
   ============================================================================
   place_07_final_netlists.rst : both levels on the final netlists
   ============================================================================

=================================================
Runs place_07 and place_08: final netlists placed
=================================================

1. Runs
=======

Both levels were placed from the syntheses of the complete RTL at
``HIST_BINS`` = 8: the partition with 30,491 cells (4,726 um2 of cells and
three register files of 843 um2) and the top with 17,086 own cells. Timing
is at the slow corner with 5% derates, the clock uncertainties of the
specification, scan flops and the instantiated clock gates, on ideal clocks.
The top reads the placed partition's views, and ``core_rst_n`` has its
1600 ps bound.

The outlines were derived again from these netlists before place_07. The
partition is 90.144 x 119.34 um (W:H 0.755) and starts at 54.0%
(5,569 um2 of cells and macros in a core of 10,308 um2). The top is
909.36 x 227.34 um (4:1), with eight partitions at a pitch of 100.224 um
(10.08 um channels), the log banks at the east end and a strip of 103.68 um
below the row.

2. Results of place_07
======================

The partition met both clocks with no global-route overflow. The top met its
clocks, but its global route overflowed 888 times, on the horizontal layers
only:

.. code-block:: text

    M2     3206253   505865   15.78%   2 / 0 / 286
    M4     3065102   825519   26.93%   2 / 0 / 340
    M6     2055824   580539   28.24%   1 / 0 / 261
    Total 18844380  2759445   14.64%   5 / 1 / 888

The congestion report placed about 800 of them in the band from 90 to 105 um,
just under the partition pins, between x = 450 and 750 um.

3. Cause
========

The cells that meet the partition pins are placed hard against the row, and
the buses between them run east and west in the same band. Nets that cross
x = 620 um above y = 75 um come mostly from the merge tree (``g_second[0]``
under ``u_lane3`` to the root under ``u_lane6``, and ``g_first[2]``), the
partitions' entry ports, the register bus and the raw words of lanes 5 to 7.
About 1,100 repair buffers stand among them under ``u_lane6``. At a density
of 0.35 the band fills, while the strip as a whole holds 5% of cells. The
same placement routed without timing shows 79 overflows, so the timed route,
which keeps the critical nets straight, brings the rest.

4. Fix
======

The top's target density was lowered to 0.25, and global placement of both
levels now runs routability driven with a routing target per level: 0.8 at
the top, 1.0 (as before) in the partition. Trials on the place_07 database
showed each change alone leaving part of the overflow (density 0.25: 42;
routing target 0.8: 3, with ``core_clk`` at -20.8 ps). Together they gave
4. The partition's results did not change.

The figures before and after the fix are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place_07
     - place_08
   * - Top ``core_clk`` WNS
     - +17.5 ps
     - +30.1 ps
   * - Top lane clocks, worst (``lane_clk6``)
     - +143.8 ps
     - +144.6 ps
   * - Top TNS
     - 0
     - 0
   * - Top global-route overflow
     - 888
     - 4
   * - Top placed utilization
     - 48.0%
     - 48.0%
   * - Partition ``core_clk`` WNS
     - +13.5 ps
     - +13.5 ps
   * - Partition ``lane_clk`` WNS
     - +202.4 ps
     - +202.4 ps
   * - Partition global-route overflow
     - 0
     - 0
   * - Partition placed utilization
     - 61.4%
     - 61.4%

The 4 remaining overflows lie at the foot of the channel west of the second
log bank (835.6, 136.8 um), at 101% of what detailed routing can fill.

5. Worst paths left
===================

Both levels meet the first-pass targets (-40 ps on ``core_clk``, -42 ps on
the lane clocks). The worst paths of place_08 are listed below for the RTL.
The partition's leave little margin for the clock tree and routing.

.. code-block:: text

    level          slack  depth  start                                      end
    fea_lane        13.5     17  u_compare.cmp_error0[35]                   u_report.u_builder0.head_fields[42]
    fea_lane        17.8     15  u_report.u_histogram.long_length_q[22][0]  u_report.u_histogram.g_bin[0].count_q[6]
    fea_lane        26.7      5  entry_ready                                u_report.u_port.entry_data[80]
    milarite_fea    30.1      8  rec_ready                                  u_config_engine.cmd_ready
    milarite_fea    38.4      7  cmd_data[44]                               u_config_engine.packet[44]

``core_rst_n`` reaches ``u_lane7`` with 409.6 ps left of its 1600 ps bound,
and ``u_lane0`` with 1,304.5 ps.

6. Checks
=========

The floorplan checks of both levels passed (partition 16 and 20 items, top
14 and 19), and both test cases were detected. The placed partition netlist
was proved equivalent to the RTL. The early sign-off passed lock, placement
(taps), exceptions, constrained and sdc at both levels.

Not run or not checked: clock trees, hold (placement uses ideal clocks), the
fast corner, routing and DRC, scan chain stitching, and IR drop. The gated
clock nets wait for their trees (the partition's core gate drives 5,052
loads, the top's truth gate 2,997). The partition's views give ``scan_out``
no timing arcs, so the top does not time the scan outputs.
