..
   ============================================================================
   cts_05_clock_plan_by_levels.rst : trunk, top trees and partition tree
   ============================================================================

==============================================
Runs cts_05: the core clock planned by levels
==============================================

1. Starting point
=================

On commit 918ed11 (layout of the baseline sign-off of this record's first
day), the flat clock report read at SS, with the constraints' 5% derate:

.. code-block:: text

    FAIL top registers                 5868 sinks  insertion  457.5 to  479.3 ps (limit 350)  skew 21.9
    PASS partition core registers     61744 sinks  insertion  478.7 to  505.3 ps (limit 595)
    PASS core, top to partition paths  3192 paths  skew    5.2 to   40.9 ps (limit 100)
    PASS core trunk at the lane gates     8 sinks  insertion  319.8 to  331.0 ps  skew 11.2

The trunk took 315 ps to the partition pins against the 271 ps of its
derivation, the partition added 150 to 175 ps behind its core lane gate,
and the top's tree, balanced against the partitions, took 320 ps below its
tap, through a gate placed in the middle of the strip and five buffer
levels of one fan-out each across 575 um of sinks.

2. Attempts
===========

Each attempt was built from the baseline's placed top (``2_place``) and
judged at the tree stage on the placement estimate, then routed with the
shift repair and final stage, and read with the flat clock report against
the baseline's routed partition. The figures in the table below are
nominal arrivals at SS (the derates taken off in a copy of the report);
with the 5% derate each is about 5% higher.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Run
     - Change
     - Top registers
     - Partition registers
     - Skew across levels
   * - A (tree stage)
     - one buffer a branch at each trunk node, no leaf buffer, mux at the pin
     - 423 to 438
     - pins at 232
     - not routed
   * - E
     - A, a top trunk to four region points, gate copies and planned trees
     - 267 to 343
     - 390 to 413
     - -140 to +138
   * - P
     - E, with the partition's planned tree (``planned_tree`` 1)
     - 265 to 339
     - 327 to 389
     - -79 to +81
   * - G
     - E, trees delayed to within 20 ps of the latest
     - 299 to 343
     - 389 to 407
     - -102 to +102
   * - I
     - E, trees whose earliest sink is 40 ps ahead delayed up to the latest
     - 298 to 333
     - 397 to 422
     - -101 to +116
   * - K
     - I, delayed trees allowed 8 ps past the latest
     - 308 to 349
     - 386 to 415
     - -86 to +89

A cut the trunk by 38 ps at the pins. The per-branch buffers carry half the
load of a two-branch node, and the leaf stage is gone; the routed trunk then
came at 234 to 256 ps at the core lane gates, within 2 to 14 ps of the new
derivation of 242 ps, against 35 to 50 ps over it before.

E found why the local trees of cts_01 to cts_03 came at 688 to 937 ps: the
tree builder placed the two top gates at the trunk and spread each gate's
2,996 and 1,903 registers over 575 um, which it crossed with chains of
single-fan-out buffers, and the log banks' clock pins, 84 um from the
nearest row, were driven on single-width M5. With a gate copy in each
region, two levels below it and the wide rule on the upper nets and the
bank leaves, every top tree came within 75 to 135 ps of its region point.

P met every limit of the clock report, nominal, but its 57 ps of skew
inside the partition left the partition's port registers off the mean: 36
output ends of ``reg_rsp_rdata`` missed shift-mode hold by up to 6 ps, with
13 to 23 ps of functional setup to pay for a buffer, and two scan inputs
missed functional hold by 7 and 9 ps, which the routed repair did not
mend. It stays off (``planned_tree`` 0 in ``flow/fea_lane.tcl``).

G to K traded the top's late end against the skew across levels. Between
routes of the same plan the trunk's arrivals at the gates moved by up to
15 ps, which moved the partitions with them.

3. What limits it
=================

With the tree builder's partition tree, the partition registers come at
about 390 to 415 ps nominal, or about 410 to 440 ps with the derate that
the targets carry. A top register on a crossing path must then come at 310
to 340 ps or later, and every top register at 350 ps or earlier, which
leaves a window narrower than the 20 to 35 ps spread inside the top's
larger trees. Both limits hold together only with a partition tree faster
by about 25 ps at its late end that keeps its port registers at the mean,
which neither the tree builder nor the planned tree of P gave. The layout
therefore takes the plan of K with the delayed trees held 5 ps short of the
latest (``top_balance_raise`` -5), which was meant to keep the top's
insertion limit and leave only the skew across levels over its limit. It
did not keep it: the release 1.1 run (195a6dd) measured the top's registers
at 316.2 to 354.9 ps at SS with the derate, 4.9 ps over the 350 ps limit,
and the skew across levels at -103.2 to +114.7 ps (runs record release_1_1).

4. Not checked
==============

The attempts were judged with the flat clock report and the flow's own
timing reports; only K was read by the sign-off's slack and electrical
checks. The shift-mode scan inputs into the partitions missed hold by up
to 56 ps at FF in a single-corner reading of K, where the shift stage,
with both corners loaded, saw them met.
