..
   ============================================================================
   interface.rst : ports, formats and registers of milarite-fea
   ============================================================================

==============================
milarite-fea interface
==============================

This document gives what is seen at the ports of ``milarite_fea`` and of its
lane partition ``fea_lane``: every port, the data and status formats, the
record stream, the configuration packets and every register. The function
behind the ports (interleaver, inner code, alignment, burst runs and
classification) is defined in the specification, section 3. Where two requests
can meet on one address or resource, the outcome is stated here.

1. Conventions
==============

Bit 0 of every bus is its least significant bit. A transfer on a valid/ready
channel takes place on a rising clock edge at which both valid and ready are
high. A valid/ready sender holds its data and valid until the transfer. Times
are in core cycles (0.800 ns) unless a lane cycle (0.8463 ns) is named.

``HIST_BINS`` is the number of burst histogram bins per lane. It is a
parameter of ``fea_lane`` with the value 8 (specification, section 1.1), and
the register map below is written for any value from 8 to 32.

2. Top-level ports
==================

2.1 Port list
-------------

The ports of ``milarite_fea`` are listed in the table below. ``k`` runs from
0 to 7. All ports are synchronous to the clock named in the table, except the
clocks, the reset inputs and the test ports.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.25 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, at least 4 core cycles
   * - ``lane_clk{k}``
     - in
     - 1
     -
     - Lane ``k`` clock, 1.1816 GHz, from the DSP
   * - ``lane_rst_n{k}``
     - in
     - 1
     - async
     - Lane ``k`` reset, active low, at least 4 lane cycles
   * - ``lane_raw{k}[191:0]``
     - in
     - 192
     - ``lane_clk{k}``
     - Raw hard decisions of lane ``k`` (section 4)
   * - ``lane_status{k}[3:0]``
     - in
     - 4
     - ``lane_clk{k}``
     - Word status of lane ``k`` (section 4.2)
   * - ``truth_data[1359:0]``
     - in
     - 1360
     - ``core_clk``
     - Corrected RS symbols, symbol ``s`` in bits ``10s+9`` to ``10s``
   * - ``truth_mask[135:0]``
     - in
     - 136
     - ``core_clk``
     - Bit ``s`` is set when the RS decoder corrected symbol ``s``
   * - ``truth_valid``
     - in
     - 1
     - ``core_clk``
     - The truth word is valid in this cycle
   * - ``truth_start``
     - in
     - 1
     - ``core_clk``
     - With ``truth_valid``, the first truth word of a superframe
   * - ``rec_data[255:0]``
     - out
     - 256
     - ``core_clk``
     - Record (section 5)
   * - ``rec_valid``
     - out
     - 1
     - ``core_clk``
     - A record is offered
   * - ``rec_ready``
     - in
     - 1
     - ``core_clk``
     - The capture buffer takes the record
   * - ``cmd_data[63:0]``
     - in
     - 64
     - ``core_clk``
     - Configuration packet (section 6)
   * - ``cmd_valid``
     - in
     - 1
     - ``core_clk``
     - A packet is offered
   * - ``cmd_ready``
     - out
     - 1
     - ``core_clk``
     - The packet is taken
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz, used only in shift mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` at every clock root, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - 16
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs

2.2 Timing budgets
------------------

The external budgets are given in the table below. Core-clock budgets count
from the mean clock arrival at the registers. The lane tap budget counts from
the lane clock at its pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Budget
     - Reference
   * - ``lane_raw{k}``, ``lane_status{k}``
     - input 380 ps
     - ``lane_clk{k}`` at its pin
   * - ``truth_*``
     - input 400 ps
     - ``core_clk`` mean arrival
   * - ``cmd_data``, ``cmd_valid``, ``rec_ready``
     - input 440 ps
     - ``core_clk`` mean arrival
   * - ``rec_data``, ``rec_valid``, ``cmd_ready``
     - output 320 ps
     - ``core_clk`` mean arrival
   * - ``scan_in``, ``scan_out``
     - 2.0 ns in and out
     - ``scan_clk``

2.3 Modes
---------

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are
1, every clock root selects ``scan_clk`` and every scan flop shifts. Shift mode
gives no functional behaviour.

3. Lane partition ports
=======================

Every input of ``fea_lane`` is registered inside the partition before it is
used, and every output leaves a register. The ports are listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock from the trunk
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, synchronized inside
   * - ``lane_clk``
     - in
     - 1
     -
     - Lane clock
   * - ``lane_rst_n``
     - in
     - 1
     - async
     - Lane reset, synchronized inside
   * - ``lane_enable``
     - in
     - 1
     - ``core_clk``
     - Lane enable from the configuration engine
   * - ``lane_raw[191:0]``
     - in
     - 192
     - ``lane_clk``
     - Raw word from the top's port register
   * - ``lane_status[3:0]``
     - in
     - 4
     - ``lane_clk``
     - Word status from the top's port register
   * - ``truth_data[169:0]``
     - in
     - 170
     - ``core_clk``
     - The lane's 17 truth symbols, share symbol ``i`` in bits ``10i+9`` to ``10i``
   * - ``truth_mask[16:0]``
     - in
     - 17
     - ``core_clk``
     - Correction flag of share symbol ``i``
   * - ``truth_valid``
     - in
     - 1
     - ``core_clk``
     - Share valid
   * - ``truth_start``
     - in
     - 1
     - ``core_clk``
     - Share of the first truth word of a superframe
   * - ``reg_req_valid``
     - in
     - 1
     - ``core_clk``
     - Register request
   * - ``reg_req_write``
     - in
     - 1
     - ``core_clk``
     - 1 for a write, 0 for a read
   * - ``reg_req_addr[7:0]``
     - in
     - 8
     - ``core_clk``
     - Register address (section 7.2)
   * - ``reg_req_wdata[31:0]``
     - in
     - 32
     - ``core_clk``
     - Write data
   * - ``reg_rsp_valid``
     - out
     - 1
     - ``core_clk``
     - Read return, one pulse for each request
   * - ``reg_rsp_rdata[31:0]``
     - out
     - 32
     - ``core_clk``
     - Read data, 0 for a write
   * - ``entry_data[95:0]``
     - out
     - 96
     - ``core_clk``
     - Entry slot 0 in bits 47 to 0, slot 1 in bits 95 to 48
   * - ``entry_valid[1:0]``
     - out
     - 2
     - ``core_clk``
     - Slot valid; slot 1 is valid only with slot 0
   * - ``entry_ready``
     - in
     - 1
     - ``core_clk``
     - The merge tree takes every valid slot
   * - ``entry_next[1:0]``
     - out
     - 2
     - ``core_clk``
     - Slot valid bits after a transfer in this cycle
   * - ``lane_active``
     - out
     - 1
     - ``core_clk``
     - The partition's core gate is open
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan enable
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode
   * - ``scan_in[4:0]``
     - in
     - 5
     - ``scan_clk``
     - Chains 0 to 3 on the core clock, chain 4 on the lane clock
   * - ``scan_out[4:0]``
     - out
     - 5
     - ``scan_clk``
     - Chain outputs, driven low until the chains are stitched

The register bus carries one request at a time. The configuration engine
issues the next request only after the read return of the last one.
``reg_rsp_valid`` follows every request by exactly 6 cycles, a ``CONTROL``
clear to a lane with its gate closed included. The request is registered at
the partition's pins.

A core reset cancels a request in flight. ``reg_rsp_valid`` falls at the
first ``core_clk`` edge after ``core_rst_n`` is asserted and stays low during
the reset. A response not yet presented when ``core_rst_n`` is asserted is not
given, and the next pulse answers the first request made after the reset. A request presented during the reset or in the 4 cycles after
it may be lost, and the configuration engine sends none then.

The entry port moves both valid slots in one transfer. Slot 0 holds the
lane's older entry. ``entry_next`` gives the slots that the port will hold
after a transfer in the current cycle, or in the next cycle if it is empty,
so that the registered merge grant can judge a port whose slots change. ``entry_data`` carries no lane number: the first merge
node adds it (section 5.3).

4. Lane words
=============

4.1 Word pairs
--------------

Two lane words carry three inner codewords of 128 bits. Codeword bit ``p`` is
bit ``p`` of the extended Hamming codeword (specification, section 3.4). The
placement of the three codewords ``3q``, ``3q+1`` and ``3q+2`` is given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Word
     - ``lane_raw`` bits
     - Content
   * - A
     - 127 to 0
     - codeword ``3q``, bits 127 to 0
   * - A
     - 191 to 128
     - codeword ``3q+1``, bits 63 to 0
   * - B
     - 63 to 0
     - codeword ``3q+1``, bits 127 to 64
   * - B
     - 191 to 64
     - codeword ``3q+2``, bits 127 to 0

Non-idle words alternate A, B. A word A that is marked as a start carries
codeword 0 of a superframe in bits 127 to 0. A superframe is 136 non-idle
words (68 pairs, 204 codewords), so every superframe starts on a word A. The
lane behaviour for a sequence that breaks the A, B alternation or places a
start on a word other than a superframe's first is not specified.

A lane slip inserts extra word pairs ahead of a start word, so that the start
comes more than 136 non-idle words after the previous one. The slipped start
is taken like any other. The lane compares the current superframe in full
from its old start, and at the next ``truth_start`` it realigns to the new
start if the lead (specification, section 3.5) is still one that aligns. The
lane then stays aligned, so ``ALIGN_COUNT`` does not count the slip, and the
superframe number restarts at 0. If the slip takes the lead to one that never
aligns, the lane drops alignment at that ``truth_start``, as at any start that
it cannot take. A start that comes fewer than 136 words after the previous
one, because words were lost, is not specified.

4.2 Status codes
----------------

``lane_status`` gives the kind of word and the inner decoder's outcome for
each codeword that the word ends. Outcomes are 0 (clean), 1 (corrected) and 2
(uncorrectable). The sixteen codes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Code
     - Word
     - Meaning
   * - 0
     - idle
     - No codeword bits; the word is dropped
   * - 1 to 6
     - A
     - ``code = 1 + 2*outcome + start``: outcome of codeword ``3q``, start
       set for the first word of a superframe
   * - 7 to 15
     - B
     - ``code = 7 + 3*outcome(3q+1) + outcome(3q+2)``

The outcome of codeword ``3q+1``, which ends in word B, is given by word B.

5. Record stream
================

5.1 Record kinds
----------------

Every record is 256 bits. Bit 255 gives its kind: 0 for an entry record and 1
for a response record.

5.2 Entry record
----------------

An entry record holds one to five entries in slots 0 to 4. Slots are filled
from slot 0 upwards, so an empty slot is never followed by a full one. The
fields are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 255
     - 0, entry record
   * - ``240+3i+2`` to ``240+3i``
     - Lane number of slot ``i``, 0 for an empty slot
   * - ``48i+47`` to ``48i``
     - Entry of slot ``i``; an empty slot is 48 zero bits

5.3 Entries
-----------

Each compared codeword with at least one bit error, or with a failure class
other than none, gives one head entry. A codeword with more than three bit
errors also gives three extension entries, which follow its head entry in the
lane's order. The head entry is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 47
     - 0, head entry
   * - 46 to 45
     - Failure class: 0 none, 1 miscorrection, 2 detected failure, 3 erasure
       miss (specification, section 3.7)
   * - 44 to 37
     - Bit error count, 0 to 128
   * - 36 to 29
     - Superframe number, modulo 256 (specification, section 3.6)
   * - 28 to 21
     - Codeword index in the superframe, 0 to 203
   * - 20 to 14
     - Position of the lowest error bit, or 0
   * - 13 to 7
     - Position of the second error bit, or 0
   * - 6 to 0
     - Position of the third error bit, or 0

Positions are codeword bit numbers, 0 to 127, in ascending order. A position
field with no error to report is 0; the count tells which fields are used.

An extension entry carries 45 bits of the codeword's error mask, in which bit
``p`` is set when codeword bit ``p`` is in error. Its fields are given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 47
     - 1, extension entry
   * - 46 to 45
     - Part ``j``, 0 to 2
   * - 44 to 0
     - Mask bits ``45j+44`` to ``45j``; in part 2, bits 37 to 0 hold mask
       bits 127 to 90 and bits 44 to 38 are 0

5.4 Order and loss
------------------

Each lane's entries appear in the record stream in the order in which the lane
produced them, in codeword order, with the three extension entries of a
codeword after its head entry. Entries of different lanes can share a record,
and the lanes are served in the order of section 5.7. A lane's extension
entries can be separated from their head entry by other lanes' entries.

No entry is lost while ``rec_ready`` is high, at raw bit error rates up to
2e-3 on every lane. The rate is taken over each superframe of each lane, at
most 52 bit errors in its 26,112 compared bits, placed at random as single
bits or runs. Outcomes and correction flags are free in the codewords with
bit errors, and up to 6% of the codewords without bit errors may give a class
entry (correction flags, or an outcome other than clean). A lane alone also loses no entry while ``rec_ready`` is
high and the other lanes produce none, whatever the placement of its errored
codewords, as long as each gives one entry. When the capture buffer holds ``rec_ready`` low, the log
banks fill, the merge tree stops and the lane entry FIFOs fill. Entries are
dropped only at a lane's entry FIFO input, when it has no room for all the
entries of a codeword. A codeword's entries are kept or dropped together, and
each dropped entry increments the lane's ``ENTRY_DROPS``. Entries that reach
the FIFO are never lost. For every lane, at every quiescent point, the
entries produced equal ``ENTRIES_SENT`` plus ``ENTRY_DROPS``.

A record is offered as soon as the root of the merge tree holds at least one
entry and the log banks can take it. Partly filled records are never held back,
so every entry leaves without further input.

5.5 Response record
-------------------

Every configuration packet gives one response record. Its fields are given in
the table below; all other bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 255
     - 1, response record
   * - 127 to 64
     - The packet as received on ``cmd_data``
   * - 33 to 32
     - Status: 0 done, 1 unknown target, 2 unknown opcode
   * - 31 to 0
     - Read data for a read with status 0, 0 otherwise

5.6 Output order
----------------

Responses and entry records share ``rec_data``. The output stage holds up to
two records, which leave in the order in which they entered it. A response
enters the stage ahead of every entry record still in the log banks, so it
leaves after at most two entry records that were already in the stage.
Responses are never dropped; the output stage is free-running, so a response
leaves with every lane disabled and with the log banks empty. ``rec_valid``
stays high until the transfer, and ``rec_data`` is held.

5.7 Lane service order
----------------------

The merge tree serves the lanes' entry ports once per core cycle, and the
entries served in one cycle form one record. Entries are dropped only at the
lane entry FIFOs (section 5.4), so the order of service decides which lanes
lose entries under back-pressure.

One lane leads in every core cycle. Lane 0 leads in the first cycle after
the block leaves core reset, and the lead moves on by one lane, modulo 8, in
every core cycle, whether or not the log banks have room. In a cycle with
room, the lanes are taken in rotating order from the lead lane, as follows:

* Lanes that offer two entries are served first, two of them at most.
* Lanes that offer one entry then fill the record up to five entries.

The grant is registered, so a lane's offer is the slots that its port will
hold in the cycle of the transfer. A port that is empty, or whose entries
are being moved, is judged by ``entry_next``.

In a cycle without room no lane is served. Two rules follow, which the
capture side can rely on:

* While two or more lanes offer two entries each, every record carries two
  entries from each of exactly two of them, the first two in the rotating
  order.
* The lead lane is served whenever it offers entries. A lane that keeps
  offering entries therefore waits at most eight cycles with room between
  two grants, and a lane that offers two entries in every cycle is never
  left out of more than six records in a row.

These bounds hold while the log banks have room. A turn that falls in a cycle
without room is lost, so each stretch of cycles without room can add one
turn: eight cycles with room to a lane's wait and six records to the records
that leave it out.

6. Configuration packets
========================

6.1 Packet format
-----------------

A packet is one 64-bit word on ``cmd_data``. Its fields are given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63 to 60
     - Opcode: 1 write, 2 read; other values give status 2 and no access,
       whatever the target
   * - 59 to 56
     - Target: 0 to 7 lane, 15 top; 8 to 14 give status 1 and no access
   * - 55 to 48
     - Ignored
   * - 47 to 40
     - Register address
   * - 39 to 32
     - Ignored, returned in the response with the whole packet
   * - 31 to 0
     - Write data

6.2 Handling
------------

The engine takes one packet at a time. After a transfer on ``cmd_*``,
``cmd_ready`` stays low until the response record has been taken on
``rec_*``, so responses come back in packet order. ``cmd_ready`` rises in
the second cycle after the response record's transfer on ``rec_*``. Reads and writes of
unassigned addresses complete with status 0; a read returns 0 and a write
changes nothing. Writes to read-only registers change nothing.

The command inputs are registered beside the pins and ``cmd_ready`` is driven
from a register there, so each of them sees one register and a short wire
inside the block. A packet taken on ``cmd_*`` while a core reset is asserted
cannot occur, since ``cmd_ready`` is low then. A packet taken before a core
reset whose response was not yet taken is dropped with its response.

A write takes effect before its response is offered. A read returns the value
that the register held at a point after the packet was taken and before the
response was offered.

7. Registers
============

7.1 Top registers (target 15)
-----------------------------

The top registers are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x4D464541
     - Block identifier
   * - 0x01
     - ``LANE_ENABLE``
     - RW
     - 0
     - Bit ``k`` enables lane ``k``. Bits 31 to 8 read 0, and writes to them
       are ignored
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - Bits 7 to 0: lane ``k``'s core gate open; bit 8: entries held in the
       merge tree, the log banks or the output stage
   * - 0x04, 0x05
     - ``RECORDS_SENT``
     - RO
     - 0
     - Entry records taken on ``rec_*``, 48 bits. A read includes every
       transfer up to the ``core_clk`` edge after the one at which its packet
       is taken

7.2 Lane registers (targets 0 to 7)
-----------------------------------

The lane registers are listed in the table below. Counters are 48 bits wide
and are read in two halves: the low half at the even address and the high
half at the next address (section 7.3). ``ALIGN_COUNT`` is 32 bits wide and
is read at one address.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Address
     - Name
     - Access
     - Function
   * - 0x00
     - ``STATUS``
     - RO
     - Bit 0: aligned; bit 1: core gate open; bit 2: lane out of reset, as
       seen by the core side
   * - 0x01
     - ``CONTROL``
     - WO
     - Writing 1 to bit 0 clears every counter of the lane; reads 0
   * - 0x02
     - ``ALIGN_COUNT``
     - RO
     - Times the lane went from unaligned to aligned, 32 bits
   * - 0x04, 0x05
     - ``CW_COMPARED``
     - RO
     - Codewords compared
   * - 0x06, 0x07
     - ``BIT_ERRORS``
     - RO
     - Sum of the bit error counts of compared codewords
   * - 0x08, 0x09
     - ``ERRORED_CW``
     - RO
     - Compared codewords with at least one bit error
   * - 0x0A, 0x0B
     - ``MISCORRECTIONS``
     - RO
     - Codewords of class 1
   * - 0x0C, 0x0D
     - ``DETECTED_FAILURES``
     - RO
     - Codewords of class 2
   * - 0x0E, 0x0F
     - ``ERASURE_MISSES``
     - RO
     - Codewords of class 3
   * - 0x10, 0x11
     - ``ENTRY_DROPS``
     - RO
     - Entries dropped at the entry FIFO input
   * - 0x12, 0x13
     - ``ENTRIES_SENT``
     - RO
     - Entries taken by the merge tree
   * - ``0x20+2b``, ``0x21+2b``
     - ``HIST[b]``
     - RO
     - Burst runs counted in bin ``b``, for ``b`` from 0 to ``HIST_BINS-1``

Every counter and ``ALIGN_COUNT`` is cleared by a core reset and by
``CONTROL``. Counters wrap at 2^48 and ``ALIGN_COUNT`` at 2^32.

7.3 Reading a 48-bit counter
----------------------------

Each lane, and the top, has one snapshot register of 16 bits. A read of a
counter's low half returns bits 31 to 0 and, in the same cycle, copies bits
47 to 32 into the snapshot. A read of any high half returns the snapshot in
bits 15 to 0, with bits 31 to 16 zero. Software reads the low half and then
the high half of the same counter, with no other read of that target in
between, and gets one consistent 48-bit value. The snapshot is not changed by
``CONTROL``, by a core reset or by counting, so its value is undefined until
the first low-half read after power-up.

7.4 Requests that meet
----------------------

The outcomes where requests meet are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``CONTROL`` clear and a counter increment in one cycle
     - The counter takes the value of that cycle's increment. Increments
       after the clear are never lost.
   * - Low-half read and an increment in one cycle
     - The read returns, and the snapshot holds, the value before the
       increment.
   * - ``CONTROL`` clear between a low-half and a high-half read
     - The high half returns the snapshot taken before the clear.
   * - ``CONTROL`` clear while a burst run is open
     - The run is counted after the clear, when it ends. Codewords still in
       the pipeline at the clear are counted after it. A codeword's burst runs
       reach ``HIST`` one cycle after its other counts, and an alignment is
       counted in ``ALIGN_COUNT`` five cycles before its first codeword is
       counted, so a clear can fall between them.
   * - Response and entry record ready in one cycle
     - The response goes first, behind at most two entry records already in
       the output stage.
   * - Entries of two lanes at one merge node
     - Lanes are served in the rotating order of section 5.7; each lane's own
       order is kept.
   * - ``LANE_ENABLE`` write while the lane's reset is asserted
     - The enable is stored and the gates open. The lane aligns only to a
       superframe start written after its reset has ended.
   * - ``LANE_ENABLE`` write and ``core_rst_n`` asserted
     - The reset wins; no packet is taken while ``core_rst_n`` is low.
   * - Lane disabled with entries in flight
     - Comparison stops at once. The last codewords compared are those
       completed by the truth word presented 2 cycles before the cycle in
       which the disabling packet is taken. A ``truth_start`` presented from
       1 cycle before to 2 cycles after that cycle may be taken or not, and
       none of its codewords is compared. Entries already produced are
       delivered, and the partition's core gate closes only when its pipeline
       and entry FIFO are empty.

8. Resets
=========

A reset of one domain resets that domain only. What each reset does is given
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears ``LANE_ENABLE``, every counter, the entry FIFOs, the merge tree,
       the log banks, the output stage and a response not yet taken, and
       drops alignment on every lane. ``cmd_ready`` and ``rec_valid`` fall at
       the first ``core_clk`` edge after ``core_rst_n`` is asserted, and
       stay low during the reset and for up to 4 cycles after it ends. A
       record or packet still offered at that edge transfers there if the
       other side is ready, and is withdrawn otherwise; its response is not
       offered after the reset. Truth words are ignored over the same
       time.
   * - ``lane_rst_n{k}``
     - Stops lane ``k``'s writes to its delay line and holds its write
       pointer. The core side drops lane ``k``'s alignment and forgets its
       stored superframe start, without counting. The last codewords compared
       are those completed by the truth word presented 6 or 5 cycles before
       the ``core_clk`` cycle in which ``lane_rst_n{k}`` is asserted, as its
       synchronizer resolves, and a ``truth_start`` presented from 5 cycles
       to 1 cycle before that cycle may be taken or not. Counters keep their
       values. Raw words are ignored during the reset and for up to 4 lane
       cycles after it ends. After the reset the lane aligns again at the
       first superframe start written after it.

Every clock gate is held open while its domain's reset is asserted, so that a
reset reaches logic behind a closed gate. A packet offered in the first cycle
after ``core_rst_n`` rises is taken once ``cmd_ready`` rises.
