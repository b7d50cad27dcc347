..
   ============================================================================
   specification.rst : milarite-fea design specification
   ============================================================================

=================================
milarite-fea design specification
=================================

1. Design
=========

milarite-fea is the re-encode error-position analyzer of a 1.6T FEC analyzer
chip, in ASAP7 at 1.25 GHz. The chip checks eight 200G lanes that carry a
concatenated FEC: RS(544,514) over ten-bit symbols, spread round-robin over
the lanes, and in each lane a convolutional interleaver and an extended
Hamming (128,120) inner code. The block takes the corrected RS codewords from
the RS decoder, rebuilds what each lane should have carried, and compares it
with the raw hard decisions that the DSP taps ahead of its inner decoder. For
every lane it reports error positions, burst runs in a histogram and a
classification of inner-code failures, in 256-bit records.

The ports, formats and registers are given in the interface document. This
document defines the function, the pipeline, the floorplan and the clocking.

1.1 Levels
----------

The block has two levels. One lane partition is hardened once and placed
eight times. The levels are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Level
     - Module
     - Instances
     - Macros
     - Outline
   * - Top
     - ``milarite_fea``
     - 18,000 own (plan)
     - 4 ``fakeram_256x128``, 8 ``fea_lane``
     - 909.36 x 227.34 um, M1 to M7
   * - Partition
     - ``fea_lane``
     - 25,000 (plan)
     - 3 ``fakeregfile_128x64``
     - 90.144 x 119.34 um, M1 to M6

Partition instances are ``u_lane0`` to ``u_lane7``.

``HIST_BINS``, the number of burst histogram bins per lane, sizes the
partition most. The requirements accept 8 to 32. At the first synthesis the
partition held 30,584 cells at 8 bins, 34,012 at 16 and 39,529 at 32, so no
allowed value reaches the planned 25,000, and ``HIST_BINS`` is set to 8, the
nearest. Most of the excess is one inverter per register, because the
library's scan flop drives only an inverted output, and the entry FIFO, whose
storage bits each need a hold multiplexer.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The clocks are given in the table below. The SDC clock names are the port
names.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 20 20

   * - Clock
     - Frequency
     - Period
     - Uncertainty setup / hold
     - Mode
   * - ``core_clk``
     - 1.25 GHz
     - 0.800 ns
     - 24 / 8 ps
     - func
   * - ``lane_clk0`` to ``lane_clk7`` (top), ``lane_clk`` (partition)
     - 1.1816 GHz
     - 0.8463 ns
     - 25 / 8 ps
     - func
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - 24 / 8 ps
     - shift

The lane clocks are mesochronous to each other and asynchronous to
``core_clk``. No data passes between lanes. Lane data enters the core domain
only through the delay line, whose pointer is Gray coded, and single control
bits cross through two-flop synchronizers behind a wrapper.

2.2 Modes
---------

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1 and
a clock mux at each clock root of the top (``core_clk`` and each
``lane_clk{k}``) selects ``scan_clk``. Clock muxes, clock gates,
synchronizers and SRAMs are instantiated only through wrapper modules.

2.3 Resets
----------

Each clock domain has its own reset: ``core_rst_n`` and ``lane_rst_n0`` to
``lane_rst_n7``. Assertion is asynchronous and deassertion is synchronized in
each domain at each level. Functional registers use a synchronous reset from
that synchronizer, because the ASAP7 scan flop has no asynchronous reset. A
reset lasts at least 4 cycles of its clock. Every clock gate is held open
while its domain's reset is asserted. The effect of each reset is given in the
interface document, section 8.

3. Function
===========

3.1 Superframe
--------------

A truth word is 136 RS symbols (1,360 bits) with one correction flag each.
Four truth words make one RS codeword. An alignment frame is three RS
codewords: twelve truth words, and seventeen inner codewords in each lane. A
superframe is twelve frames: 144 truth words, and in each lane 2,448 symbols,
204 inner codewords and 136 non-idle lane words. ``truth_start`` marks the
first truth word of a superframe, and a start word A marks the first lane word
of a superframe.

3.2 Truth distribution
----------------------

Truth symbol ``s`` of each truth word goes to lane ``s mod 8`` as share
symbol ``i = s div 8``, with its correction flag. A lane thus receives 17
symbols and 17 flags per valid truth word. The lane symbol stream numbers the
symbols of a superframe ``n = 17c + i``, where ``c`` counts the valid truth
words from the superframe's first (``c = 0``) to 143. Words with
``truth_valid`` low are not part of the stream and move nothing.

3.3 Interleaver
---------------

The convolutional interleaver has four branches. Symbol ``n`` goes to branch
``j = n mod 4``, and branch ``j`` delays it by ``68j`` symbols, which is
``4j`` truth words. Output symbol ``n`` of the interleaved stream is therefore
input symbol ``n - 68*(n mod 4)``, counted continuously across superframes.
Each symbol carries its correction flag through the interleaver. Because
``n mod 4 = (c + i) mod 4``, share symbol ``i`` of word ``c`` is output from
the word received ``4*((c+i) mod 4)`` valid words earlier, so the delay is 0
to 12 words and the storage is twelve words of 187 bits.

3.4 Inner codewords
-------------------

Inner codeword ``m`` of a superframe (``m`` from 0 to 203) carries the twelve
interleaved symbols ``12m`` to ``12m+11`` as its 120 data bits. Data bit
``d = 10t + b`` is bit ``b`` of interleaved symbol ``12m+t``, where bit 0 is
the symbol's least significant bit as it stands in ``truth_data``.

The inner code is the extended Hamming (128,120) code in the following bit
order. Codeword bit 0 is the overall parity. Bits 1, 2, 4, 8, 16, 32 and 64
are the Hamming parity bits. The 120 data bits occupy the remaining positions
3, 5, 6, 7, 9 and so on up to 127, in ascending order, data bit 0 at position
3. Parity bit ``2^r`` makes the XOR of every position ``p`` from 1 to 127
whose bit ``r`` is set equal to 0. Bit 0 makes the XOR of all 128 bits equal
to 0.

Each valid truth word completes one or two inner codewords in each lane,
seventeen in twelve words. Each lane therefore has two encoders and compares
two codewords per cycle at most.

3.5 Delay line and alignment
----------------------------

Each non-idle lane word is written with its status into the lane's delay line,
128 entries of 192 bits and 4 status bits, at consecutive addresses. The write
side keeps the address of the last start word that it wrote, and marks it
invalid once 128 more words have been written, because the entry is then
overwritten. A lane reset, and a disabled lane, also invalidate it. The address
crosses to the core side as held data behind a synchronized toggle.

The write side changes the held address and its valid bit together with the
toggle. A lane reset or a disable can clear the valid bit without a toggle,
and the core side then clears its own copy through the lane running level or
its own enable. The core side
takes the held data only in the core cycle after the toggle has changed at
the output of its two-flop synchronizer, and only while it accepts starts,
which is from the third core edge after the lane's enable while the lane is
out of reset. A toggle that arrives while starts are not accepted is passed
over, and the held start is not taken later without a new toggle. The held
data are therefore never sampled while they change.

The read side reads the delay line only in the core cycles in which it issues
a read, at most one per cycle. The three register files get the same read
enable and the same address, and each holds its output between reads, which
keeps the last word read at the output until the next read. While the read
side issues no read, the register files' read pins are idle.

When ``truth_start`` reaches the raw unpacker, the read side takes the stored
start address if it is valid, and from there reads the raw words in step with
the truth codewords. The lane is then aligned. If the stored start is invalid,
the lane is unaligned and compares nothing until a later ``truth_start`` finds
a valid one. An aligned lane realigns at every ``truth_start``. A superframe
holds exactly 144 valid truth words, so a 145th word without ``truth_start``
drops alignment. The codewords completed while aligned are still compared at
a realignment. After a superframe of more than 144 valid words the
interleaver holds symbols of the extra words, so the results of the codewords
that the next superframe's first 12 valid words complete are not specified.

While aligned, the read side drops alignment when a word that it needs has not
been written, or when more than 118 words are unread, as the core side counts
them from its synchronized copy of the write pointer. A raw word is needed in
the cycle in which the codeword that it ends is compared, 7 core cycles after
the truth word that completes that codeword is presented at the truth pins.

The lead of a lane is the number of non-idle words presented at ``lane_raw``
from its start word on, the start word included, before the last
``lane_clk`` edge at or before the ``core_clk`` edge after which the matching
``truth_start`` is presented, modulo 136. A lane aligns for every lead from 16
to 100 words. It
never aligns for a lead from 0 to 12, or from 119 to 135, and then counts
nothing. Leads of 13 to 15 and 101 to 118 depend on the phase of the lane
clock against the core clock, and are left open. A superframe start is only taken if it was written after the lane's
last reset ended and while the lane was enabled.

The Gray write pointer moves only by single steps. It is cleared only while
the lane is disabled, and a lane reset in mid-traffic stops writes and holds
it, so the core side never sees a multi-bit jump.

3.6 Comparison
--------------

While aligned, each truth codeword is compared with the raw codeword of the
same index. The error vector is the XOR of the two, its bit count is the
codeword's error count, and its set bits are the error positions. Each
compared codeword also gets the inner decoder's outcome from the status of
the word that ends it (interface, section 4.2), and the number of set
correction flags among its twelve symbols.

The superframe number is 0 for the first superframe after the lane aligns or
realigns to a different start, and counts up by one at each ``truth_start``
while the lane stays aligned.

After a lane's gate opens, comparison starts only at a superframe start that
reaches the interleaver at least 12 words after fresh truth has begun to
enter it, so that no stale symbol is compared. Because a start is only taken
if it was written while the lane was enabled, a large lead also delays the
first comparison. At the pins, with a valid truth word presented in every
cycle from the packet on, comparison begins at the first ``truth_start``
that is presented 40 or more cycles after the packet that enables the lane
is taken and whose raw start word is presented 20 or more lane cycles after
that packet. Where truth pauses, the rule on fresh truth above decides. It never begins at a ``truth_start``
presented fewer than 15 cycles after the packet, nor at one whose start word
was presented before the packet. At the pins of ``fea_lane`` the same rules
hold, counted from the first ``core_clk`` edge at which ``lane_enable`` is
sampled high.

When a lane is disabled, comparison stops at once. Entries already produced
are delivered, and the partition's core gate closes only when its pipeline and
entry FIFO are empty.

3.7 Failure classes
-------------------

Each compared codeword gets one failure class from its outcome ``o`` and the
count ``f`` of set correction flags among its symbols. The classes are given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Class
     - Name
     - Rule
   * - 1
     - miscorrection
     - ``o`` is corrected and ``f > 0``: the inner decoder delivered wrong
       data without flagging it
   * - 2
     - detected failure
     - ``o`` is uncorrectable, whatever ``f``
   * - 3
     - erasure miss
     - ``o`` is clean and ``f > 0``: errors passed the inner decoder
       unseen, so no erasure was flagged for the RS decoder
   * - 0
     - none
     - every other case

3.8 Burst runs
--------------

A lane's error stream is the concatenation of the error vectors of its
compared codewords, in codeword order and bit 0 first, across codewords and
cycles. A burst run is a maximal sequence of consecutive error bits in that
stream, of length ``L``. It is counted in bin ``min(L, HIST_BINS) - 1`` when it
ends, at the first compared bit that is not an error. A run that is still open
when comparison stops, by loss of alignment, a lane reset, a disable or a
realignment to a different start, is not counted.

3.9 Entries and the entry FIFO
------------------------------

Every compared codeword with an error count above 0 or a class other than 0
gives a head entry, and one with more than three errors also gives three
extension entries (interface, section 5.3). They enter the lane's entry FIFO,
32 entries deep, in codeword order. When the FIFO, as filled at the start of
the cycle, lacks room for all the entries of a codeword, that codeword's
entries are dropped and counted; the other codeword of the same cycle is
judged on its own. The FIFO sends up to two entries per cycle over the entry
port, whose registers hold up to four more.

3.10 Merge tree and log banks
-----------------------------

Seven two-input merge nodes along the strip gather the eight entry ports. The
first node of each lane adds its 3-bit lane number. Each node keeps the order
of each input and forwards as many entries per cycle as its output holds. The
root packs up to five entries into a record whenever it holds at least one
entry and the log banks can take a record.

Records go into two ping-pong log banks, each of two ``fakeram_256x128``
(256 records of 256 bits). A record passes a write register beside the RAMs
one cycle after the root offers it. One bank is written while the other is
drained to ``rec_*``. The banks swap whenever the drained bank is empty and the written
bank holds at least one record. When the written bank is full and the other
is not yet drained, the merge tree stops.

3.11 Configuration
------------------

The configuration engine takes packets from ``cmd_*`` (interface, section 6),
reaches the lane registers over a 42-bit register bus to each partition and
collects a 33-bit read return. The free-running output stage puts each
response into the record stream ahead of the log-bank drain, so a response
leaves even with every lane disabled.

The command inputs pass a command slice beside the command pins before they
reach the engine, because the 440 ps input budget leaves no time for the
wire across the strip to the engine (release 1.1 sign-off: setup -7.4 ps at
SS from ``cmd_valid`` into the engine's state register). The slice registers
``cmd_valid`` and ``cmd_data`` into a one-packet entry and drives
``cmd_ready`` from a register of its own. Ready is raised only while the
engine will be idle in the next cycle and the entry is empty, and it falls in
the cycle after a transfer by the slice's own logic, so the acceptance rules
at the pins stay those of the interface, section 6.2. The entry is always
taken by the engine in the cycle after the transfer, because ready was high
only with the engine idle, so the slice never holds a second packet. A core
reset empties the entry. Each response therefore leaves one core cycle later
than without the slice.

The output stage holds two records in two slots with a head and a tail
pointer. A slot is loaded only when one was free at the start of the cycle,
and ``rec_data`` is the head slot, so ``rec_ready`` moves only the head
pointer, the two slot valid bits and two transfer flags. The configuration
engine sees a response transfer through a register of the stage, a cycle
later. With one record taken every cycle the stage holds one record and
still sends one a cycle.

4. Pipeline
===========

The latency from the truth pins to the compare registers, outside the
interleaver, is at most 12 core cycles, because the delay lines hold 108 ns
and the neighbours use the rest. The planned stages are: pin register,
swizzle register, partition input register, symbol packer, payload gearbox,
two encoder stages and the compare register, which is 8 cycles. Runs,
histogram and classification follow the compare register and are not counted.

5. Clock gating and idle power
==============================

The free-running logic is, at the top, the configuration engine and the output
stage, and in each partition, the register target, the gate's enable register,
the lane gates' synchronizers and the synchronizer that tells the core side
whether the lane is out of reset. The top's truth registers are gated by
"any lane enabled", its merge tree and log banks by "any lane enabled or
entries held", and each lane's raw port registers by that lane's enable. In
each partition, the core logic is gated by the lane's enable or its pipeline
not being empty, and the lane-clock logic by the lane's enable, synchronized
to the lane clock. With every lane disabled, standard-cell power is at most
15% of full load.

6. Floorplan
============

6.1 Partition
-------------

The partition is 90.144 by 119.34 um (3:4). Its 4,726 um2 of cells at 8
histogram bins and the three ``fakeregfile_128x64`` (8.36 by 33.6 um each,
843 um2) fill the core at a starting utilization of 54.0%. The plan of 80 by
108 um held the planned 25,000 cells; the outline follows the synthesized
area instead (section 1.1). The die width is a whole number of 0.144 um pin
tracks, so that the partition's pins fall on the top's tracks. The three macros stand in a column of 100.8 um on the west
edge, mirrored so that their pins face east into the core. All signal pins are
on the south edge: raw words and the lane clock in the west third, truth in
the middle, the entry port and register bus in the east third, and
``core_clk`` at the centre. The gearbox sits at the foot of the macro column,
the truth path and encoders in the middle, and compare, runs and histogram in
the north-east. Signals route on M1 to M6.

6.2 Top
-------

The top is 909.36 by 227.34 um (4:1). The eight partitions stand in a row
along the north edge in lane order at a pitch of 100.224 um, which leaves
10.08 um channels. The four ``fakeram_256x128`` (16.72 by 84 um each) stand
side by side at the east end of that row. The strip of 103.68 um below the
row holds the port registers, the truth swizzle, the merge tree,
the configuration engine and the clock trunk. Signals route on M1 to M7.

All wide ports, about 3,450, are on the south edge, west to east: lanes 0 to
7 (raw word, status, clock, reset), then ``truth_valid``, ``truth_start`` and
the symbols in order with each symbol's mask bit, then records, then
commands. ``core_clk`` is at the middle of the south edge. Test ports and
``core_rst_n`` are on the west edge. The pin-order file is generated from
this rule.

7. Clock plan
=============

7.1 Core trunk
--------------

``core_clk`` runs from its pin north to the strip's north side, then along a
balanced binary trunk with three levels of equal branches to the eight
partition ``core_clk`` pins. Every node holds one buffer for each branch, so
that no buffer drives two branch wires, and the pair nodes' buffers drive the
partition pins directly. Each partition's core lane gate sits at its
``core_clk`` pin, so the trunk arrivals at the eight core lane gates must
agree within 25 ps. The stages are given in the table below, with their
lengths on the floorplan of section 6.2. The pin stage is the constraints'
driving cell for every input (``BUFx2`` in RVT) into the mux, which stands at
the pin. The timer charges that stage only with the delay that the pin's
load adds to the driving cell, because the input delay already holds the
cell's own delay. At the mux's 1.1 fF this is 4 ps at SS (23.2 ps at that
load less 19.1 ps unloaded, from the ``BUFx2`` table), and the routed top of
run U11 reads 4.0 ps nominal for the pin and 30.9 ps for the mux in one
timing report.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Cell
     - Wire
     - Derived delay at SS
   * - Pin, from the driving cell
     - ``BUFx2`` RVT (outside)
     - at the pin
     - 4 ps
   * - Clock mux, into the core and top pin buffers
     - ``AO22x2`` SLVT
     - at the pin
     - 31 ps
   * - Pin buffer to the root node
     - ``BUFx12f`` SLVT
     - 99 um M7, then 54 um M6
     - 46 ps
   * - Root node, one buffer a branch
     - ``BUFx12f`` SLVT
     - 100 um, M6
     - 36 ps
   * - Repeater
     - ``BUFx12f`` SLVT
     - 100 um, M6
     - 35 ps
   * - First-level node, one buffer a branch
     - ``BUFx12f`` SLVT
     - 100 um, M6
     - 35 ps
   * - Pair node, one buffer a partition
     - ``BUFx12f`` SLVT
     - 50 um M6, then 6 um M7
     - 26 ps
   * - Arrival at the partition pins
     -
     -
     - 213 ps

The trunk wires run on M6 (east and west) and M7 (north) under a non-default
rule of double width and double spacing. From the kit's layer values (M6
11.9 and M7 12.5 ohm/um at single width, 0.176 and 0.147 fF/um), the rule
halves the resistance; the capacitance is taken at the layer's value, since
the wider plate is offset by the wider gap. A ``BUFx12f`` repeated line then
costs 28 to 33 ps per 100 um at repeater spacings of 100 to 200 um, against
38 ps on M7 at single width and 53 ps on M5. The least delay per length falls
at spacings of 125 to 150 um, and the repeater spacing is held at 160 um or
less, so that the 153 um from the pin buffer to the root node takes no
repeater. A ``BUFx16f`` or ``BUFx24`` gains nothing at these spacings. The
clock mux is an ``AO22x2`` in SLVT, with its select and the inverted select
taken from ``test_mode``. The clock port drives the mux alone, since the
mux's input is a smaller load than a buffer's. The figures come from
``checks/clock/trunk_stages.py``, which interpolates the kit's slow-corner
tables at each stage's slew and load and adds the Elmore delay of the wire;
no OCV derate is applied.

A node buffer that drives two branch wires carries twice the load, and a
leaf buffer at each pin adds a stage. With both, the trunk was derived at
271 ps and measured at 270 ps at the partition pins on the placement
estimate. With one buffer a branch and no leaf buffer it was measured at
232 ps, and routed at 234 to 249 ps at the core lane gates (runs record
cts_05). The placement estimate takes every clock net at single-width M5
(19.3 ohm/um and 0.172 fF/um), which is slower per length than the wide
M6 and M7 of the derivation, so the 10 ps by which the estimate came under
the derivation does not come from the wire values, and it was not traced
further. The routed trunk of the release layouts reads 261.7 to 267.1 ps
at the gates with the derate (release 1.1 run, and the run of 109a59b),
which is about 249 to 254 ps nominal, 36 to 41 ps over the derivation.
In run U11 the latest gate (lane 4) is reached 215.0 ps nominal after the
mux, against 178 ps derived. Read stage by stage from one timing report,
the excess is 2.9 ps at the pin buffer, 5.1 ps at the root node, 9.7 ps at
the repeater, 11.3 ps at the first-level node, 7.4 ps at the pair node and
0.6 ps in the short wires, so it grows with each stage's wire and is not
confined to one stage. The derivation's wire model is therefore about 20%
optimistic on the routed trunk.

The core lane gate's enable comes from a free-running register beside it,
through at most three gates. The gate stands at the partition's
``core_clk`` pin, ahead of the partition's tree, while the register is
clocked at the end of it, so the enable path loses most of the tree's
insertion. The budget of that path is given in the table below, with the
figures of the partition's final layout at SS under the 5% derate
(``report_checks`` to the gate's enable pin on the routed database of
commit 109a59b, with its extracted parasitics). Every delay in the table
carries the derate, so the OCV cost is inside the figures: the late
launch tree and data path take 5% more and the early capture clock 5%
less, and the common part of the two clock paths returns 5.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps at SS
   * - Period
     - 800.0
   * - Setup uncertainty
     - -24.0
   * - Register clock after the gate clock (198.6 - 22.9)
     - -175.7
   * - Common clock path returned
     - +5.2
   * - Clock gate setup (``ICGx2`` in SLVT, library)
     - -37.5
   * - Left for the enable path
     - 568.0
   * - Register clock-to-output (``SDFHx2``, 7.9 fF)
     - 181.2
   * - One inverter and its wire
     - 33.3
   * - Slack (the timer's, from unrounded stages)
     - 353.6

With three gates of about 35 ps each in place of the one inverter, the
enable path would keep about 280 ps. Earlier revisions of this section
took 155 ps of gate setup and 40 ps of OCV from a first estimate; the
library's setup of the gate cell is 37.5 ps at this slew, and the derate
costs about 21 ps on this path.

7.2 Insertion delay
-------------------

Insertion is counted at the slow corner from the pin with its driving cell,
as late arrivals under the constraints' 5% OCV derate, since the targets are
given with OCV. Skew across levels is taken path
by path: on every timing path between a top register and a partition
register, in either direction, the capturing register's clock arrival less
the launching register's. The limits are given in the table below, with the
budget that the trunk of section 7.1 leaves for each region.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - Limit
     - Budget
   * - Trunk at the eight core lane gates
     - within 25 ps
     - 224 ps at the pins (213 ps derived, with the derate)
   * - Partition registers and delay-line read ports
     - 595 ps, skew 100 ps across levels
     - the trunk plus the partition's own insertion P
   * - Top registers and log-bank macros
     - 350 ps, skew 80 ps
     - own trunk, 171 to 174 ps at the region points
   * - Lane port registers, partition lane registers, write ports
     - 595 ps, skew 100 ps
     - none from the core trunk

Every figure of the table is a late arrival at SS with the derate. Routed,
the trunk reaches the lane gates at 239.0 to 264.5 ps across runs U5 to U7
(runs record cts_07), 41 ps over its derivation at the late end, and the
partition's own P is 142.1 to 164.6 ps with the derate (release 1.2). The
worst routed trunk and the worst P together give 429.1 ps, against the
595 ps limit, and run U6 reads the partition registers at 379.2 to
427.0 ps. The routed trunk's excess over its derivation is spread over
every stage below the mux (section 7.1). Its change from route to route,
which the window below allows 15 ps for, is the measured spread of runs U1
to U7 at the gates (runs record cts_07, section 3), traced there to the
signal wires routed beside the trunk on M6.

The partition's own insertion P is counted from its ``core_clk`` pin,
driven as at the top by the trunk's pair-node ``BUFx12f``. Its core tree is
planned by level. The core lane gate (``ICGx8DC`` in SLVT) and the
interleaver's word gate sit at the pin, beside a ``BUFx6f`` head for the
free registers. Below each, the sinks are counted in register loads, a
delay-line read port counting as 26. The loads are split into leaves of 26,
the leaves into mid groups of eight and the mid groups into top groups of
three. Each of these counts is rounded to the nearest whole number, and the
groups of one level share their members as evenly as the rounding allows,
so a group can hold one member more or less than its nominal size. A top
buffer stands 0.3 of the way from its gate to its group's centre, and mid
and leaf buffers at their sinks' centre. The nets above the leaves take the
wide rule on M5 and M6.

The buffers of each branch are counted in the table below. The counts of
each level are those that the clock-tree stage reports, and the group sizes
are those of the routed partition of release 1.2 (commit 20e6cd4).

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 20 20 22

   * - Branch
     - Sinks
     - Register loads
     - Top buffers
     - Mid buffers
     - Leaf buffers
   * - Core lane gate
     - 5,050, three of them read ports
     - 5,125
     - 8, seven with three mid buffers and one with four
     - 25, 22 with eight leaves and three with seven
     - 197, 190 with 26 registers, three with 27 and four sharing the
       three read ports and 26 registers
   * - Word gate
     - 2,552
     - 2,552
     - 4, each with three mid buffers
     - 12, ten with eight leaves and two with nine
     - 98, 94 with 26 registers and four with 27
   * - Free head
     - 116
     - 116
     - 1
     - 1
     - 4, each with 29 registers

The stages of the path to the latest register of the core lane gate's
farthest group are given in the table below. That group takes no delay
buffer. It hangs from the one top buffer with four mid buffers, whose
92 um wire to the farthest of them makes the top stage the slowest. The
figures are late arrivals at SS on the routed partition of release 1.2
with its extracted parasitics and the pin driven by ``BUFx12f``, without
and with the 5% derate. Each stage runs from the cell's input to the next
cell's input, so it holds the cell and the net that the cell drives. The
wire column gives that net's routed length and the distance from the
driver to the next pin on the path.

.. list-table::
   :header-rows: 1
   :widths: 24 22 10 24 10 10

   * - Stage
     - Cell
     - Fan-out
     - Wire
     - Nominal (ps)
     - Derated (ps)
   * - Pin, from the trunk's pair node
     - ``BUFx12f`` SLVT (outside)
     - 3
     - 7 um net
     - 4.5
     - 4.7
   * - Core lane gate
     - ``ICGx8DC`` SLVT
     - 8
     - 74 um net, 38 um to the top buffer
     - 32.1
     - 33.7
   * - Top buffer
     - ``BUFx24`` SLVT
     - 4
     - 123 um net, 92 um to the mid buffer
     - 53.8
     - 56.5
   * - Mid buffer
     - ``BUFx16f`` SLVT
     - 8
     - 40 um net, 13 um to the leaf buffer
     - 35.5
     - 37.2
   * - Leaf buffer
     - ``BUFx12f`` SLVT
     - 26 registers
     - 30 um net, 5 um to the register
     - 23.9
     - 25.2
   * - Register clock pin
     -
     -
     -
     - 149.8
     - 157.3

The word gate's and the free head's trees are smaller and nearer the pin,
so on the placement estimate they came 44 to 53 ps before the core lane
gate's farthest group, and the core groups near the pin came up to 35 ps
early. The port registers sit at the south edge in those early groups.
``BUFx4f`` delay buffers of about 15 ps each are therefore placed ahead of
the word gate and the free head, then ahead of each mid and leaf buffer
whose latest register would still come at or before the farthest group
with one more of them. The farthest group is left as built. The tree holds
52 delay buffers, three ahead of the word gate, three ahead of the free
head, 20 ahead of core mid buffers, 23 ahead of core leaf buffers and three
ahead of free leaf buffers. They are chosen on the placement estimate, and
routed they overshoot the farthest group slightly. The core lane gate's
latest register, behind a delayed leaf, comes at 151.6 ps, and the word
gate's latest at 156.7 ps, which is the partition's late end. Routed, the
partition registers come at 135 to 157 ps nominal and 142 to 165 ps with
the derate, and every port register lies within 10.3 ps of the mean. The
tree builder gave 167 to 182 ps and 175 to 191 ps. The constraints'
``BUFx2`` driving cell charges the two gates' clock inputs much more slowly
than the trunk does, so the partition's own sign-off reads the registers 31
to 36 ps later than these figures.

Every top register on a crossing path must stand within 100 ps of the
partition registers on its paths, and every top register and log bank at
350 ps or earlier. The top's sinks therefore take a trunk and trees of
their own, which are not balanced against the partitions.

The top trunk starts at a ``BUFx12f`` of its own beside the clock mux, so
that it pays neither the pin buffer's wire to the strip's north side nor a
node near the partition root. It rises 50 um to the strip's centre line and
runs east to a tap at the middle of the sinks' span, with one repeater on
the way, then over a tap node and two half nodes of one buffer a branch to
four region points on the centre line. The region points stand 140.5 um
apart, at the centres of four equal regions between the 2nd and 98th
percentiles of the sinks' x positions. Each region point holds the copies of
each region gate that have registers in that region (``ICGx8DC`` in SLVT,
with the original gate's enable and test enable), and a ``BUFx12f`` head for
the region's free registers. The registers on paths between the levels
(those that launch into a partition input or capture from a partition
output, 3,948 cells found by the timer) take copies and heads of their own,
apart from the other registers of the region. The log banks take a gate copy
of their own, which stands under the banks, 3 um below their row. Below each
copy or head, a planned tree of equal levels reaches the sinks as in the
partition: leaves of 26 register loads (a log bank counting as 26), a mid
level of up to eight leaves, and a top level only where a head would drive
more than six mid buffers. Every net above the leaves, and the leaves of the
log banks, takes the wide rule on M5 and M6.

The stages are given in the table below, as late arrivals at SS with the
derate from the routed layout of run U6 (runs record cts_07, with its
extracted parasitics). Each delay includes the wire into the next cell.
The path is the one to the latest top register, through the crossing copy
of the truth gate in region 1.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 13 13

   * - Stage
     - Cell
     - Wire
     - Delay
     - Arrival
   * - Pin and clock mux
     - ``BUFx2`` RVT (outside), ``AO22x2`` SLVT
     - at the pin
     - 36.6
     - 36.6
   * - Top pin buffer to the repeater
     - ``BUFx12f`` SLVT
     - 93 um, M7 then M6
     - 22.2
     - 58.8
   * - Repeater to the tap node
     - ``BUFx12f`` SLVT
     - 94 um, M6
     - 31.7
     - 90.5
   * - Tap node, one buffer a branch
     - ``BUFx12f`` SLVT
     - 144 um, M6
     - 34.7
     - 125.2
   * - Half node to the region point
     - ``BUFx12f`` SLVT
     - 75 um, M6, six loads
     - 48.5
     - 173.7
   * - Two delay buffers of the balance
     - ``BUFx4f`` SLVT
     - at the gate copy
     - 51.2
     - 224.9
   * - Gate copy to three mid buffers
     - ``ICGx8DC`` SLVT
     - 115 um net
     - 25.2
     - 250.1
   * - Mid buffer to seven leaves
     - ``BUFx16f`` SLVT
     - 125 um net
     - 34.5
     - 284.6
   * - Leaf buffer, one step slower in the routed balance
     - ``BUFx12f`` RVT
     - 81 um net, 27 registers
     - 54.0
     - 338.6
   * - Register clock pin
     -
     -
     - 4.2
     - 342.8

The four region points come at 171.0 to 173.7 ps. Below them, the deepest
tree that the balance leaves undelayed (the truth gate's copy of region 1,
626 registers) reaches its latest register 157 ps later, at 330.5 ps, and
the log banks come at 331.2 to 335.4 ps. Eight region points of 70 um were
also laid out (run U1). Their extra node level cost about 30 ps at the
region points and gained less on the shorter wires below them.

The window for the top registers on crossing paths follows from the
partition registers on those paths. In run U6 at SS the partition registers
that capture from the top come at 381.4 to 419.7 ps and those that launch
into it at 383.3 to 412.7 ps. With 5 ps of margin and a further 15 ps for
the trunk's movement between routes of one plan, a top register that
launches into a partition must come at 339.7 ps or later, one that
captures from a partition at 332.7 ps or later, and every top register at
345 ps or earlier. The trees are balanced toward that window in two steps.
At the clock-tree stage, ``BUFx4f`` delay buffers are placed ahead of each
head whose earliest register comes more than 40 ps ahead of the latest
register first built, or more than 15 ps for a crossing tree, on the
placement estimate corrected by one global route. Because that estimate
misjudges single trees by 18 to 41 ps, the crossing trees are then brought
into the window on the routed layout. Each leaf of a crossing tree whose
earliest register comes before 333.4 ps (the release 1.2 partition's
413.4 ps less 80 ps) takes the first of a list of steps that reaches it
without taking its latest register past 345 ps, in three rounds on
extracted wires. The steps are a slower leaf cell (``BUFx12f`` in LVT or
RVT, ``BUFx10`` or ``BUFx8``) and then a delay cell ahead of the leaf, from
6 to 57 ps. In run U6 the crossing registers come at 331.7 to 342.8 ps and
the other top registers at 290.3 to 330.5 ps. On the worst path of each
partition register the skew across levels is +83.9 ps into the partitions
and -75.8 ps out of them at SS, and +70.7 and -60.7 ps at FF. Counted over
every launching register of each end, it is +92.8 and -82.9 ps at SS: the
configuration engine's packet registers, which launch into the partitions'
register requests, were left in the local trees, because the crossing
trees take only the worst launching register of each partition input and
the worst capturing register of each output. The paths into the
partitions therefore keep 7.2 ps to the limit, and less than the margins
ask for. The core
trunk's arrivals at the eight lane gates spread by 23.7 ps at SS, against
6.5 to 25.0 ps across the routes of runs U1 to U7 (runs record cts_07,
section 3).

Skew across levels pairs the late arrivals at SS of the two registers of
each path, with no common-path return, as the clock report reads them.

Hold across levels is budgeted in the table below from flat timing of run
U6, both levels with their extracted parasitics
(``checks/flat/crossing_hold.tcl``). Each row is the worst hold path of its
direction and corner, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Into a partition, SS
     - Into a partition, FF
     - Out of a partition, SS
     - Out of a partition, FF
   * - Launch clock, early
     - 284.4
     - 200.9
     - 349.5
     - 235.5
   * - Clock-to-output and data path
     - 306.5
     - 153.5
     - 108.3
     - 78.9
   * - Capture clock, late
     - 404.0
     - 281.7
     - 337.2
     - 230.9
   * - Hold time and uncertainty
     - -9.7
     - 8.4
     - 13.5
     - 10.6
   * - Slack
     - 196.7
     - 64.3
     - 107.1
     - 72.8

The worst path into a partition runs from the truth share register
``u_truth_dist.share_mask[135]`` to lane 7's interleaver, and the worst path
out from a lane's entry port to the merge tree's first level. Paths into a
partition are captured later than they are launched, so they take hold
delay at the top, which the routed repair places with the other hold
buffers in the strip.

The top's port budgets (milarite-fea interface, section 2.2) count from the
mean clock arrival of the top's own registers at each corner, on
``core_clk`` and, in shift mode, on ``scan_clk``. The partition registers
and the log-bank macros are left out of that mean, because the neighbours
balance their clocks to the top's registers, whose 350 ps insertion limit is
the chip's. The reference is the top register nearest the mean. Its late
arrival counts for setup and its early arrival for hold, at inputs and
outputs alike. Flat timing of both levels takes the same reference as the
top's own timing, so a port path that stays in the top reads the same slack
in both, within the difference between their parasitics. Paths between a
top register and a partition register are timed with the clock arrivals of
both levels.

7.3 Lane clocks
---------------

Each lane clock runs from its pin to a gated local tree for its raw port
registers and to its partition's ``lane_clk`` pin, where a second gate sits.
The raw port registers' hold against the pin-referenced tap budget falls as
their insertion grows, as derived at the end of this section. Each of the
sixteen lane gates has a two-flop synchronizer and an enable register on the
ungated lane clock beside it. These are the lane-clock gates; the core lane
gates of section 7.1 are the eight gates on ``core_clk``.

The lane clocks are built by the tree builder, with no planned stages, since
their 595 ps limit leaves room. Their stages are given in the table below
for the nearest and the farthest lane from its pins (lanes 0 and 6), as
measured at SS with the derate on the routed top of commit 109a59b, with
its extracted parasitics (``report_checks`` with the full clock path).
The buffers ahead of the mux take the clock from the pin to the lane's port
registers, which stand where the placer put them, at up to a few hundred
um from the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Stage
     - Cells
     - Lane 0 (ps)
     - Lane 6 (ps)
   * - Pin, from the driving cell
     - ``BUFx2`` RVT (outside)
     - 10.0
     - 13.8
   * - Buffers to the lane clock mux
     - ``BUFx12f``, ``BUFx8`` SLVT
     - 2 stages, 42.6
     - 4 stages, 118.5
   * - Lane clock mux
     - ``AO22x1`` or ``AO22x2`` SLVT
     - 31.9
     - 49.3
   * - Buffers to the port gate
     - ``BUFx4`` to ``BUFx12f`` SLVT
     - 3 stages, 83.2
     - 3 stages, 89.6
   * - Port gate
     - ``ICGx2`` SLVT
     - 24.3
     - 29.3
   * - Local tree to the raw port registers
     - two levels, ``BUFx12f`` and ``BUFx8``
     - 57.0
     - 65.1
   * - Arrival at a raw port register
     -
     - 249.0
     - 365.6

The partition's ``lane_clk`` pin is reached from the mux through one more
buffer, at 102.0 ps (lane 0) and 206.5 ps (lane 6) at SS, and the
partition's lane-clock gate and tree follow it. In the same run's clock
report, every lane clock reaches its sinks and write ports at 246.8 to
367.0 ps at SS, with 5.3 to 12.6 ps of skew inside each lane, against the
limits of 595 ps and 100 ps.

The taps' minimum input delay is 380 ps, equal to their maximum, because the
DSP launches each tap 380 ps after the lane clock at its pin, early and late
alike. The input delay takes no derate, and a tap shares no path with its
lane clock, so there is no common-path return. With d the tap's delay from
its pin to a raw port register's data pin and L the register's clock
arrival from the lane clock pin, both nominal, the register holds its data
while the first condition below holds and captures it in time while the
second holds.

.. code-block:: text

    380 + 0.95 d           >=  1.05 L + 8 + h
    380 + 1.05 d + 25 + s  <=  846.3 + 0.95 L

Here 8 and 25 ps are the lane clocks' hold and setup uncertainties, and h
and s the register's hold and setup times at its slews. The taps were
measured on the routed top of release 1.2 (commit 20e6cd4) with its
extracted parasitics, in the functional mode. The timer read them by the
library tables with the derate alone, as the sign-off does, from its
arrivals and slacks at the raw port registers' pins and ``report_checks``
from each worst tap. The figures are given in the table
below, where 0.95 d and 1.05 L are the derated arrivals that the timer
reports.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - SS
     - FF
   * - Raw port register clock, 1.05 L
     - 272.2 to 358.2 ps
     - 174.0 to 240.7 ps
   * - Least tap delay as built, 0.95 d
     - 62.6 ps (``lane_raw1[51]``)
     - 32.3 ps (``lane_raw1[51]``)
   * - Least tap delay without the hold buffers, 0.95 d
     - 2.3 ps (``lane_raw1[22]``)
     - 1.3 ps (``lane_raw1[22]``)
   * - Hold buffers' delay on one tap
     - 23.1 to 217.0 ps, median 66.3 ps
     - 11.4 to 106.8 ps, median 33.0 ps
   * - Worst tap hold slack
     - +170.0 ps (``lane_raw1[49]``)
     - +226.4 ps (``lane_raw1[67]``)
   * - Worst tap hold slack less its hold buffers' delay
     - +94.3 ps
     - +191.9 ps
   * - Worst tap setup slack
     - +235.0 ps (``lane_raw6[25]``)
     - +369.7 ps (``lane_raw6[25]``)

The hold repairs of the clock-tree and route stages placed 3,583 hold
buffers on 1,315 of the 1,568 taps (2,114 ``BUFx2`` and 1,459 ``BUFx4`` in
RVT, and ten others). They stand at the registers' data pins, a median of
0.4 um from the register and at most 296 um. The delay costs setup as much
as it adds late. The worst setup tap, ``lane_raw6[25]``, carries six
of them for 241.7 ps of its late delay and keeps +235.0 ps.

A tap as short as the shortest (0.95 d of 2.3 ps) holds without added
delay while 1.05 L + h is 374.3 ps or less. The shortest taps are in lane
1, whose registers are clocked by 274.9 ps at SS, and the lanes clocked
latest have the longest taps, 116 ps or more without the buffers in lanes
4 to 7. Without its buffers the worst tap would still hold by about 94 ps
at SS. That figure leaves out the buffers' load, but by this reading none
of the added delay is needed. The repairs work on the router's own timing,
which reads early data faster and late data slower than the tables do, to
forecast sign-off. On the final database that timing reads the taps of
lanes 5 to 7 short of setup by up to 33.6 ps (``lane_raw6[65]``). The top's
sign-off of the same release, with its own extraction, reads the taps at
+170.4 ps hold and +241.6 ps setup at SS, and +226.5 ps and +374.1 ps at
FF.

8. Power and test
=================

8.1 Power grid
--------------

The partition grid uses M1 rails and M5 and M6 straps, with its supply pins
on M6. The top grid uses M7 to M9 and joins the partitions' M6 pins from M7.
It is fed over bump pads on M9 at a pitch of 35 um or less over the
partitions and the log banks. The static drop limit of 3% per rail is shared
as 0.5% in the partition, which is fed over all its M6 straps, and 2.5% at the
top, where the current of the whole block flows. IR analysis takes 3.5 mW for
each ``fakeregfile_128x64`` and 5 mW for each ``fakeram_256x128``.

The bumps are 16 um pads at 33.408 by 32.4 um for each rail, VDD and VSS
offset by half a pitch both ways, over the whole die (27 columns by 7 rows
a rail), and they stand in the layout as M9 supply pins. The partition
pitch of 100.224 um is three bump pitches and nine M7 pitches, so every
partition sees the same grid: a VDD column 8.35 um west of its centre line
and a VSS column 8.35 um east of it. Each bump column carries four M9
straps of 1.8 um with 2.2 um gaps, M8 has 1.8 um straps in pairs every
5.6 um, and M7 pairs of 0.544 um every 11.136 um straddle each partition's
centre line. In the strip M5 runs at 5.4 um, because its via stacks, not
the bumps, set the drop under the south-edge input buffers. About 10 pads
share a partition's 71.5 mA, 7.2 mA each, and the path from the bumps to a
partition's M6 pins costs about 5 mV. The bumps also cover the strip of top
logic, since a strip column fed only from the partition row would add about
12 mV.

8.2 Scan
--------

Scan flops replace every functional flop except synchronizers. Chains stay on
one clock tree each. Each partition has four core chains and one lane chain
(``scan_in[3:0]`` and ``scan_in[4]``). At the top, chain ``k`` (0 to 7) runs
through lane ``k``'s raw port registers and then the lane chain of
``u_lane{k}``, and chain ``8+k`` runs through a share of the top's core
registers and then the four core chains of ``u_lane{k}``. No chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test
enable.
