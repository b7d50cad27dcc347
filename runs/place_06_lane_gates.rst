..
   ============================================================================
   place_06_lane_gates.rst : partition clock gates fixed at their pins
   ============================================================================

==========================================
Run place_06: lane gates at the clock pins
==========================================

1. Run
======

In place_05 the placer put the partition's core gate (``u_core_gate``) at
67.2, 85.3 um, in the middle of the registers it clocks, 90 um from the
``core_clk`` pin at the centre of the south edge. The clock plan puts each
lane gate at its clock pin, because the top's trunk ends there and the
arrivals at the eight gates must agree within 25 ps. The floorplan now
fixes every clock gate whose clock comes straight from a port in the first
free sites above that pin, and the floorplan check holds it within 5 um.
Netlists and all other settings were those of place_05.

2. Results
==========

The two gates are fixed next to their pins:

.. code-block:: text

    clock gate u_core_gate.u_icg fixed at 46.008 1.08
    clock gate u_lane_gate.u_icg fixed at 23.976 1.08

The figures before and after the change are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place_05
     - place_06
   * - Partition ``core_clk`` WNS
     - +6.6 ps
     - +23.6 ps
   * - Partition ``lane_clk`` WNS
     - +248.8 ps
     - +164.4 ps
   * - Partition global-route overflow
     - 1
     - 0
   * - Top ``core_clk`` WNS
     - +33.9 ps
     - -0.2 ps
   * - Top lane clocks, worst
     - +162.7 ps
     - +123.6 ps
   * - Top global-route overflow
     - 71
     - 83

The lane clock's worst path is the write of the status array
(``u_capture.status_q[2]`` to ``u_delay_line.status_array[126][2]``, depth
8), whose registers moved with the new placement. It keeps 164 ps. The top's
change
comes with the new partition views, which move its placement: its worst
paths are now command inputs with a 440 ps budget, which pass up to seven
gates before the packet register. The worst paths of both levels are listed
below for the RTL.

.. code-block:: text

    level          slack  depth  start                     end
    milarite_fea    -0.2      7  cmd_data[45]              u_config_engine.packet[45]$_DFFE_PP_/D
    milarite_fea     9.8     19  u_lane0/entry_valid[1]    u_merge_tree.u_grant.entry_ready[3]$_DFF_P_/D
    fea_lane        23.6     21  u_compare.cmp_error1[3]   u_report.u_builder1.head[1]$_DFF_P_/D
    fea_lane        26.0     23  u_compare.cmp_error0[10]  u_report.u_builder0.head[1]$_DFF_P_/D
    fea_lane       164.4      8  u_capture.status_q[2]     u_delay_line.status_array[126][2]$_DFFE_PP_/D

Both levels are within the first-pass targets (-40 ps on ``core_clk`` and
-42 ps on the lane clocks). Timing still uses ideal clocks and the placed
partition's views, so these figures are estimates. Clock trees, hold, the
fast corner, routing, scan stitching and IR drop were not run.
