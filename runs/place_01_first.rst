..
   ============================================================================
   place_01_first.rst : first placement of both levels
   ============================================================================

==============================
Run place_01: first placement
==============================

1. Run
======

Both levels were placed for the first time from the first complete
synthesis (partition 33,362 cells, top 17,186 cells), at the slow corner
with 5% derates and the clock uncertainties of the specification. Placement
was timing driven and followed by ``repair_design`` only. Timing uses
ideal clocks, the partition's placed Liberty view at the top, and the
typical-only SRAM views with their 10% derate, so all figures are
estimates.

The partition outline was derived from this synthesis before the run. The
planned 80.064 x 108 um outline would have started at 73% utilization
(6,020 um2 of cells and macros in a core of 8,242 um2), so the outline was
set to 93.024 x 124.2 um, which starts at 53.9%. The top grew with it to
918 x 229.5 um.

2. Results
==========

The partition met its clocks. The top missed ``core_clk`` by 410.8 ps. Its
worst paths, from the placement summary, were:

.. code-block:: text

     slack  depth  start                                     end
    -410.8     19  u_config_engine.packet[60]$_DFFE_PP_/QN   u_lane0/reg_req_write
    -333.9     25  core_rst_n                                u_lane6/core_rst_n
    -247.2     10  u_config_engine.packet[56]$_DFFE_PP_/QN   u_config_engine.response_rdata[15]$_DFFE_PP_/D
    -122.4     16  u_lane0/entry_valid[0]                    u_merge_tree.u_grant.entry_ready[6]$_DFF_P_/D

3. Cause
========

The depth of the worst paths is mostly buffers, not logic. The register
bus leaves the configuration engine, which is placed by the command pins at
the east end of the strip, and reaches ``u_lane0`` about 830 um away through
a decoder and 17 buffers. The BUFx2 and BUFx3 that the slew repair left on
the way switch with up to 167 ps of slew. The reset and the read return
cross the strip the same way. Nothing after ``repair_design`` sized or
rebuffered these wires for timing.

4. Fix
======

A ``repair_timing -setup -skip_pin_swap`` step was added to the placement
stage, before detailed placement. A trial on this database gave the figures
below.

The figures before and after the fix are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After (trial)
   * - Top ``core_clk`` WNS
     - -410.8 ps
     - +18.9 ps
   * - Top ``core_clk`` TNS
     - -8,290.9 ps
     - 0
   * - Partition ``core_clk`` WNS
     - +7.0 ps
     - +12.1 ps (run place_02)

Congestion, hold and routing were not looked at in this run.
