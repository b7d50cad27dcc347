..
   ============================================================================
   cts_06_partition_tree.rst : planned partition core tree, balanced
   ============================================================================

=======================================
Runs cts_06: the partition's core tree
=======================================

1. Starting point
=================

The partition was built from the synthesized netlist of commit 109a59b. With
the tree builder's core tree the partition registers came at 167 to 182 ps
nominal from the ``core_clk`` pin at SS, routed, with the pin driven as at
the top by the trunk's ``BUFx12f``. The planned tree of run P (cts_05) was
faster at its late end, but it left port ends short of hold.

P was built again on this netlist (``planned_tree`` 1 as it stood). The
route stage left 33 functional hold ends at FF, and the shift stage kept 36
shift hold ends from its repair:

.. code-block:: text

    5_route.log, last hold repair on the extracted wires:
      [INFO RSZ-0046] Found 36 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -9.203 | -162.749 | reg_rsp_rdata[6]
        final |       0 |       0 |            0 |    +0.0% |  -9.203 | -162.749 | reg_rsp_rdata[6]
      [WARNING RSZ-0064] Unable to repair all hold checks within margin.

    5_shift_slack.txt:
      func  FF hold   -9.2 ps  TNS -162.4 ps  33 ends
      36 shift hold ends kept from the repair, because their functional setup would pay:
            -9.2        24.2  reg_rsp_rdata[6]
            -3.8         7.8  u_unpacker.buffer_word1[123]$_DFF_P_/SI

2. Cause
========

The kept port nets were not the cause. On ``reg_rsp_rdata[6]`` only the net
from the port buffer to the port is kept (``dont_touch`` 1 on
``reg_rsp_rdata[6]``, 0 on the nets behind the port buffer), and the route
stage's first repair did put a hold buffer between the register and the
port buffer. The hold path at FF reads:

.. code-block:: text

     70.3 ^ clk_tree_free_l0/Y (BUFx12f_ASAP7_75t_SL)
     71.9 ^ u_report.u_target.reg_rsp_rdata[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
     95.0 v u_report.u_target.reg_rsp_rdata[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
    108.3 v hold6494/Y (BUFx2_ASAP7_75t_R)
    126.2 ^ output2551/Y (BUFx2_ASAP7_75t_L)
    ...
    121.8 ^ u_unpacker.buffer_word0[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -9.2   slack (VIOLATED)

The response registers hang on the free head's tree, which came 50 ps
before the mean arrival at FF (the reference register above) and 30 ps
before it at SS. The output budget counts from the mean, so each end needed
9 ps more at FF to meet hold and 17 ps with the flow's margin, which by the
shift stage's own count costs three times as much at SS, against 13 to
24 ps of functional setup. The route stage repairs hold on the functional constraints at SS and
FF, and its repair gave up once a buffer took setup that setup repair could
not win back. The shift stage loads both modes at both corners, so its
repair sees the shift scenes, but it keeps every shift hold end whose
functional setup cannot pay for the buffers (three times the hold needed,
plus one buffer step) and sets that end's hold aside. Both repairs stopped
for the same reason: the port registers were off the mean, on a tree with
57 ps of skew, and no repair after the tree could pay for that.

3. Attempts
===========

Each attempt was judged at the clock-tree stage on the placement estimate,
from the ``core_clk`` pin to every core register, with the pin driven as at
the top by ``BUFx12f`` and, in the last column, by the constraints'
``BUFx2``. The figures in the table below are min, mean and max at SS, and
the port registers' offset from the mean, under the 5% derate, as read by
``checks/clock/partition_arrivals.tcl`` (``PIN_DRIVER`` names the driver
of the pin, and the port registers are the 441 that the sign-off's clocks
check also counts).

.. list-table::
   :header-rows: 1
   :widths: 8 36 18 18 10 10

   * - Run
     - Change
     - Nominal (ps)
     - Derated (ps)
     - Port regs
     - ``BUFx2``, max
   * - B
     - tree builder (baseline)
     - 174 / 181 / 187
     - 183 / 190 / 196
     - -4, +6
     - 209
   * - P
     - planned tree of cts_05
     - 97 / 129 / 159
     - 101 / 135 / 167
     - -34, +31
     - 215
   * - Q1
     - P, root buffer at the pin, delays ahead of early mid groups
     - 141 / 168 / 178
     - 148 / 177 / 187
     - -29, +9
     - 201
   * - Q2
     - Q1, delays ahead of early leaves too
     - 157 / 171 / 178
     - 165 / 180 / 187
     - -10, +5
     - 201
   * - Q3
     - Q2, tops at 0.6 of the way, three mids a top
     - 160 / 175 / 188
     - 169 / 184 / 197
     - -15, +13
     - 211
   * - Q4
     - Q2 without root, ``ICGx5`` gates with a ``BUFx24`` behind each
     - 150 / 167 / 172
     - 158 / 175 / 180
     - -16, +5
     - 207
   * - Q5
     - Q4, tops at 0.5 of the way
     - 140 / 164 / 170
     - 147 / 172 / 179
     - -22, +7
     - 205
   * - R
     - P with the delays of Q2 (no root buffer)
     - 130 / 156 / 163
     - 137 / 164 / 171
     - -24, +6
     - 218
   * - T
     - R, delays also ahead of the word gate and free head
     - 152 / 165 / 172
     - 159 / 173 / 181
     - -8, +7
     - 217
   * - T2
     - T, balanced with the pin driven by ``BUFx12f``
     - 140 / 151 / 159
     - 147 / 158 / 167
     - -9, +9
     - 203
   * - U
     - T2, tops at 0.45 of the way
     - 140 / 152 / 160
     - 147 / 159 / 168
     - -11, +9
     - 204

P's head was fast with the trunk's driver but slow with the constraints'
``BUFx2``, which charges the gates' 5.9 fF clock inputs at a slew of about
110 ps. A root buffer (Q1, Q2) or small gates with a buffer behind them (Q4,
Q5) helped only with ``BUFx2`` and cost 9 to 15 ps with the trunk's
driver, so the heads of P were kept. Moving the top buffers further out (Q3, Q5, U) did
not shorten the late end, whose farthest mid stage carries 93 um of wire
from its top buffer.

The delays ahead of the mid and leaf buffers brought the port registers to
the mean. In R, a group within 8 ps of the ceiling could still take one
more 15 ps buffer, and the word branch set the late end 4 ps past the core
groups. T adds only while the group stays at or below the ceiling, and
moves the word and free branches as a whole, with 52 delay buffers in
place of 150. A delay buffer ahead of a gate also takes that gate's 5.9 fF
off the port net, so T took the ceiling again after the branches, and
balanced with the constraints' ``BUFx2`` it put the delayed branches
about 12 ps past the ceiling with the trunk's driver. T2 balances with the
pin driven as at the top.

4. Routed
=========

R and T2 were routed with the shift, recovery and final stages (``make
layout-lane THREADS=4``). The figures in the table below are routed, from
the final SPEF at SS, with the pin driven by ``BUFx12f``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 16 28

   * - Run
     - Nominal (ps)
     - Derated (ps)
     - Port regs
     - Route stage, setup / hold
   * - B
     - 167 / 175 / 182
     - 175 / 183 / 191
     - -7, +4
     - 11.4 / 8.1 ps
   * - R
     - 127 / 152 / 160
     - 134 / 160 / 169
     - -25, +7
     - 3.2 / 2.6 ps
   * - T2
     - 135 / 147 / 157
     - 142 / 154 / 165
     - -10, +10
     - 10.2 / 8.2 ps

T2's late end is 26.0 ps earlier than the tree builder's with the derate,
and 24.8 ps nominal. With the constraints' ``BUFx2`` it is only 3 ps earlier
(190.5 against 193.1 ps nominal). The shift stage left no hold end and kept
none from its repair:

.. code-block:: text

    func  SS setup    10.1 ps   ->   5.4 ps
    func  FF hold      8.2 ps   ->   8.2 ps
    shift FF hold      7.1 ps   ->   8.6 ps
    0 shift hold ends left missing by the repair
    0 shift hold ends kept from the repair

No hold repair beyond the flow's own stages was needed, so the kept port
nets and the shift stage's keep rule are left as they were. The sign-off's
slack, clocks and electrical checks passed on R and T2 (``--only
slack,clocks,electrical``). Its figures are given in the table below, with
the tree builder's layout of commit 109a59b read the same way.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Figure
     - B
     - R
     - T2
   * - Setup slack, worst mode and corner
     - 52.8 ps
     - 38.9 ps
     - 39.2 ps
   * - Hold slack, worst mode and corner
     - 13.7 ps
     - 14.0 ps
     - 15.0 ps
   * - Port registers from the mean, func SS
     - 6.8 ps
     - 19.4 ps
     - 10.3 ps
   * - Port registers from the mean, shift SS
     - 25.8 ps
     - 27.4 ps
     - 11.3 ps
   * - Clock pin slew at TT
     - 32.9 ps
     - 39.7 ps
     - 40.4 ps

The port-register limit is 40 ps in the functional mode and 500 ps in
shift, and the slew limit 60 ps. The worst setup slack fell by 13.6 ps
against the tree builder's layout, and stays positive.

After the routes, the tree script was tidied without a change of
behaviour. Its clock-tree stage gave the same arrivals as T2 to 0.1 ps and
the same delay buffers.

5. The top against the new partition
====================================

The top was then laid out again on the command slice (355dc8e) against the
partition views. Each run below was read with the flat clock report at SS
(``checks/flat/clock_report.tcl``, with the 5% derate); the tree figures
come from the top's final database with its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - Run
     - Change
     - Top registers
     - Partition registers
     - Skew across levels
   * - S1
     - release 1.1 plan, 109a59b, tree builder's partition tree
     - 316.2 to 354.9
     - 420.7 to 441.7
     - -103.2 to +114.7
   * - S2
     - S1 with the command slice; the placement moved
     - 325.9 to 397.5
     - 417.2 to 441.8
     - -62.9 to +103.2
   * - T1
     - S2, clock wires at the wide rule's resistance in the balance
     - balance unchanged, not routed
     -
     -
   * - T3
     - S2, balance corrected by a global route, partition T2
     - 334.1 to 373.5
     - 375.9 to 413.4
     - -46.0 to +65.1

S2 shows how far the top's trees move with the placement alone: the
balance, which delays every tree whose earliest sink comes 40 ps ahead of
the latest, read the west truth tree 58 ps later on the placement estimate
than the routed layout did, against 7 to 37 ps for the other trees, so it
delayed eleven trees up to a late end that the routed trees never reached.
T1 priced the tree wires at the wide rule's resistance; the estimate was
unchanged, because it already prices the planned nets by their layers.
T3 corrects each tree's estimate by one global route of the trees before
the balance. The global route read every tree 3 to 24 ps later than the
estimate, not earlier as the extracted layout does, so the correction did
not remove the error.

With partition T2 the skew across levels passes at SS with 35 ps to spare
on the paths into the partitions and 54 ps on the paths out, and every
limit of the clock report passes at FF (top 236.1 to 283.0 ps, skew across
levels -37.0 to +40.6 ps). The top's insertion limit is missed by 23.5 ps.
Its latest sinks sit at the end of the largest trees: in T3 the undelayed
tree of the third truth gate copy reaches 372.7 ps, of which its mid stage
takes 83.5 ps with the wire from the gate copy, and the delayed trees were
raised to that end. A faster top tree (shorter wires from the gate copies
to the mid buffers, or more region points) was not tried.

6. Not checked
==============

The partition's other sign-off checks (equivalence, gate-level simulation,
DRC and LVS among them) were not run on T2 alone; they run in the release
sign-off. The tree adds 52 delay buffers and 405 kept clock cells in all;
the partition's cell area rose from 6,868 to 7,059 um2.
