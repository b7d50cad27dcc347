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
copies of ``fea_lane``. ``make handoff`` builds one folder from the routed
levels, after checking every input and its stage stamps, and writes a
generated manifest (``flow/manifest.py``) that gives each file's size,
checksum and the commit that made it. The folder holds the views listed in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - Databases
     - The routed partition and top, as ``.odb`` and DEF
   * - GDS
     - The partition, and the top merged with the partitions and the SRAM
       macros
   * - LEF and Liberty
     - The abstract of each level, and its timing views at SS, TT and FF,
       each written in a session of its own from constraints without a
       driving cell
   * - Netlists
     - The final Verilog netlist of each level
   * - SPEF
     - The extracted parasitics of each level; the kit's extraction rules
       hold one RC model, so one file serves SS, TT and FF
   * - SDC
     - The constraints of each level by mode (``func``, ``shift``), and each
       mode resolved on the routed level (``<level>.sdc`` and
       ``<level>_shift.sdc``)
   * - Pin order
     - ``pins/milarite_fea.pins``, the order of every pin along its edge
   * - Clock plan
     - ``runs/clock_report.rst`` and the picture of the clock structure

The top's timing views leave out path exceptions with ``-through`` or
``-to``, so they can be tighter than the design. The chip's timing is best
read flat from the two netlists and their parasitics, as the project's own
flat timing does. The mode constraints source the sign-off command's helper
for port budgets at the clock's mean arrival, which is not in the folder; the
resolved files hold those budgets as plain delays.

2. Pins
=======

The die is 909.36 by 227.34 um. Of its 3,443 signal pins, 3,407 are on the
south edge, in the order of the pin file: each lane's raw and status pins
and its ``lane_clk{k}`` together under that lane's partition, the truth,
command and record ports in the middle, and ``core_clk`` at the centre of
the edge (x = 454.67 um). The other 36 are on the west edge, from south to
north: ``core_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]``. The north and east edges have no
signal pins.

3. Clocks, resets and test
==========================

``core_clk`` must come from the chip's clock spine with the driver that the
constraints state (a ``BUFx2`` in RVT). It drives the clock mux at the pin
alone and enters the core trunk, which reaches the eight partitions' core
lane gates within 25 ps (specification, section 7). Each ``lane_clk{k}``
comes from its DSP lane beside that lane's raw pins and is asynchronous to
``core_clk``.

Each reset may be asserted at any time and must last at least 4 cycles of
its clock. Deassertion is synchronized inside the block. A lane reset leaves
the other lanes and the core running.

In functional mode ``test_mode`` and ``scan_en`` must be 0. For scan,
``test_mode`` is 1, every clock root selects ``scan_clk``, and ``scan_en``
selects shift. The top has sixteen chains from ``scan_in[k]`` to
``scan_out[k]``; each passes through one partition chain and then a top
segment, with a lockup latch where it leaves a partition's tree. Shift runs
at 100 MHz.

4. Port budgets
===============

The budgets by mode are given in the table below. Core-clock budgets count
from the mean arrival of ``core_clk`` at the block's registers, so the chip
must allow for the block's insertion delay, which the clock report gives.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - Functional mode
     - Shift mode
   * - ``lane_raw{k}``, ``lane_status{k}``
     - input 380 ps from ``lane_clk{k}`` at its pin
     - input 2.0 ns from ``scan_clk``
   * - ``truth_*``
     - input 400 ps from ``core_clk``
     - input 2.0 ns from ``scan_clk``
   * - ``cmd_data``, ``cmd_valid``, ``rec_ready``
     - input 440 ps from ``core_clk``
     - input 2.0 ns from ``scan_clk``
   * - ``rec_data``, ``rec_valid``, ``cmd_ready``
     - output 320 ps from ``core_clk``
     - output 2.0 ns from ``scan_clk``
   * - ``scan_in``, ``scan_out``
     - held, ``scan_en`` at 0
     - 2.0 ns in and out from ``scan_clk``

5. Power
========

The block's supplies are VDD and VSS, brought in as bump pins on M9: 16 um
square, at a pitch of 33.4 by 32.4 um over the partitions and the log banks,
with a VDD and a VSS column on either side of every partition's centre line.
The static drop budget is 3% per rail, of which 0.5% is used inside the
partition and 2.5% at the top. The power and drop figures at the workload
are those of the sign-off run named in the README's status section.

6. Open items
=============

The items that are not closed are listed in the README's status section
with their figures, and each stands in ``signoff/pending``. Timing views of
the register files and the SRAM macros are typical only, so paths through
them and their power are estimates.
