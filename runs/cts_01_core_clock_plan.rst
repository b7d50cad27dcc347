..
   ============================================================================
   cts_01_core_clock_plan.rst : three attempts at the top's clock plan
   ============================================================================

================================================
Runs cts_01 to cts_04: the core clock to its plan
================================================

1. Starting point
=================

In route_05 the trunk reached the lane gates at 354 to 370 ps at SS and the
top's registers sat at 500 to 549 ps, against 350 ps. The flat clock path
from ``core_clk`` to ``u_lane0/u_core_gate.u_icg`` (route_05, SS) read:

.. code-block:: text

     30.5   30.5 ^ core_clk (in)
     25.8   56.2 ^ clk_trunk_port/Y (BUFx12f_ASAP7_75t_SL)
     62.9  119.1 ^ _19956_/Y (OA222x2_ASAP7_75t_R)
     21.1  140.2 ^ clk_trunk_pin/Y (BUFx12f_ASAP7_75t_SL)
     42.7  182.9 ^ clk_trunk_root/Y (BUFx12f_ASAP7_75t_SL)
     47.4  230.3 ^ clk_trunk_l1_0_r1/Y (BUFx12f_ASAP7_75t_SL)
     41.1  271.4 ^ clk_trunk_l1_0/Y (BUFx12f_ASAP7_75t_SL)
     42.5  314.0 ^ clk_trunk_l2_0/Y (BUFx12f_ASAP7_75t_SL)
     24.1  338.0 ^ clk_trunk_leaf_0/Y (BUFx12f_ASAP7_75t_SL)
     15.2  353.3 ^ u_lane0/clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)

Behind the gate each partition added 190 to 220 ps through its core gate,
the interleaver's word gate and five to seven buffer levels. The top's tree
was balanced by the tree builder against that insertion, from one tap at
the root node.

2. Attempts
===========

Each attempt was judged at the clock-tree stage (``3_cts``, slow corner,
placement estimate of the wires), on the netlists of commit 7554ecb with the
clock mux and the SLVT gates of the next commits.

cts_01, a faster trunk and a top tree of its own
  The clock mux became an ``AO22x2`` in SLVT (24 ps in place of 63), the
  clock gates moved to SLVT (18 to 23 ps in place of 33 to 40), the trunk
  wires got a double-width, double-spacing rule on M6 and M7 with repeaters
  every 150 um, and the top's tree was built from its tap alone
  (``-clk_nets``), so that it was no longer balanced against the
  partitions. The tree builder then gave the top's two gated nets (2,996 and
  1,909 registers across the strip) eight to nine levels each behind eight
  levels from the tap: the log banks' clock pins came at 722 ps. The
  partition's own insertion did not fall either: with faster gates the tree
  builder added levels, and the deepest register stayed at 190 to 198 ps
  from the pin, whatever the cluster size (20, 32 or 48) and buffer list.

cts_02, local trees from the trunk's pair nodes
  The top's sinks were split by x among four taps beside the trunk's pair
  nodes, and each top clock gate was copied into every region that holds
  its registers (two gates into six copies), so that no gated tree spans
  the strip. The tree builder still made five levels below each tap and
  eight below each gate copy: 714 ps at the log banks. Clusters of 64 with
  ``BUFx16f`` and ``BUFx24`` gave 688 ps.

cts_03, local trees built by hand
  The same taps and gate copies, with the trees built by the flow: sinks
  split in halves across their longer spread until 24 or fewer remain, a
  buffer at each group's centre, then groups of 8 and 4 buffers. Three
  stages reached every register, but the estimated wires of the upper
  levels took 80 to 110 ps each, and the gate copies hung behind a tap's
  own three levels: 937 ps at the log banks.

cts_04, a shallower partition and no port buffer, routed
  The interleaver's word gate (2,552 registers) became a sibling of the
  core lane gate on the partition's free clock, with the core gate's enable
  folded into its own, and the clock port drove the mux directly. Both
  levels were routed with the tree structure of route_05. The flat clock
  report (``make clock-report``) read, at SS and FF:

  .. code-block:: text

      SS FAIL top registers and macros  5872 sinks  insertion 441.8 to 483.9 ps (limit 350)  skew 42.1
      SS PASS partition core registers 61744 sinks  insertion 448.8 to 468.5 ps (limit 595)
      SS PASS core, top to partition paths 3192 paths  skew -30.6 to 14.6 ps (limit 100)
      SS PASS core, partition to top paths  832 paths  skew  -3.3 to 26.5 ps (limit 100)
      SS PASS core trunk at the lane gates     8 sinks  insertion 288.6 to 292.5 ps  skew 3.9 (limit 25)
      FF PASS top registers and macros  5872 sinks  insertion 292.1 to 314.8 ps  skew 22.7
      FF PASS partition core registers 61744 sinks  insertion 291.7 to 306.5 ps

  Against route_05 the top's registers came 58 to 65 ps earlier, the
  partitions' 95 to 104 ps earlier and the trunk 65 to 77 ps earlier. The
  partition now adds 160 to 180 ps behind its pin, within the 179 ps budget
  of specification section 7.2 at its early end only.

3. What limits it
=================

The stages ahead of the first trunk node take 105 ps at the placement
estimate (pin 34, port buffer 28, mux 24, pin buffer 20), and each trunk
stage 41 to 44 ps, so the pair nodes arrive at 279 ps. The top's registers
stand 100 to 300 um east of those nodes, beside the log banks, and no
local tree of the flow or the tree builder brought them under 300 ps from
a node. A top register at 350 ps or less and a partition register within
100 ps of it cannot both hold while the partition adds 190 ps behind a
trunk of 270 ps: that needs the trunk at about 150 ps and the partition at
about 150.

The layout therefore keeps route_05's structure (one tap at the root node,
the top's tree balanced against the partitions), with the faster mux, the
SLVT gates and the trunk's wiring rule of cts_01 and the changes of cts_04.
With the trunk at 289 to 293 ps at the lane gates and 160 to 180 ps inside
the partition, the top's registers, balanced to within 100 ps of the
partitions' on every crossing path, come 92 to 134 ps over 350 ps at SS.
The top's insertion limit stays open, with its figure in the clock report.
