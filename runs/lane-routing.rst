=========================
Lane: clock tree to GDS
=========================

Runs ``make lane-final`` (clock tree, global and detailed routing, fill, GDS) and ``make lane-views``
on 8 threads. Timing is at SS in func mode from the flow's own reports, with one SPEF for both corners.

Global routing did not converge
===============================

The first run (clock tree settings of fdf25c4, lane placement of 0efe1ac) reached global routing.
The router ran all 30 of its extra iterations without clearing the overflow::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_edge_plane\[2\].u_plane\/slot\[0\].slot_clk

Each of its congestion reports listed between 2,189 and 2,507 congested cells, for example::

   violation type: Horizontal congestion
   	comment: capacity:19 usage:24 overflow:5
   	bbox = (11.9700, 112.8600) - (12.5400, 113.4300) on Layer -

Almost all of them lay in the top 25 um of the lane (y above 90 um) and west of x = 40 um. That is
where the slice script had packed the 1,688 sliced registers, one in every row of 24 columns under
the coef_data pins (x = 2.9 to 47.7 um). The columns filled about 70% of that strip with flops, and
the placer packed their input logic around them. The layout picture of the placement shows the strip
full and empty space to the east and the south-west.

The slice script now spreads the 24 columns evenly over the core width, still in the order of their
pins, and puts a register in every second row (about 38 um of height). The run was stopped and placed
again from the same netlist.

.. list-table::
   :header-rows: 1

   * - run
     - global route
     - overflow
     - time
   * - columns under the pins, every row
     - 30 extra iterations, not converged
     - about 2,300 congested cells in each report
     - stopped after 20 minutes
   * - columns spread, every second row
     - converged without extra iterations
     - 0 on every layer (M2 43%, M3 52%, M4 16%, M5 22%, M6 1% used)
     - 19 s

First routed lane
=================

With the spread columns the lane routed clean: detailed routing ended with
``[INFO DRT-0199]   Number of violations = 0.`` after 44 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - final
   * - worst setup slack, SS, ps
     - 0
     - +2.4
     - +0.02
     - -0.8
   * - worst hold slack, FF, ps
     - -9.2 (ideal clocks)
     - +20.0
     - met after 101 hold buffers
     - met
   * - utilization
     - 57.5%
     - 63.9%
     - 
     - 64.0% (4,911 um2)
   * - SLVT share
     - 21.0%
     - 18.1%
     - 
     - 18.1%
   * - sliced registers moved
     - 0 of 1,688
     - 0
     - 0
     - 0

The clock tree check on the final database with its SPEF gives an insertion of 201 to 238 ps (mean
222 ps) and a skew of 36.5 ps at SS. The timing views written from it without the port driving cell
give a clock tree path of 171 to 221 ps at SS and 107 to 138 ps at FF. The views written from the
placed lane had given 217 to 864 ps, because its clock net was not yet buffered, and a top tree
balanced to them came out more than 1 ns too long (see the top's record).

Rebuilt lane
============

The first routed lane failed two checks of its sign-off run. Its flow SDC held scan_en at 0 by case
analysis, so the resizer never buffered its 3,800 loads::

   fail slew/func/SS: ... edge_plane[1].u_plane/stage4_row[3][17]$_DFF_P_/SE 103.5 ns (at most 0.32)

and the scan outputs, tied low in the RTL, had no port buffer after the stitch::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The flow now reads the SDC with scan_en free (sign-off still holds it in each mode), and the stitch
script puts a buffer of its own at a scan output that has none. The lane was rebuilt from synthesis.
Global routing again had no overflow, and detailed routing ended with no violation after 47 minutes on
6 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed lane
     - rebuilt lane
   * - worst setup slack, SS, flow report, ps
     - -0.8
     - 0.0
   * - cell area, utilization
     - 4,911 um2, 64.0%
     - 4,943 um2, 64.0%
   * - clock tree path of the timing view, SS, ps
     - 171 to 221
     - 159 to 219
   * - detailed route violations
     - 0
     - 0

The sign-off figures of the rebuilt lane are in runs/signoff.csv and the README.

Slew misses
===========

The rebuilt lane's sign-off run passes 25 checks and fails electrical::

   fail slew/func/SS: 231 pins over; worst u_depth_plane/_08097_/A 0.4467 ns (at most 0.32)

All of them hang on one net of the depth plane, ``u_depth_plane/_02558_``: an INVx1_ASAP7_75t_SL
drives 58 loads and 42 fF. Two attempts did not remove it.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - slew repair on the routed database (``make lane-eco``: routed parasitics, repair_design with 20%
       margin, incremental global and detailed route)
     - stopped in detailed routing, ``[ERROR DRT-1231] Pin edge_plane\[2\].u_plane/slot\[1\].b\[4\]$_DFF_P_/SE
       does not have access point``; kept out of make signoff
   * - lane rebuilt from placement with SLEW_MARGIN = 40
     - 207 pins over at SS (worst 451 ps) and one setup miss of 8 ps (coef_beat to record_low[145]);
       the flow's repair never took up the net at any margin. The change was withdrawn and the lane above
       kept.

The next step is to find why the resizer leaves that net alone, or to size its driver directly.

Slew ECO
========

``make lane-eco`` (``flow/scripts/lane_eco.tcl``, 8 threads) runs on the routed lane's
``6_final.odb`` with the flow's SPEF. Three versions were run:

.. list-table::
   :header-rows: 1

   * - version
     - result
   * - repair_design with 20% margin (3 buffers in 2 nets), detailed placement of the new cells with
       every other cell locked, the wires of every net within 2 um of them taken out (695 nets), a pin
       without access point (DRT-1231) freeing its net and routing again
     - DRT-1231 on untouched pins in each round (``stage2_carry[15]/SI``, ``slot[1].b[4]/SE``,
       ``u_carry_save/_1050_/A``); after three rounds the router stalled at 569 violations for 60
       iterations. Withdrawn.
   * - the drivers of the 16 nets whose slew on the routed parasitics exceeds 256 ps (80% of the limit)
       each swapped for the next larger cell of its family and Vt until its net is under 256 ps
       (``u_depth_plane/_07357_`` INVx1 to INVx2, 230 ps), no buffer; wires of 175 nets of the resized
       cells and the cells touching them taken out
     - one round of DRT-1231 on the same two untouched pins, whose nets were freed; then 1,125, 256,
       1,376, 495, 461, 244 and 239 violations, 239 for the remaining 58 iterations

The 239 left are the router's own spacing checks between clock nets (``stage_clk``, ``clknet_0_*``)
and the M1 and M2 rails, mostly at clock gate outputs, on nets that the ECO did not touch; the
flow's own detailed route of the same lane had ended at 0. Whether sign-off's DRC deck sees them is
read from the lane's sign-off run. The flow's final report after the ECO gives 0 slew and 0
capacitance violations and a worst setup slack of +6.8 ps (was +4.9 ps).

Clock balance trial
===================

The lane's clock skew, 49.9 ps at SS against the plan's 45 ps (``make check-clock-tree``), comes
from the tree builder's balance of the clock gates: it puts BUFx12f delay buffers (``delaybuf_*``,
about 17 ps each at SS) above the gates and above the 342 ungated registers, and the 36 groups' mean
arrivals still run from 192.5 ps to 230.6 ps. The earliest registers are those of
``edge_plane[2].u_plane/slot[1]``, whose gate has no delay buffer (187.1 to 197.3 ps); the latest are
the ungated record registers behind five delay buffers (215.1 to 237.0 ps). The tree stage's own
database, on estimated parasitics, shows the same spread (198.2 to 240.6 ps), so it comes from the
balance and not from routing. The tree stage of both levels and the lane's ECO load the slow and
the fast corner together, and there a pin's early arrival is the fast corner's: a balance taken midway between
early and late in such a session mixes the corners (read on the routed top: ``g_column[0].u_lane/clk``
at 523.0 ps late and 305.0 ps early in a two-corner session).

A trial, not committed, extended the lane's ECO with a clock balance in a session of the slow corner
alone, on the routed parasitics of the seventh run's lane (build cache, not part of the flow): one
change at a time while each improves the skew, either the latest register's branch moved over its
nearest delay buffer or the earliest register's clock gate hung on the output of a clock buffer that
arrives later, the nearest one. Its moves: the loads of ``delaybuf_22``, ``delaybuf_6`` and
``delaybuf_0`` onto those buffers' inputs (49.9 -> 46.9 -> 42.5 -> 41.4 ps) and the clock gate of
``edge_plane[2].u_plane/slot[1]`` from ``clknet_leaf_1_clk`` onto ``delaynet_4_clk`` (103.5 ps to
136.6 ps at its clock pin; 34.3 ps estimated), with the three delay buffers removed and the five
changed nets routed again (0 violations). On the routed result the project's clock tree check
passes: 3,764 registers from 195.1 ps to 231.7 ps, skew 36.6 ps. Timed in the same way (one corner
a session, func mode, the lane's own constraints) it breaks timing that the lane met before:

   slow   setup -6.7 ps (6 endpoints; was +5.5 ps), hold +1.4 ps (was +36.7 ps)
   fast   hold -8.8 ps (25 endpoints, SI pins of the moved slot[1] group; was +7.5 ps)

The gate moved 33 ps where about 9 ps would have brought the skew inside the bound; the change
must be chosen by its effect on hold at FF and setup at SS as well, which needs the fast corner's
survey and hold buffers that the top's routed ECO has, and so a route of the whole lane. The lane's
tree and ECO stay as they were; the skew stays open at 49.9 ps.

Rebuilt from a clean checkout, and the lane's threshold ECO
===========================================================

``make signoff`` from a clean checkout of d910cbc rebuilt the lane with the committed flow (the
routed lane and its slew ECO; the ECO resized other drivers than on the earlier build, for example
``u_depth_plane/_10341_`` INVx1 to INVx2). Its sign-off (``signoff run signoff/hse_lane.toml``, into a
folder of its own, on that checkout) failed slack: ``setup/func/SS -2.65 ps, coef_valid to
record_high[129]; 4 of 7553 endpoints miss``, with 25 checks passing; the lane signed off before had
been built by an earlier flow and passed at +5.5 ps. The flow's own session times the same lane at
+3.5 ps at SS, so the two disagree by about 6 ps on these input paths.

The threshold ECO of the top (``hse_vt_eco.tcl``) now takes its two thresholds from the environment,
and ``make lane-vt-eco`` runs it on the routed lane between SLVT and LVT, with setup repaired up to
10 ps (``VT_SETUP_AIM``) for that disagreement; ``make signoff`` runs it after the lane's slew ECO and
before its timing views. On a copy of the rebuilt lane: no hold path to repair at FF, 40 cells to
SLVT at SS, setup in the flow's session from +3.5 ps to +18.6 ps, hold +28.0 ps at SS and +12.2 ps
at FF. Sign-off of that copy (on a checkout whose ``build/hse_lane`` is the copy): SIGNOFF PASS, 26
checks (the lock not compared, since that checkout has no copy of the locked limits beside it), setup
+12.5 ps at SS (coef_valid to record_high[130]), +81.1 ps at TT, +109.9 ps at FF; hold +30.9 ps at
SS, +23.7 ps at TT, +12.2 ps at FF.

Ninth run: the lane through make signoff
========================================

``make signoff`` from a clean clone of 9c9030f (26 December, 08:53), brought to 7459c4f during the
lane's detailed route, before any stage that reads a file which that commit changed (the threshold
ECO, the timing views), so the lane is that of a clean checkout of 7459c4f. The lane's stages, in
the order of the Makefile: the routed lane, its slew ECO (14 drivers resized), then its threshold ECO
with the parasitics read before the SDC::

   hold paths (FF)  no LVT/SLVT cell on a failing hold path
   swap (SS)        before: setup -2.7 ps (4 endpoints), hold +35.9 ps, as sign-off timed the
                    eighth run's lane (-2.65 ps); 106 cells to SLVT; after: setup +17.5 ps, hold +30.2 ps
   check (FF)       hold +12.2 ps

Sign-off of this lane, from the project's root with the lock compared
(``signoff run signoff/hse_lane.toml --record``, build/signoff/hse_lane9): SIGNOFF PASS, 26 checks
passing::

   setup   +17.5 ps at SS (coef_valid to record_high[71]), +81.1 ps at TT, +109.9 ps at FF
   hold    +30.2 ps at SS, +23.7 ps at TT, +12.2 ps at FF (stamp_data[6] to stage7_block_x[0] SI)
   output  setup +103.7 ps at SS, hold +33.0 ps at FF
   clocks  port register skew 21.9 ps at SS, 16.1 ps at TT, 13.2 ps at FF (limit 45.45 ps); clock
           pin slew 33.5 ps at TT (limit 60 ps)
   slew    worst 302.4 ps at SS (limit 320 ps), 0 pins over
   ir      0.35% VDD, 0.30% VSS (limit 0.5%)
   size    30,164 cells (buffers and ties aside); power 11.65 mW at TT on the workload
   mutants 29 of 30 caught, 20 of 20 in control; the survivor is hse_lane_skid.sv:63, node_slot[1]
           stuck at 0, which a lane with SLOTS = 2 never exercises (verification.rst)

The run's own sign-off of the lane, made beside it before the pending row for the lane's setup was
removed (build/signoff/hse_lane_early in that clone), had the same figures and failed only on that row
("nothing fails under the pending row hse_lane:slack: remove the row").

hse_lane_routed.png is this lane's final layout (``make pictures-routed``; signal and clock wiring
shown, power grid hidden).
