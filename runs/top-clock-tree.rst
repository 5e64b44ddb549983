=====================
Top: the clock tree
=====================

The top's clock tree was built on its detail-placed database, first by the flow's tree builder alone
and then around the project's own trunk. Each attempt below was an OpenROAD session on the same
placement (``3_5_place_dp.odb``, 8 threads) that built the tree, hung the SRAM and lane clock pins and
reported timing at SS in func mode before any repair, so the figures compare the trees and not the
repair.

Tree builder alone, lane views from the placed lane
===================================================

The first tree came out more than 1 ns long::

   clock clk: source latency 2100.78 (scan_lockup_14_1/CLK), target latency 756.74 (g_column[7].u_lane/clk)
   delaybuf_931_clk/Y (BUFx12f_ASAP7_75t_L)   1797.5
   worst slack max -1688.06, worst slack min -1570.17

The lane's timing view had been written from the placed lane, whose clock net was not yet buffered,
and gave a maximum clock tree path of 864 ps. The tree builder balanced the top's flops to it with a
chain of more than 900 delay buffers. The views are now written from the routed lane (171 to 221 ps).

Tree builder alone, lane views from the routed lane
===================================================

``[INFO CTS-0011]  Clock net "clk" for macros has 131 sinks`` shows what went wrong next: the tree
builder put the 131 clock gates (and, while they were connected, the lanes) on a tree of their own,
separate from the 2,549 free flops, and padded both trees with chains of delay buffers (18 buffers, 353
ps, on the register tree alone). The gated flops then arrived from 390 ps before to 600 ps after the
free ones, and the gate of axi_clk 700 ps late.

.. list-table::
   :header-rows: 1

   * - tree
     - worst setup ps
     - TNS ns
     - worst hold ps
   * - tree builder, lanes on its macro tree
     - -766
     - -795
     - not read
   * - tree builder, lanes and SRAMs taken off and tapped afterwards
     - -740
     - -800
     - -404
   * - as above, delay buffers removed by hand
     - -735
     - -818
     - -961

Removing the delay buffers showed that the free flops alone spread from 400 to 919 ps. The spread came
from the tree itself, not from the balancing.

Own trunk
=========

The plan asks for an unbranched run to the middle of the north band and equal branches to the column
taps and the west end (R6). The trunk script (``flow/scripts/hse_clock_trunk.tcl``) builds them and
leaves the tree builder only the local trees under each tap and each clock gate. The first session had
a fault that merged column 7 into column 6's tap, and still gave:

.. list-table::
   :header-rows: 1

   * - tree
     - worst setup ps
     - TNS ns
     - worst hold ps
     - mean flop arrival ps
   * - own trunk, eight taps
     - -419
     - -25.0
     - -354
     - 597

With the trunk the clock is no longer the main cause. The worst path is now in the feeder:
``u_feeder/fetch_ready[0]`` to ``u_feeder/read_info[13]`` takes 1,130 ps of logic and wire (round-robin
choice and an 8-to-1 selection of requests whose registers stand near their columns across the die),
against 909 ps, with a skew of 136 ps between the free launch flop and the gated capture flop in that
column. The lane taps came out 32 to 70 ps later than the top's mean, against the 30 ps aimed at.

Flow run with the trunk
=======================

In the flow run (``make hse-final``) the trunk also copied each clock gate into every region whose
flops it clocks (29 copies), since the gate of the feeder's first bus stage had left its flops 500 ps
after their neighbours in the next column. Lane taps may also come from the trunk and branch buffers.
From ``reports/lane_taps.rpt``::

   lane insertion 188.7 ps, mean flop arrival 583.9 ps, tap target 395.2 ps
   g_column\[0\].u_lane     clk pin   407.6 ps, registers   596.3 ps,  +12.4 ps from the top's mean
   g_column\[3\].u_lane     clk pin   440.2 ps, registers   629.0 ps,  +45.0 ps from the top's mean
   g_column\[5\].u_lane     clk pin   399.1 ps, registers   587.8 ps,   +3.9 ps from the top's mean

Six lanes, each fed from the last buffer of its own branch 18 um away, came within 15 ps of the top's
mean. Columns 2 and 3 were fed from branch buffers 164 and 202 um away through two buffers of their
own and came 45 ps late, against the 30 ps aimed at, since the estimate of 0.3 ps a micron leaves out
the added buffers. Timing repair
after the tree stopped when hold repair reached the resizer's buffer limit::

   [INFO RSZ-0032] Inserted 9997 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   worst slack max -246.13
   worst slack min -231.16

The worst setup paths are the feeder's choice of a fetch (RTL change pending), and the worst hold paths
run between free and gated flops of one tap, whose local trees differ by up to 250 ps. The flow goes on
with what was repaired.

Clock groups (second tree)
==========================

The tree of the first flow run was read again on the placement of the pipelined feeder, in scratch
sessions (8 threads) that built the tree and hooked the SRAM and lane clock pins as the flow does,
and then reported instead of repairing. Four causes stood behind the 9,997 hold buffers:

- A column's local tree spanned its north band (scheduler, stack) and its south band (collector).
  The tree builder put the middle buffers of such a tree halfway between, in the channel between two
  lanes, which has no rows; legalization moved them to the south band, up to 130 um from their sinks.
  ``clkbuf_1_1_0_clk_tap_2`` stood at (134.3, 7.0) um with all its twelve sinks at y = 133 to 150 um,
  and the leaf buffer under it took 176 ps at the fast corner. The free flops of one column spread
  from 540 to 713 ps at SS.
- Clock gates were leaves of the local tree, so their flops came a gate and a gated tree after the
  free flops: by 40 to 90 ps in the north band and more in the south band.
- Each SRAM clock pin (25 fF) was hung straight on a leaf net, which slowed every flop on that leaf.
- Both corners are loaded in one session of the flow, and OpenSTA then gives the generated axi_clk
  the slow corner's clock latency at the fast corner too: hold into axi_clk read -363 ps
  (``u_status/order_pending`` to ``u_regs/order_error``, capture clock path timed with SS delays in a
  fast-corner check), a miss that neither corner has alone.

The trunk script now gives each column's south band a tap of its own, fed over the lane from the
column's branch; hangs each region's clock gates on a buffer of their own beside the tap (no tree
above the gates); and gives each SRAM and each lane clk pin a buffer of its own next to the pin, on
the region's branch. After the tree, ``flow/hse/post_cts.tcl`` puts delay buffers in front of each
group's own root (tap, clock gate, lane or SRAM buffer) in three rounds until every group's mean
arrival meets the latest group's (an SRAM aimed 30 ps early, a lane by its insertion delay). The
flow's own SDC does not repair hold into axi_clk (sign-off times it one corner at a time).

.. list-table:: scratch sessions on the same placement, before repair (SS for arrivals, both corners for hold)
   :header-rows: 1

   * - tree
     - free flop means by region ps
     - gated flops after free ps
     - hold misses
     - worst hold ps
   * - first tree
     - 520 to 627
     - 0 to +100
     - 5,625
     - -257 (axi_clk), -158 (shift)
   * - groups balanced, one tap a column
     - 520 to 627, then to 627
     - within 30
     - 8,673
     - -158 (shift, inside one group)
   * - groups balanced, south taps
     - 478 to 540, then to 641
     - 136 of 206 groups within 10 ps, all within 30
     - 7,022 (6,337 within 20 ps)
     - -164 (213 endpoints), -64 (shift)

The flow run (``make hse-final`` from commit eeea61c's placement, 8 threads) then wrote
``reports/clock_groups.rpt``: 1,849 delay buffers, aim 640.8 ps, 136 groups within 10 ps of it, 52
within 20 and 18 within 30, the lanes 12 to 21 ps over it. Timing repair after the tree found 9,809
hold endpoints within the 10 ps margin, inserted 10,251 hold buffers and again reached the
resizer's limit (RSZ-0060), now at a worst hold slack of -36 ps (was -231) and a worst setup slack of
-190 ps (was -246).
