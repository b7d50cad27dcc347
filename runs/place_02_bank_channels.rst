..
   ============================================================================
   place_02_bank_channels.rst : log-bank channels and the reset wire
   ============================================================================

==========================================
Run place_02: log-bank channels too narrow
==========================================

1. Run
======

This run added timing repair at placement and a global-route probe of the
placed cells (not kept) with a layer adjustment of 0.25. The partition was
placed from its second synthesis (33,301 cells) and the top from its first.
The log banks stood 5.04 um apart, each with its pins facing west.

2. Results
==========

The partition met its clocks with one global-route overflow at the pin side
of the delay-line column. The top missed in two ways. The raw
``core_rst_n`` failed its 800 ps bound to the partitions in the east:

.. code-block:: text

     slack  depth  start        end
    -457.7     27  core_rst_n   u_lane7/core_rst_n
    -407.5     26  core_rst_n   u_lane6/core_rst_n
    -280.0     26  core_rst_n   u_core_reset_sync.rst_n_sync$_DFF_PN0_/RESETN

The global route overflowed 1,220 times on M2, M4 and M6, around the
channels between the log banks:

.. code-block:: text

    Total  18566637  2765569  14.90%  6 /  3 / 1220
    [INFO GRT-9011] Tightest area (856.1, 139.1) (858.4, 141.4) um: 110% of
    what detailed routing can fill

3. Cause
========

Each log bank has about 270 signal pins on its west edge in M4. In a
5.04 um channel they have about 245 vertical tracks on M3 and M5, less the
supply straps, and the hold buffers that the banks need at each input have
no rows there. The reset to ``u_lane7`` was a chain of small buffers at
about 1.4 ps a micron over 800 um.

4. Fix
======

Every log bank got a 10.08 um channel on its west side, the same as the
partition channels, and the top grew to 933.12 x 233.28 um. The run after
the fix (place_03) gave the figures below. The reset paths were rebuffered
in the same run and met with 1.4 ps to spare. They remain the top's longest
wires and are watched in every run.

The figures before and after the fix are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place_02
     - place_03
   * - Top ``core_clk`` WNS
     - -457.7 ps
     - -25.2 ps
   * - Top global-route overflow
     - 1,220
     - 87
   * - ``core_rst_n`` to ``u_lane7``
     - -457.7 ps
     - +1.4 ps

The worst path of place_03 was ``rec_ready`` to
``u_config_engine.cmd_ready`` (depth 9), an input with a 440 ps budget. The
area of place_03 was not recorded.
