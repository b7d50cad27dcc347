..
   ============================================================================
   cts_08_clock_slew.rst : clock slew at the truth pin registers
   ============================================================================

===================================
Top clock slew at the typical corner
===================================

1. Failure
==========

The release 1.3 sign-off of the top failed ``clocks`` on two items, the
same in both modes:

.. code-block:: text

   fail slew/func/TT: 73.552 ps (at most 60), u_truth_dist.pin_data[22]$_DFF_P_/CLK; 2 of 7557 pins over
   fail slew/shift/TT: 73.552 ps (at most 60), u_truth_dist.pin_data[22]$_DFF_P_/CLK; 2 of 7557 pins over

The limit is the sign-off's clock-pin slew at the typical corner for ASAP7.
The release layout is that of run U6. Run U11 is the same layout with the
input port buffers restored after the routed balance, so its clock tree is
the release's. Figures below name the run they were read on.

2. Cause
========

Every register clock pin of run U11 was read at TT and SS from the routed
database and its extracted parasitics (one timer session a corner). The
two pins over the limit hang on one leaf of the truth gate's local tree:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Clock pin
     - TT
     - SS
     - Leaf
   * - ``u_truth_dist.pin_data[22]``
     - 69.3 ps
     - 80.8 ps
     - ``clk_tree_u_truth_gate_0_l0``
   * - ``u_truth_dist.pin_data[23]``
     - 63.6 ps
     - 75.7 ps
     - the same
   * - next worst, ``pin_start``, ``pin_valid``
     - 56.7 ps
     - 69.7 ps
     - the same

The leaf is a ``BUFx12f`` in SLVT, the strongest leaf cell, with 28 sinks
and 283 um of wire (53 fF). Its sinks span 170 um (half perimeter of their
box), because the planned tree splits a gate's sinks into leaves by count
alone, and the truth gate's 85 local registers follow their input pins
along the die edge. The routed balance does not touch local trees and no
repair had resized the leaf, so the tree builder put the driver there.
Nine other leaves spanned 105 to 159 um; the worst of them read 51.6 ps at
TT. Over all 7,577 register and macro clock pins of U11 the TT slew lay
below the SS slew, at 0.68 to 0.96 of it.

3. Fix
======

A leaf group whose sinks span more than ``tree_leaf_reach`` (100 um at the
top; unset in the partition, whose layout is unchanged) is halved across
its longer spread until every part fits. The top then has 259 leaves
instead of 235. The routed balance logs the worst register clock-pin slew
over its two corners after each round, and names every pin above 68 ps at
SS, which is 60 ps at TT by the largest TT-to-SS ratio of U11.

The change also met a fault in the trunk balance at the clock-tree stage:
a head whose delay buffer had been taken out again and that still came
after the ceiling was taken for one with a buffer to remove, and the stage
stopped. Such a head is now left as it is.

4. Result
=========

Run U12 is the layout of the fixed flow (commit d429c30, the balance's
slew report without its macro filter), laid out at eight threads from the
placement and netlist of U11. The partition's layout is byte-identical to
release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - U6 or U11
     - U12
   * - Worst register clock-pin slew, TT (own read)
     - 69.3 ps (U11)
     - 42.6 ps
   * - Worst register clock-pin slew, SS, in the routed balance's log
     - not logged (80.8 ps by own read of U11)
     - under 68 ps (only the log banks' macro pins, 105 to 115 ps, above)
   * - Top registers, SS (clock report)
     - 290.3 to 342.8 ps (U6)
     - 284.7 to 343.5 ps
   * - Skew across levels, SS, into and out of the partitions
     - +92.8 and -82.9 ps (U6)
     - +87.2 and -82.4 ps
   * - Skew across levels, FF
     - +70.7 and -60.7 ps (U6, worst path of each end only)
     - +64.7 and -65.2 ps
   * - Core trunk at the lane gates, SS
     - 239.0 to 262.7 ps (23.7 ps, U6)
     - 239.2 to 252.8 ps (13.6 ps)
   * - Crossing leaves after the routed balance
     - 331.2 to 342.3 ps (U11)
     - 326.7 to 343.6 ps
   * - Flow ``core_clk`` setup and hold at the end (SS and FF)
     - +11.9 ps, +4.3 ps (U11)
     - 0.0 ps, +3.6 ps

The split leaves are lighter and therefore earlier, so the routed balance
found 104 early crossing leaves in its first round (93 in U11) and left
its earliest crossing register at 326.7 ps, 6.7 ps under its aim. The skew
into the partitions still fell, because the latest partition registers came
earlier with the narrower lane-gate spread.

The sign-off was run on U12 with ``--only clocks,electrical,slack`` (four
jobs, its own folder). ``slack`` passed 42 of 42 items, with setup +6.1 ps
at SS (``rec_ready`` into ``u_output_stage.slot_valid[0]``) and hold
+8.1 ps at FF. ``electrical`` passed every design item and failed only on
its pending row, which must now be removed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 3265 s
           fail pending/*: nothing fails under the pending row milarite_fea:electrical: remove the row
   PASS  slack        42 of 42 items passed, 3266 s

``clocks`` likewise passed every design item, the TT slew among them:

.. code-block:: text

   FAIL  clocks       34 of 35 items passed, 8363 s
           fail pending/*: nothing fails under the pending row milarite_fea:clocks: remove the row

Both pending rows are removed. On run
U11 (same placement, the release's trees) ``--only macros,routing`` passed
both checks:

.. code-block:: text

   PASS  macros       11 of 11 items passed, 2606 s
   PASS  routing      5 of 5 items passed, 3948 s

A whole top sign-off of U12 was started at 15:13 UTC with eight jobs,
beside the runs above. At 17:25 it had passed lock, size, structure,
design, equiv, rtl, bench (22 of 22), coverage, gatesim, crossings,
mutants, grid, lvs, placement, power, parasitics, slack (42 of 42) and
corners, and ``electrical`` failed only on its copy of the pending row.
It was still running its DRC windows, so drc, ir, clocks, sdc,
constrained, exceptions, macros, routing, levels and record had no result
from it when this record was written. Its
copy of the pending list still held the two rows removed above.

The routed top of U12 is drawn in ``runs/cts_08_u12_route.png`` (the
flow's picture stage).

5. Not checked
==============

The flow's own port-slack report (``checks/report/port_slack.tcl``) reads
``rec_ready`` into ``u_output_stage.slot_valid[0]`` at -7.8 ps of setup at
SS on U12. That report takes common-path return and the reference's
arrivals otherwise than the sign-off does (design review N5), so the
sign-off's own slack decides.
