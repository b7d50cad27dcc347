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
     - about 820 x 205 um, M1 to M7
   * - Partition
     - ``fea_lane``
     - 25,000 (plan)
     - 3 ``fakeregfile_128x64``
     - about 80 x 108 um, M1 to M6

Partition instances are ``u_lane0`` to ``u_lane7``.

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

When ``truth_start`` reaches the raw unpacker, the read side takes the stored
start address if it is valid, and from there reads the raw words in step with
the truth codewords. The lane is then aligned. If the stored start is invalid,
the lane is unaligned and compares nothing until a later ``truth_start`` finds
a valid one. An aligned lane realigns at every ``truth_start``. While aligned,
the read side drops alignment when a word that it needs has not been written,
or when so many words are held that unread words would be overwritten.

The lead of a lane is counted in non-idle lane words, from its start word at
``lane_raw`` to the lane cycle in which the matching ``truth_start`` is at the
truth pins, modulo 136. A lane aligns for every lead from 24 to 100 words. It
never aligns for a lead from 0 to 4, or from 130 to 135, and then counts
nothing. A superframe start is only taken if it was written after the lane's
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
enter it, so that no stale symbol is compared. At the pins, comparison begins
at the first ``truth_start`` presented 40 or more cycles after the packet
that enables the lane is taken, and never at one presented fewer than 15
cycles after.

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
when comparison stops, by loss of alignment, a lane reset or a disable, is
not counted.

3.9 Entries and the entry FIFO
------------------------------

Every compared codeword with an error count above 0 or a class other than 0
gives a head entry, and one with more than three errors also gives three
extension entries (interface, section 5.3). They enter the lane's entry FIFO,
32 entries deep, in codeword order. When the FIFO lacks room for all the
entries of a codeword, that codeword's entries are dropped and counted. The
FIFO sends up to two entries per cycle over the entry port.

3.10 Merge tree and log banks
-----------------------------

Seven two-input merge nodes along the strip gather the eight entry ports. The
first node of each lane adds its 3-bit lane number. Each node keeps the order
of each input and forwards as many entries per cycle as its output holds. The
root packs up to five entries into a record whenever it holds at least one
entry and the log banks can take a record.

Records go into two ping-pong log banks, each of two ``fakeram_256x128``
(256 records of 256 bits). One bank is written while the other is drained to
``rec_*``. The banks swap whenever the drained bank is empty and the written
bank holds at least one record. When the written bank is full and the other
is not yet drained, the merge tree stops.

3.11 Configuration
------------------

The configuration engine takes packets from ``cmd_*`` (interface, section 6),
reaches the lane registers over a 42-bit register bus to each partition and
collects a 33-bit read return. The free-running output stage puts each
response into the record stream ahead of the log-bank drain, so a response
leaves even with every lane disabled.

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
stage, and in each partition, the register target, the gate's enable register
and the lane gates' synchronizers. The top's truth registers are gated by
"any lane enabled", its merge tree and log banks by "any lane enabled or
entries held", and each lane's raw port registers by that lane's enable. In
each partition, the core logic is gated by the lane's enable or its pipeline
not being empty, and the lane-clock logic by the lane's enable, synchronized
to the lane clock. With every lane disabled, standard-cell power is at most
15% of full load.
