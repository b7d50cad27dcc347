..
   ============================================================================
   release_1_4.rst : the release 1.4 run of both levels
   ============================================================================

==================
Run release_1_4
==================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=12 LANE_SIGNOFF_JOBS=2 OWN_THREADS=2
SIGNOFF_ARGS=--record`` was run once in a clean checkout of commit a294e4e
beside the locked limits, with ``build/`` empty, from 03:26 UTC. The
checkout holds the two RTL mends (the aligner's hand-over at a realignment
and the merge grant's ``entry_next``), the lane constraints of the new port,
the corrected documents, the top's views and resolved shift constraints, and
the three strengthened own checks. It does not hold the bench runs
``long_superframe`` and ``pair_grant``, the ``commands`` cases of a core
reset during a read return, or the mended register-port rule, which landed
after it (merge 3bdef1d). Those were run separately (section 4).

Synthesis and layout of both levels took 13 minutes. The partition's
sign-off ran with ``-j 2`` and the own checks with two threads beside the
top's sign-off with ``-j 12``.

2. Causes and mends in this run
===============================

A 145th truth word followed at once by ``truth_start`` lost codewords 201 to
203 of the long superframe. The overrun word cleared ``aligned``, so the next
accepted start was a restart, and a restart flushed the payload, partial and
codeword stages and reloaded the read side while the codewords of truth
words 142 and 143 were still in them. Any realignment with codewords in
flight lost them the same way. The aligner now flushes only at a stop or a
fault. A restart with old codewords in flight hands the read side over: the
aligner counts the raw words that the live words' codewords need, the
unpacker ends the old frame there and then reads from the new start, and the
last old codeword drops every queued word of the old stream, told apart by a
tag on each queued word (commit b44b524).

The merge grant is registered, so it judged every port a cycle before the
transfer. A port whose pair moved was counted as a pair again, and a port
that was empty or moved a single entry was not counted although it could
hold two at the transfer. Each partition now sends ``entry_next[1:0]``, a
register holding the slots that its port will hold after a transfer, and
the grant judges every free port by it (commits 257bd28 and fee2a29). A
probe of the grant's ports on the ``pair_grant`` stimulus counted 25 of 903
records out of order after the first mend and none after the second.

3. Sign-off
===========

The partition's run ended with SIGNOFF FAIL: 27 checks passed and ``ir``
failed. The top's run is given in the table below with the partition's.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Verdict
     - Figures and items
   * - ``fea_lane``
     - SIGNOFF FAIL (27 passed, ``ir`` failed)
     - ``drop/VDD`` 0.688% (4.82 mV at ``clk_tree_core_l125``, 13.284,
       116.37 um) and ``drop/VSS`` 0.511% against 0.5%; setup +48.9 ps and
       hold +14.2 ps; 51.32 mW on the workload; 31,064 cells from
       synthesis; cell area 6,110.2 um2; mutants pass (survivors #4, #6,
       #17, #21, #97, #98, #104, #106)
   * - ``milarite_fea``
     - SIGNOFF FAIL (27 passed, ``slack`` and ``levels`` failed)
     - ``slack`` failed: ``setup/func/SS`` -16.8 ps, ``rec_ready`` to
       ``u_output_stage.slot_valid[1]``, 2 of 18,831 endpoints, 28.2 ps in
       all. ``levels`` failed because the partition's own run
       did not pass. Hold +6.7 ps at FF; IR drop 1.07%; 19,142 cells from
       synthesis; mutants pass (survivors #15, #92, #103); drc, lvs,
       clocks (34 of 34), routing, macros and power pass

The partition's IR drop sits at the west end of the rows beside the
delay-line column. Those rows start at 12.798 um, inside the strap pitch
whose VDD strap (12.18 um) falls in the macros' halo, so their rails are fed
from the next strap at 14.88 um only. Two BUFx12f clock buffers at one such
row end drew 60 uA along 2 um of rail. The placement now keeps cells out of
that strip (commit f8bc29d).

The top's miss is an input budget. The constraints take the register
nearest the mean clock arrival as the port reference when they are read,
and the flow read them before any wire was known, so its repairs timed
``rec_ready`` from another reference than the sign-off's
(``u_truth_dist.pin_data[1137]``, 333.4 ps late at SS), and the path kept
four hold buffers (about 150 ps). The project's ``port-slack`` check, which
picks its reference after the parasitics, reads the same path at -15.1 ps.
The routing stage and the routed balance now read the constraints again once
the wires are estimated or extracted (commit 32d623b).

4. Runs after the release commit
================================

On a layout of both levels at the flow of commit 32d623b (blockage
beside the column, constraints read again after the wires), ``signoff run
--only power,ir,slack,electrical`` of the partition passed: IR drop 0.23%
(VDD) and 0.24% (VSS), 51.33 mW, setup +41.2 ps, hold +13.8 ps, electrical
13 of 13. ``--only slack,electrical`` of the top on the same trial no
longer fails ``rec_ready`` but misses setup by 11.0 ps at SS on
``truth_data[1079]`` into ``u_truth_dist.pin_data[1079]``, through six hold
buffers (about 190 ps); electrical passes and hold reads +6.9 ps. No whole
sign-off was run on that layout, and the top's input paths with hold
buffers stay open.

At commit 32d623b, which adds the bench runs ``long_superframe`` and
``pair_grant``, the core resets during a read return in ``commands`` and the
mended register-port rule, ``signoff run --only
lock,design,bench,coverage,mutants`` passed at both levels (bench 14 of 14
and 24 of 24, coverage 3 of 3, mutants 2 of 2), and ``make bench-rules
bench-rules-test`` passed 12 of 12 runs and rejected both bad inputs. On the
RTL before the mends, ``long_superframe`` fails at codeword 201 of the long
superframe, ``pair_grant`` finds 8 of 316 records out of order with two
saturated lanes and 43 of 316 with three, and the old register-port rule
stops the ``commands`` run with "reg_rsp_valid high while core_rst_n is
low".

The mutant checks of that commit pass their bars with these survivors. The
partition's draw keeps #4 (a constant bit in the entry port's refill),
#6, #17, #21 and #98 as before, and #97 (``!follow`` stuck at 1 in the
aligner's restart), #104 (the unpacker's frame tag never toggling) and #106
(bit 6 of the live-word count stuck at 1) in the new logic. The top's draw
keeps #15 and #92 as before, #107 (``!restart`` in the overflow check, #105
in release 1.3), and #103 (the hand-over's frame end never loaded) and #108
(the macro output kept valid after its word is taken) in the new logic.

Commit 42ed981 adds to ``long_superframe`` early truth_starts while aligned,
after 64, 100, 124 and 140 valid words, with the codewords completed before
each one compared, counted and reported, and idle gaps before a realignment
and a follow. At commit 45cecb2 the partition's check catches #106 (26 of 30
and 17 of 20, survivors #4, #6, #17, #21, #97, #98 and #104) and the top's
catches #103 (survivors #15, #92, #107 and #108), with bench 14 of 14 and
24 of 24 and ``bench-rules`` 12 of 12. #97 and #104 are argued to change no
output, and no proof was run: a follow handed over as a realignment ends the
frame at the same 136 words, and at most one new word, whose tag is right in
both designs, is queued when the last old codeword drops the old ones. #107
needs a restart in the cycle in which the unread words first pass 118, and
#108 a state that already underflows in the original; neither has a case.

The top's power figure of the run reads 122.43 mW against 516.78 mW in the
figures of release 1.3; the cause was not examined.

5. Own checks
=============

The own checks of the release layouts gave the results in the table below.
Every ``-test`` twin rejected its bad input. ``make handoff`` on the
release layouts passed with 33 files, the top's views and the resolved
shift constraints among them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``clock-report``, SS
     - passes; top registers 299.9 to 343.3 ps (skew 43.3 ps), log banks
       320.9 to 326.4 ps, partition core registers 376.2 to 421.3 ps, skew
       across levels +98.7 and -81.0 ps, lane gates 236.9 to 256.7 ps
       (19.8 ps); each lane region now holds its 941 flops and its three
       write ports, 264.7 to 355.4 ps with at most 17.9 ps of skew
   * - ``clock-report``, FF
     - passes; top registers 207.6 to 238.2 ps, skew across levels +74.3
       and -65.7 ps
   * - ``flat-timing``
     - fails: functional SS setup -15.1 ps on ``rec_ready`` into
       ``u_output_stage.slot_valid[1]``; every other mode and corner met,
       with the 24 register files and 4 log banks derated by 10%
   * - ``port-slack``
     - fails at SS on the same input (-15.1 ps); record outputs
       ``rec_data``, ``rec_valid`` and ``cmd_ready`` +164.4, +180.6 and
       +276.9 ps setup at SS; TT and FF pass
   * - ``scan-shift``
     - 5 of 5 chains in the partition, 16 of 16 at the top
   * - ``scan-enable``
     - largest fanout 45 and 34 against 64
   * - ``slvt-share``
     - partition 18.0%, top 30.0% (limit 32%)
   * - ``four-state-reset``, ``latency``
     - no unknown control output after reset on RTL, synthesis and layout;
       8 cycles beyond the interleaver (limit 12)
   * - ``idle-ratio``
     - 7.5% (limit 15%)
   * - ``s3-carry``
     - 172 checks pass
   * - ``bench-rules``
     - 10 of 10 runs (the release's bench; the mended rule and its new
       cases landed after it)
   * - ``mutant-proofs``
     - fails: #21 and #109 undecided
