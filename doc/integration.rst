..
   ============================================================================
   integration.rst : notes for the chip integrator
   ============================================================================

=================
Integration notes
=================

1. Hand-off
===========

The block is handed over as the top ``milarite_fea`` with its eight placed
copies of ``fea_lane``. The views are built by the Makefile from the
repository's own files and are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Merged layout of the top with the partitions and SRAMs
   * - LEF
     - Abstract of the top, and of the partition for reference
   * - Liberty
     - Timing views of the top at SS and FF, each written in a session of
       its own
   * - Netlist
     - Verilog netlist of each level after routing
   * - SPEF
     - Extracted parasitics of each level
   * - SDC
     - Constraints by mode (``func``, ``shift``) and level
   * - Pin order
     - The south-edge pin order, generated from the rule in the
       specification, section 6.2

2. Clocks and resets
====================

``core_clk`` enters at the middle of the south edge and must come from the
chip spine with its own driver, which the budgets count. Each ``lane_clk{k}``
comes from its DSP lane beside that lane's raw pins. ``scan_clk``,
``scan_en``, ``test_mode`` and ``core_rst_n`` are on the west edge. In
functional mode ``test_mode`` and ``scan_en`` must be tied or driven to 0.

Each reset may be asserted at any time and must last at least 4 cycles of its
clock. Deassertion is synchronized inside the block. A lane reset leaves the
other lanes and the core running.

3. Port timing
==============

Raw taps are timed from their lane clock at the pin (380 ps input). Truth,
command and record ports are timed from the mean arrival of ``core_clk`` at
the block's registers (interface, section 2.2), so the chip-level budget must
take the block's insertion delay into account: the sign-off reports give it.

4. Power
========

The block is fed over bump pads on M9, at a pitch of 35 um or less over the
partitions and the log banks. The block's static drop budget is 3% per rail,
of which 0.5% is used inside the partition and 2.5% at the top.

5. Test
=======

The block has sixteen scan chains at the top (specification, section 8.2),
shifted at 100 MHz on ``scan_clk`` with ``test_mode`` and ``scan_en`` at 1.
