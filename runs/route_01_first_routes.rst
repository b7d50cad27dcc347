..
   ============================================================================
   route_01_first_routes.rst : first clock trees, routes and GDS
   ============================================================================

==========================================
Runs route_01 to route_05: first routed levels
==========================================

1. Runs
=======

Both levels were taken from the synthesized netlists through scan stitching,
clock trees, global and detailed routing, repair on extracted wires, fillers
and the GDS merge (``make layout-lane layout-top``). The stages aim at the
sign-off reading of the router, and repair setup at the slow corner and
hold at the fast one. Slacks below are the final stage's own report on the
extracted routes (``reports/6_final_summary.txt``), worst of both corners;
the sign-off figures are in ``runs/signoff.csv``. The partition takes about
two minutes from synthesis to its views, the top about six.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 15 15

   * - Run
     - Level
     - Change
     - Setup WNS
     - Hold WNS
   * - route_01
     - fea_lane
     - first pass
     - +69.2 ps
     - +6.0 ps
   * - route_01
     - milarite_fea
     - first pass, trunk from the mux near the pin
     - -88.3 ps
     - +1.8 ps
   * - route_02
     - milarite_fea
     - log-bank write register, buffer beside the core clock mux
     - -157.5 ps
     - +1.1 ps
   * - route_03
     - milarite_fea
     - trunk repeaters, trunk nets kept as built, port buffers
     - -166.3 ps
     - -6.6 ps
   * - route_04
     - milarite_fea
     - hold repair only after global routing (trial)
     - -109.0 ps
     - -3.7 ps
   * - route_05
     - fea_lane
     - partition data outputs at a 580 ps top share, port buffers
     - +24.0 ps
     - -4.5 ps
   * - route_05
     - milarite_fea
     - skid register loaded without ``rec_ready``, with route_04
     - -54.7 ps
     - +2.4 ps

2. Failing paths, causes and fixes
==================================

In route_01 the top missed by 320 ps at the clock-tree stage on the merge
root's record into the log-bank RAMs. The RAMs ask 50 ps of hold at every
input, and the hold buffers landed on the long paths from the root across
the strip::

    u_merge_tree.u_root.out_count[0]$_DFF_P_/QN  ...  hold34976 .. hold34981
    u_log_banks.u_bank0_high.u_macro/wd_in[126]      slack -288.9

The RAM inputs now come from a write register beside the RAMs. Admission
stops one record earlier for it, and the bench passes unchanged.

The core clock mux (an OA222 cell) had been moved to the trunk's root node
and drove the port's long wire, for 150 to 210 ps. It now stays at its pin
and drives a buffer beside it. The tree builder also rebuilt the wire north
and added three buffers before the mux; the trunk's nets are now kept as
built.

In route_03 the worst paths ran from ``rec_ready`` into the 255 enables of
the output stage's skid register, and from the partitions' ``entry_valid``
through the merge grant, each with five to six hold buffers from the
clock-tree stage. At the fast corner those hold buffers proved unneeded
(+131 ps of hold slack on the grant). Hold is now repaired only on global
routes and on extracted wires (route_04). The skid register now loads only
while it is empty, so ``rec_ready`` reaches only the 256 output-register
enables; the record order and timing at the port are unchanged. The
partition's data outputs come straight from registers, so the partition
keeps 196 ps for their drive and the top 580 ps for the grant and the
response mux (route_05).

3. Left open
============

The top still misses by 55 ps on ``rec_ready``. Its input budget leaves
360 ps, and the top's clock insertion of about 550 ps at the slow corner
costs 5% on each side of every path, so the port needs five hold buffers
that the setup path then carries. The insertion is over the clock plan's
350 ps because the top's trees are balanced against the partitions' own
225 ps on top of the trunk's 320 ps. The per-region clock report gives the
figures by region. The trunk's stages are BUFx12f cells at about 25 ps each;
none of the tree builder's settings tried (cluster sizes of 20 to 40, slew
aims of 45 and 55 ps, larger buffers, wide-wire rules) brought the
partition's own insertion below 215 ps.

4. Whole sign-off of route_05
=============================

Both levels of route_05 were built in ``build/layout_f`` and judged with
``signoff run ... -D layout=build/layout_f --record``. The partition passed
25 checks and failed one: setup at SS misses by 57.4 ps on the register-bus
inputs (``reg_req_write`` into the register target), where the input
carries four fast-corner hold buffers. IR drop is 0.40% against 0.5% with
the core straps at 2.7 um; at 5.4 um it read 1.24%. Its mutant draw stays
open at 25 of 30.

At the top, DRC, LVS, crossings, electrical, power and the bench pass. Setup
at SS misses by 120.9 ps on ``rec_ready`` (the layout's own report read
-36.7 ps), shift-mode hold is met after the shift-mode stage, and the
static VDD drop is 2.66% against 2.5% at partition 5. The excerpts are in
``runs/signoff_fea_lane.txt`` and ``runs/signoff_milarite_fea.txt``.

The flat checks on the same layouts give the following figures.

.. code-block:: text

    flat timing func SS  setup  -140.8 ps  rec_ready -> u_config_engine.state[2]
    flat timing func SS  hold   met (worst +19.6 ps lane clocks, core +38.3 ps at FF)
    flat timing shift    hold   -476.9 ps (SS), -295.1 ps (FF) on the partitions'
                                lane-to-core crossings into scan flops' D pins
    clock report SS      top registers 515.7 to 549.2 ps (limit 350), skew 33.5 ps
                         partition registers 544.1 to 572.0 ps (limit 595)
                         across levels 72.2 ps (limit 100), lane gates 16.1 ps (25)
    clock report FF      every region within its limits

The top's run also failed the check that every clocked port keeps its hold
check: route_05's shift-mode constraints cut hold on the 3,132 functional
input ports. That cut is removed from the constraints after this run, so
the next layout's shift stage repairs those ports; no layout has been built
with the corrected constraints yet. Equivalence and RTL comparison at the
top fail on the 16 partition scan inputs that the scan stitch rewires
(``signoff/pending``).
