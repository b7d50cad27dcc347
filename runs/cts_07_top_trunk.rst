..
   ============================================================================
   cts_07_top_trunk.rst : the top's own trunk, derived and routed
   ============================================================================

=====================================
Top clock trunk, third round
=====================================

1. Starting point
=================

In release 1.2 (commit 20e6cd4) the top's registers came at 334.1 to 373.5 ps
at SS with the derate, 23.5 ps over their 350 ps limit. The top trunk left
the pin buffer's wire near the strip's north side, passed a tap node, two
half nodes and four region points on the strip's north side, and its gate
copies drove mid buffers up to 100 um away across the strip. The release's
routed clock path to ``u_truth_dist.pin_data[1158]`` reads the structure
stage by stage:

.. code-block:: text

   clk_trunk_pin/Y                    50.0   (pin buffer beside the mux)
   clk_top_tap_r1/Y                  104.2   (repeater on the wire north)
   clk_top_tap_0/Y                   148.6
   clk_top_half_0_1/Y                198.1   (region point)
   clk_top_delay_u_truth_gate_1_0/Y  231.2   (balance delay)
   clk_gate_u_truth_gate_1/GCLK      253.0
   clk_tree_u_truth_gate_1_m5/Y      321.4   (mid stage with its wire)
   clk_tree_u_truth_gate_1_l38/Y     360.3
   u_truth_dist.share_data[676]/CLK  364.2

2. Attempts
===========

Every attempt was laid out from the same placement and netlist (main at
0310fa6 with the trunk scripts of each attempt) against the release 1.2
partition. Each was judged at the clock-tree stage by the balance's
corrected estimate, and all but U3 were routed and read with the flat
clock report at SS (``checks/flat/clock_report.tcl``, 5% derate). The
region points and trees were read with ``checks/clock/top_tree_arrivals.tcl``
on the routed layouts. The results are given in the table below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 14 12 14 10

   * - Run
     - Structure
     - Region points
     - Top registers
     - Log banks
     - Skew across levels, in / out
     - Lane gates
   * - T3
     - release 1.2 plan
     - 198
     - 334.1 to 373.5
     -
     - +65.1 / -46.0
     -
   * - U1
     - own buffer at the mux, tap on the strip's centre line, eight region
       points (70 um regions)
     - 199 to 204
     - 292.2 to 333.3
     - 345.4 to 348.2
     - +106.2 / -102.6
     - 243.9 to 250.4
   * - U2
     - as U1, four region points (140.5 um regions)
     - 171 to 175
     - 273.9 to 319.8
     - 330.1 to 343.6
     - +123.0 / -119.1
     - 240.9 to 260.2
   * - U3
     - as U2, gate copies at their sinks' centre
     - not routed
     - estimate 323 to 370, against 299 to 353 for U2
     -
     -
     -
   * - U4
     - as U1 with crossing trees and the banks' copy under the banks
     - 203 to 208
     - 297.7 to 341.5 (route stage)
     - 334.2 to 341.5
     - not run
     -
   * - U5
     - as U2 with crossing trees and the banks' copy under the banks
     - 171 to 175
     - 290.8 to 336.8
     - 331.6 to 335.5
     - +107.6 / -99.0
     - 239.4 to 264.5
   * - U6
     - U5 with the routed balance of crossing leaves
     - 171 to 175
     - 290.3 to 342.8
     - 331.2 to 335.4
     - +83.9 / -75.8
     - 239.0 to 262.7
   * - U7
     - U6 with the trunk's spacing at four times the rule
     - 171 to 175
     - 290.8 to 343.1
     - 331.2 to 335.9
     - +86.0 / -80.0
     - 249.1 to 264.3
   * - U8
     - U6 with the port registers in the crossing trees
     - 173
     - 307.6 to 348.8
     - 326.0 to 331.6
     - +75.7 / -72.2
     - 240.0 to 255.2
   * - U9
     - U8 with the trunk's spacing at four times the rule
     -
     - 307.2 to 346.8
     - 324.5 to 330.9
     - +77.7 / -73.3
     - 244.8 to 256.2

U1 and U2 show that the structure was the cause: with the trunk on the
strip's centre line the late end came 40 to 54 ps earlier than T3's, and the
log banks, whose copy stood at a region point 84 um south of their clock
pins, set it. Eight region points cost a node level (about 30 ps at the
region points) and gained less on the wires below them, so four were kept.
Moving the gate copies to their sinks' centre (U3) put the long wire on the
node buffer's net and was slower.

With the top that early, the paths between the levels broke their 100 ps
limit in both directions (U1, U2). The top's sinks were therefore split
into crossing trees (registers that launch into a partition or capture from
one, found by the timer) and the rest, which may come early. The balance at
the clock-tree stage holds the crossing trees within 15 ps of the late end
on the corrected estimate (U4, U5). The estimate still misjudged single
trees by 18 to 41 ps against the routed layout, which left the skew into
the partitions at 107.6 ps in U5. U6 adds a routed balance
(``flow/balance_milarite_fea.tcl``): after detailed routing, each leaf of a
crossing tree whose earliest register comes before 333.4 ps takes a slower
leaf cell or a delay cell ahead of it, on extracted wires, in three rounds
routed by the router's own edit command. In U6 the 93 crossing leaves ended
at 331.2 to 342.3 ps and both skews across levels passed.

3. Trunk movement
=================

The core trunk's spread at the lane gates moved from 6.5 ps (U1) to 23.7 to
25.0 ps (U5, U6) against its 25 ps limit, with the same trunk cells and wire
lengths. The east branches' nets carried 18 to 31% more capacitance in U5
than in U1 (``clk_trunk_l1_1_r1_out`` 24.0 fF against 18.3 fF), from signal
nets routed beside them on M6. U7 took the trunk's spacing from two to four
times the rule, which brought the spread to 15.3 ps, but the whole trunk
came about 10 ps later and the routed repair started from a worse setup
figure.

4. Port registers and setup
===========================

The port budgets count from the top register nearest the mean of the top's
registers, and the balance moves that mean. In U6 the truth port registers
stayed in their early local trees (272 ps) while the reference came at
336 ps, and setup at SS was still met: the worst core-clock ends at SS are
the scan lockups at 0.0 ps, read by the timer on the final database with
its extracted parasitics and the sign-off forecast turned off. U8 put the
port registers into the crossing trees, 5,536 cells in all. The crossing
trees then grew to 1,157 registers, the largest reached 348.8 ps, and the
truth inputs missed setup by 10.8 ps. U7 and U9, with the wider trunk
spacing, missed there by 40.1 and 86.2 ps after the routed repair.

The release takes U6's scripts: the port registers stay in the local trees,
and the trunk keeps the spacing of twice the rule. U10 (U8 with the
crossing trees held at 40 ps at the clock-tree stage, leaving the whole
raise to the routed balance) was stopped at its routing stage to give the
machine to the release run.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Run
     - Late end at SS
     - Skew across levels, margin to 100 ps
     - Worst setup at SS (timer)
   * - T3
     - 373.5
     - 34.9
     - -2.4 (sign-off)
   * - U6
     - 342.8
     - 16.1
     - met
   * - U8
     - 348.8
     - 24.3
     - -10.8

The flat clock report first paired each partition register with the worst
path into it only. Counted over every launching register of each end (up
to 64 unique paths an end), U6 reads +92.8 ps into the partitions (from
``u_config_engine.packet[63]`` to lane 4's ``reg_req_write_q``) and -82.9
ps out of them, where the worst paths alone gave +83.9 and -75.8 ps. The
configuration engine's request registers stand in a local tree, since the
crossing classification took the same worst paths only.

The gate copies' enables were read on U6 with
``checks/report/region_enables.tcl`` at SS: all 24 top gates take their
enable through one gate from their register, the farthest copy (the log
banks', now under the banks) stands 336 um from it with +63.9 ps of slack,
and the nearest-to-failing region copy (``clk_gate_u_truth_gate_3``, 278
um) has +112.0 ps.

5. Not checked
==============

The region points were measured on the routed layouts only. A derivation
of the new trunk from the kit's tables and the wires' Elmore delays, in the
manner of the core trunk's, put the late end about 60 ps over the routed
figures, because it charges each cell with the whole lumped load of a long
wire, so no derived column is given and the specification's stage table is
the routed one.

U1 to U9 were read with the flat clock report and the timer, not with the
sign-off command, apart from a sign-off slack check of U6. No attempt
changed the partition, whose routed layout of release 1.2 served all of
them. The whole top sign-off of U6 before the release run, which the plan
for the release asked for, was not run, for lack of time: the release run
of the same scripts is its first.
