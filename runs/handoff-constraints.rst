=====================================================
Hand-off constraints and the flow's hold exception
=====================================================

This record covers three changes and the runs that showed their effect: the hand-off SDCs, which
were copies of the flow's own SDC, the flow's hold exception between the two clocks, which was wider
than its reason, and the check of the lane's sliced registers in continuous integration, which could
not fail. The build folder of the eleventh run did not survive a change of machine, so every figure
here comes from runs made on the commits named.


The hand-off SDC was the flow's SDC
===================================

``make handoff`` copied each level's ``6_final.sdc``. ORFS writes that file from the constraints of
the clock tree session (``4_cts.sdc``), and the later stages copy it forward. Those sessions read the
committed SDC with ``HSE_FLOW_SDC`` set, so the file carried the flow's settings:

- the top's had the flow's exception ``set_false_path -hold -to [get_clocks axi_clk]`` and
  ``set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]``, which removed every hold
  check on the AXI4-Lite inputs, on the register file's own axi_clk paths and on every crossing
  between the clocks (write_sdc keeps exceptions and drops comments, so the reason that confines
  them to the flow's two-corner sessions was lost);
- the lane's lacked func mode's ``set_case_analysis 0`` on scan_en;
- both referred their port delays to the register that ``at_mean_arrival`` chose in the clock tree
  session, on placement estimates, not to the one that sign-off chooses on the final parasitics;
- neither level handed off its shift-mode SDC.

The hand-off now has an SDC for each level, mode and corner, written by
``flow/scripts/handoff_sdc.tcl`` in a session that loads what sign-off's timing session of that mode
and corner loaded (its Liberty files, the final layout, its extracted parasitics, the committed SDC
and its variables, all read from sign-off's timing script), in sign-off's order, and writes the
constraints back with write_sdc. The files therefore come after the level's sign-off. The check
(``check-handoff-sdc``, part of ``make handoff``) reads each file back in the same way, writes it in
sign-off's units and compares it line by line with sign-off's ``effective.sdc`` of that mode and
corner, the constraints as sign-off read them; ``check-handoff-sdc-fault`` runs it on each level's
``6_final.sdc`` and must see it fail.

A first version wrote the files from the flow's ORFS settings and the flow's ``6_final.spef``. On the
lane it picked the same reference register as sign-off in func mode, but in shift mode another one at
every corner (``record_low[33]`` against sign-off's ``u_depth_plane/stage2_carry[2]`` at SS, for
example), since sign-off reads its own Liberty of the sequential cells and its own extraction. That
version was replaced before any hand-off was made with it.

On the lane of the twelfth run (below), whose flow inputs are those of the eleventh run, with its
sign-off ``build/signoff/hse_lane_s16``, at 7d9328f:

.. code-block:: text

   PASS hse_lane func fast: 942 constraints, equal to the signed ones
   PASS hse_lane func typical: 942 constraints, equal to the signed ones
   PASS hse_lane func slow: 942 constraints, equal to the signed ones
   PASS hse_lane shift typical: 942 constraints, equal to the signed ones
   PASS hse_lane shift fast: 942 constraints, equal to the signed ones
   PASS hse_lane shift slow: 942 constraints, equal to the signed ones

and on the lane's own ``6_final.sdc``, as the fault:

.. code-block:: text

   FAIL hse_lane func slow: the hand-off SDC has 612 more constraints that the signed constraints lack
   FAIL hse_lane func slow: the hand-off SDC lacks an exception of the signed constraints: set_case_analysis 0 [get_ports {scan_en}]
   FAIL hse_lane func slow: the hand-off SDC lacks 612 more constraints of the signed constraints

(each preceded by ten named port delays, which refer to ``edge_plane[2].u_plane/stage1_c[34]`` in the
flow's file and to ``u_depth_plane/stage2_carry[2]`` in sign-off's). The reference register differs
between corners in sign-off's own reading too (SS ``u_depth_plane/stage2_carry[2]``, FF
``u_depth_plane/stage2_sum[3]``, TT ``u_depth_min/stage7_minimum[17]``), which is why there is one
file per corner.


The top's hand-off files need the top's sign-off and have not been written. The scripts were tried
on the top's tree stage database (this run's ``4_cts.odb``) with the flow's slow Liberty files
standing in for sign-off's and no parasitics: the committed func SDC read and written back, and the
flow's ``4_cts.sdc`` (which the later stages copy to ``6_final.sdc``) read back, compared as the
check compares them:

.. code-block:: text

   FAIL hse func slow: the hand-off SDC has an exception that the signed constraints lack: set_false_path -hold -from [get_clocks {axi_clk}] -to [get_clocks {clk}]
   FAIL hse func slow: the hand-off SDC has an exception that the signed constraints lack: set_false_path -hold -from [get_clocks {clk}] -to [get_clocks {axi_clk}]
   FAIL hse func slow: the hand-off SDC has 2166 more constraints that the signed constraints lack
   FAIL hse func slow: the hand-off SDC lacks 2166 more constraints of the signed constraints

The flow's hold exception narrowed
==================================

The exception exists because OpenSTA, with both corners loaded in one session, gives the generated
axi_clk one corner's clock latency at the other corner too, so that a path between clk and axi_clk
compares a launch and a capture of different corners. ``-to [get_clocks axi_clk]`` also covered paths
within axi_clk and the AXI4-Lite inputs, whose launch and capture carry the same corner's latency.
Since e268485 the exception is ``-from clk -to axi_clk`` and ``-from axi_clk -to clk``.

The tree stage of the top was run twice on the same placed database (this run's ``3_place.odb``, 8
threads): once with the narrowed exception (the run below) and once with the earlier SDC
(``HSE_FUNC_SDC`` set to the file of 771451a, in a copy of the build folder):

.. list-table::
   :header-rows: 1

   * - exception
     - hold endpoints found after the tree
     - hold buffers
     - components
   * - earlier (to axi_clk, axi_clk to clk)
     - 9,867
     - 95
     - 63,474
   * - narrowed (clk to axi_clk, axi_clk to clk)
     - 9,877
     - 95
     - 63,484

The ten further cells are hold buffers in front of input buffers of nine AXI4-Lite address inputs
(``s_axi_awaddr[2]``, ``[4]`` to ``[11]``) and on the scan input of ``u_reset/axi_open``, an axi_clk
to axi_clk path: paths that the hold stage after global routing repaired one corner at a time in the
eleventh run. No false miss of the kind that the exception is for appeared on them. The layout
therefore changes, and the top is built again from the tree stage on.


The slice check in continuous integration
=========================================

``check_targets.tcl`` read ``off their column`` from the slice report of stage 3_1, which the slice
script writes right after it sets every register on its target, so the count was 0 by construction.
It now reads the placed lane (``3_place.odb``) and the database that the slice script left
(``3_1_place_gp_skip_io.odb``), and fails on any sliced register that is not firm, not at its
place, or missing. Its fault moves one sliced register 5 um east in the placed lane; in continuous
integration from a clean clone of aae58c2 (empty HOME, 06:08 to 06:20, ``ci passed``):

.. code-block:: text

   sliced registers   1688, 0 off their column, 0 moved along it, 0 not firm, 0 missing (worst 0.000 um)
   FAIL 1 of 1688 sliced registers are off their column, 0 moved along it, 1 not firm, 0 missing


Twelfth run: make signoff with an empty build folder
====================================================

The lane's flow (``make lane-final lane-eco lane-vt-eco lane-views``, 8 threads) ran from 04:09 to
05:36 with an empty build folder; no commit since the eleventh run changes an input of it. Its
sign-off at 61f90cd (``--out build/signoff/hse_lane_s16 -j 6``, 15 minutes beside the top's flow)
gave SIGNOFF PASS, 27 checks, with the eleventh run's figures (setup +17.52 ps, hold +12.16 ps,
32,500 cells at synthesis, 34.55 clocks per tile)::

   SIGNOFF PASS hse_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``make signoff`` started at 05:36 and was stopped at 05:59, after the top's tree stage, to take up
the Makefile of 7d9328f, in which the hand-off runs after the sign-offs; it was started again at
05:59 and resumed at global route.

The top's global route and the hold stage after it (one corner a session) ended at 06:30; the hold
stage put in 115 hold buffers at FF in its first round and 21 in its second.
The detailed route ran from 06:31 to 07:54 (83 minutes, 8 threads, 22.3 GB peak) and ended with 0
violations: 17,931, 2,106, 1,351, 32, 5, 1, 1, 0 after its iterations (the eleventh run: 18,068,
2,307, 1,311, 30, 10, 2, 0). The threshold ECO after it read SS setup -32.3 ps (21 endpoints) and FF
hold -8.0 ps (3 endpoints); it turned 9 cells on the failing hold paths to RVT and 94 cells to LVT
for setup, and left SS setup +1.3 ps and FF hold +0.8 ps. The first round of the routed ECO
(08:13 to 09:30, 12 threads as its script sets) moved two late clock branches at FF (port registers
from 27.3 to 23.5 ps apart), made 243 new or resized cells, left SS setup at -20.9 ps on one endpoint
before routing and routed the whole top again to 0 violations (18,002, 2,270, 1,337, 23, 5, 5, 0).
The threshold ECO after it read SS setup -40.7 ps (2 endpoints) and FF hold -2.4 ps (5 endpoints),
turned 14 cells to RVT for hold and 6 to LVT for setup, and left SS setup at -13.5 ps on one
endpoint, FF hold +0.6 ps. The second round of the routed ECO (sizing only) came next. These are the
flow's own figures.

That session ended during the second round. The next session had the build folder back and started
``make signoff`` again at 15:07 (dfdac04); every finished stage was skipped by its checksums or by
its inputs' recorded dates, and the second round ran from its start. It read SS setup -13.5 ps
(1 endpoint) and 2 slew violations before its changes; it sized 31 drivers for slew, among them
net21753 (a first-round long-wire buffer's net) from BUFx4f to BUFx24, 367.7 to 308.6 ps and still
over its 272 ps aim, put in 23 hold buffers, and left SS setup +10.2 ps before the route (63 new or
resized cells). Its route ended with 0 violations (18,197, 2,160, 1,318, 41, 8, 8, 0). The threshold
ECO after it changed nothing: SS setup +1.0 ps, FF hold +2.3 ps (flow's figures). The route patch
found its net routed otherwise and left the layout as it was.

Sign-off of that top (``make signoff``, build/signoff/hse, after the lane's sign-off, which gave
SIGNOFF PASS with 27 checks and the eleventh run's figures)::

   SIGNOFF FAIL hse (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
   electrical  slew/func/SS: 1 pins over; worst wire7661/A 0.3339 ns (at most 0.32)
               (the same pin at TT 329.2 ps and FF 327.4 ps, in both modes)
   slack       setup +1.0 ps at SS (stamp_ready[4] to g_column[4].u_collector/stamp_data[51]),
               hold +15.8 ps at SS, +9.1 ps at TT, +2.3 ps at FF
   routing     0 violations, 0 opens, 0 shorts of 62,833 signal nets; 510,984 um of wire
   ir          1.98% VDD, 1.31% VSS

wire7661/A is the load of net21753, driven by wire21754 (BUFx24, R) in the south band at 286.7,
4.3 um. Its route, read from the final DEF: M3 up the channel west of lane 3 from y 4.5 to 127.9 um
(123.4 um), then M2 east along the north band from x 282.7 to 328.2 um (45.5 um), 34.2 fF of wire
in all. The eleventh run's sign-off had its worst slew on the same pin name at 294.3 ps. The
driver is the largest buffer, so sizing cannot mend it; the second round's own estimate on the
first round's parasitics (308.6 ps) was already over its aim.

The hand-off was written from this sign-off, and the check passed on all twelve SDCs (the lane's six
with 942 constraints each, the top's with 3,289 in func mode and 3,287 in shift mode, each equal to
sign-off's reading); on the flow's SDCs it failed as it should, the top's on the two hold exceptions
(``set_false_path -hold -from [get_clocks {axi_clk}] -to [get_clocks {clk}]`` and the reverse) and
the lane's on the missing ``set_case_analysis 0 [get_ports {scan_en}]``. Flat timing and the
project's other checks passed, each failing on its bad input.

The fix is a third round of the routed ECO (``make hse-eco-split``): the second round's settings,
and for each net that sizing leaves over the aim and that runs from one band to the other over a
lane, a buffer (BUFx6f) in its loads' band at its driver's x next to the lane row, which then drives
the loads, so that the crossing carries only its own wire. The net is the scan path from
``u_status/stamp_seen[7]`` to ``scan_lockup_15_0``, the last flop of chain 15 and its lockup latch.
Of the two nets left over the aim after sizing on this layout, the round split net21753
(eco_split_1 set at 286.686, 127.589 um before legal placement, 1.9 um at most from there after it)
and left u_intake/_0379_, whose driver and load are both in the north band. The route patch is taken
out of ``make signoff``: its one edit is for the ninth run's layout, and on the tenth, eleventh and
this run's layouts it left the layout as it was.

The first run of the third round (66b5e4d, 17:13 to 18:17, route 0 violations: 18,092, 2,227, 1,429,
63, 9, 6, 0) made the buffer but connected neither its output nor wire7661/A: the timer's
``make_net`` gave the new net a name of its own (eco_split_net121914), so that ``connect_pin`` by the
asked name connected nothing and reported nothing. Its in-session estimate of 0 slew violations
came from the unconnected pin. ``make signoff`` on that top (18:17) gave SIGNOFF PASS for the lane
again (27 checks) and for the top::

   FAIL  structure    undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": wire7661.A
   FAIL  constrained  endpoints/func and endpoints/shift: 1 endpoints are unconstrained: scan_lockup_15_0/D

and was stopped there. The round now makes the buffer, the net and the connections in the database
(whose callbacks keep the timer in step) and fails unless each moved load and the buffer's output are
on the new net and its input on the old one. It was run again from a copy of the second round's
result as the threshold ECO left it (the layout that sign-off failed on electrical), starting at
18:57; with the same 15 new or resized cells, the same split and the same estimates before the route
(SS setup +12.2 ps, 0 slew violations, now with the new net unrouted in the session, so that its
wire is not in the estimate).

That run's route ended with 0 violations (18,025, 2,015, 1,304, 22, 8, 8, 0; 27 minutes for the
first iteration against 17 in the run before, on the same machine), and the threshold ECO after it
read SS setup +9.6 ps and FF hold +4.3 ps and changed nothing (flow's figures). The new buffer and
wire7661/A were now on one net (eco_split_net1 in the final netlist). Sign-off of that top, started at
20:52 (``make signoff-hse`` beside the project's own checks, the lane's sign-off of 18:17 standing,
as the lane's flow had not changed), failed electrical on another crossing, and was stopped once it
had::

   FAIL  electrical   11 of 13 items passed
         slew/func/SS: 4 pins over; worst g_column[1].u_collector/_669_/B 0.3419 ns (at most 0.32)
         (the same in shift mode)

The net is g_column[1].u_collector/net7272: place7273 (BUFx3, R) in the north band at 135.4,
128.5 um drives four loads in the south band (y 5.7 to 7.6 um) across lane 1, 27.1 fF of wire. On
the second round's routes it read 235.1 ps, under the 272 ps aim, so no round touched it; the route
of the whole top in the third round gave it 341.9 ps. Every route of the whole top routes the lane
crossings anew, and their slew moves with it (net21753: 308.6 ps on the first round's routes, 333.9
ps on the second's; net7272: 235.1 ps, then 341.9 ps).

Two changes follow.

- The threshold ECO now also turns the driver of each net with an input pin over 310 ps to the
  faster threshold (VT_SLEW_AIM), since a swap keeps the route. On this top it turned place7273 to
  LVT and left the four pins at 321.8 ps by its own timing, still over 320 ps; the top's libraries
  hold no SLVT cells, so no further swap is open. Sign-off of that layout (``make signoff-hse``,
  21:28 to 22:00)::

     SIGNOFF FAIL hse (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
     electrical  slew/func/SS: 4 pins over; worst g_column[1].u_collector/_669_/B 0.3218 ns (at most 0.32)
     slack       setup +9.6 ps at SS (stamp_ready[4] to g_column[4].u_collector/stamp_data[69]),
                 outputs +13.7 ps at SS (scan_out[10]); +134.4 ps at TT, +205.0 ps at FF; shift setup
                 +98.2 ps at SS; hold +14.4 ps at SS, +10.6 ps at TT, +4.3 ps at FF
     clocks      port register skew 25.4 ps at SS; clock pin slew 54.1 ps at TT
     routing     0 violations; 510,921 um of wire
     drc         0 violations (225 of 1,122 windows); lvs passes
     ir          1.98% VDD, 1.31% VSS
     size        61,415 cells placed, cell area 8,522.0 um2; power 195.0 mW at TT

  Every other check passed on it; hand-off and flat timing were not run on it.
- The third round now sizes the driver of every net that runs from one band to the other up its
  family until the net's worst input pin is under 200 ps on the present route
  (ECO_CROSSING_SLEW_PS), and splits the crossings that sizing leaves over that aim. Tried on the
  second round's layout without placement or routing (``ECO_DRY_RUN=1``): 106 nets cross a lane; 19
  drivers were sized (net7272 BUFx3 to BUFx6f, 235.1 to 199.3 ps), 9 nets were left over 200 ps with
  BUFx24 drivers (209.6 to 333.9 ps) and each got a buffer in its loads' band, among them net21753
  as before and net21752 to ``u_status/collector_seen[6]``; SS setup +12.2 ps and 0 slew violations
  estimated before the route, with the new nets unrouted in the session. This round has not been
  run through its route: the third round is to run again from the second round's layout, followed
  by the threshold ECO, views and sign-off.

The third round with the crossing sizing, from the second round's layout
------------------------------------------------------------------------

``make signoff`` from the second round's layout as the threshold ECO left it (its checksums moved
back, so that every earlier stage was skipped), started at 22:31 at 87fc921. The third round sized
19 crossing drivers and split 9 nets, as in its dry run, and its route ended with 0 violations
(18,206, 2,312, 1,365, 41, 7, 7, 0; 46 minutes). The threshold ECO after it read SS setup +2.7 ps
and FF hold +2.6 ps, turned the drivers of two nets over 310 ps to LVT (wire7627, wire7632), and
left their pins at 364.1 and 367.2 ps. The lane's sign-off gave SIGNOFF PASS again (27 checks); the
top's::

   SIGNOFF FAIL hse (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   electrical  slew/func/SS: 2 pins over; worst eco_split_8/A 0.3672 ns (at most 0.32), wire7626/A 0.3641 ns
   clocks      port_skew/func/SS/clk: 0.051611 ns (at most 0.04545),
               g_column[7].u_collector/u_queue/read_pointer[0]$_SDFFE_PP0P_/CLK at 0.7109, mean 0.7626;
               38 of 1025 port registers over
   slack       setup +2.7 ps at SS; hold +13.5 ps at SS, +10.3 ps at TT, +2.6 ps at FF
   ir          1.98% VDD; power 195.0 mW; 61,423 cells placed, cell area 8,525.7 um2

Its hand-off and flat timing were stopped once the causes below were found.

Slew. Both nets cross lane 7 in the channel west of it, on the guides that the global route gave
them: net7626 (wire7627, BUFx10 after sizing, south band, to wire7626/A in the north band) went on
M3 for 119 um up the channel (3.73 kohm in 6_final.spef) and on M2 for 54 um along the bands
(1.62 kohm), 34.2 fF in all; net7631 (wire7632, BUFx24, to the split buffer eco_split_8) the same
way. Sizing and splitting leave that wire as it is. Of the top's signal wire, 2,564 um were on M7,
and no crossing used M7 over a lane, though the lanes block M1 to M6 only.

Port register skew. The stage of clk_tap_8_feed_2, at the south end of the clock feed that takes
tap 8's clock across the lane row, went from 82.8 ps to 55.3 ps at SS, with the feed's route the
same wire for wire (M5 up the channel at x 579.660 um): its load fell from 29.8 to 20.2 fF. On the
second round's route net7626 ran on the next M5 track (x 579.612 um) for its whole length; the
third round resized its driver, the global route gave it new guides, and it left M5. All of column
7's south band registers moved 29 ps earlier, after the routed ECO had balanced them on the earlier
parasitics. On this route the feeds of taps 4 to 7 each had a data net on the next M5 track, those
of taps 2, 3 and 8 none.

Two changes follow.

- The third round rewrites the route guides of every net that runs from one band to the other before
  its detailed route (``ECO_CROSSING_LAYERS``, hse_crossing_guides.tcl): vertical M3 and M5 guides
  longer than 10 um go to M7, widened by three gcells on each side, horizontal M2 guides longer than
  10 um go to M4, and wherever another guide of the net meets a moved one, via guides and a plain
  guide on each layer of the step join them. This also takes the data nets off the M5 tracks beside
  the clock feeds. A trial on the third round's layout that routed the 106 crossings alone, with a
  first version that gave no plain guides at the joins, stopped after 15 minutes at DRT-1231 on
  u_feeder/g_stage[0].data[61]$_DFF_P_/SE, a scan enable load; whether the missing guides caused it
  was not established, and the trial was not run again.
- The threshold ECO at the top now first slows clock cells where port registers sit more than 30 ps
  before the mean on the final routes (``VT_SKEW_AIM``): the topmost cell above such a register
  that is above no lane or SRAM and all of whose registers sit at least 8 ps before the mean, turned
  to RVT, which keeps the route. On the third round's layout (a copy, outside the build) it turned
  clk_tap_8_feed_1, clk_tap_8_feed_2, clk_tap_8_feed_3, clk_tap_2_feed_1 and clk_tap_2_feed_2 to RVT
  and left port registers 27.0 ps from the mean at SS and 20.5 ps at FF, SS setup +6.8 ps (from
  +2.7 ps), SS hold +13.5 ps and FF hold +3.2 ps, by its own timing. Its first version looked at
  port registers alone, slowed the trunk, which moved the mean with every register, and then, with
  the mean's late bound in its test, clk_tap_8_out_1 (above lane 7) and clk_tap_2_out_1, which left
  scan_out[14] at -11.7 ps of setup and g_column[1].arrive_item[2] at -2.6 ps of hold at SS.



Thirteenth run: the crossing guides and the clock swaps
-------------------------------------------------------

``make signoff`` again from the second round's layout as the threshold ECO left it (checksums moved
back as before), started at 00:19 at 87fc921 with both changes in its working tree, which were
committed unchanged as 555c4f9 while it ran; it ended with status 0 at 02:25. Every stage before the
third round was skipped by its checksums.

The third round made the same 19 sizings and 9 splits as before (SS setup +12.2 ps and 0 slew
violations estimated before the route), then moved 125 guides of the 106 crossings (108 M3 and M5
columns to M7, 2 of them under an M7 strap of the supply, 17 M2 runs to M4). Its route ended with 0
violations (18,246, 2,330, 1,436, 28, 5, 5, 0; 49 minutes). net7626 now crosses on M7 at x 579.280
um. The top's signal wire on M7 went from 2,564 um to 15,332 um, on M3 from 132,202 to 120,057 um.

The threshold ECO after it read SS setup -14.3 ps (21 endpoints), FF hold -2.0 ps (1 endpoint), and
port registers from 709.4 to 781.8 ps at SS against a mean of 758.2 ps (48.8 ps). In three rounds it
turned nine clock cells to RVT: the first feed buffer of taps 2, 4, 6, 7 and 8, the second and
third of tap 8, and two delay buffers under tap 5's south branch and column 4's link clock gate,
which left port registers 29.1 ps from the mean. It then turned 5 cells to RVT for hold and 9 to LVT
for setup, and found no input pin over 310 ps (worst 271.5 ps): SS setup +6.0 ps, and at FF hold
+2.9 ps and port register skew 24.9 ps (flow's figures).

The lane's sign-off gave SIGNOFF PASS (27 checks) with the eleventh run's figures, the top's::

   SIGNOFF PASS hse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   slack       setup +3.4 ps at SS (stamp_ready[6] to g_column[6].u_collector/stamp_data[54]),
               outputs +8.8 ps at SS (scan_out[14]); +124.4 ps at TT, +194.2 ps at FF; shift setup
               +97.6 ps at SS; hold +13.8 ps at SS, +9.9 ps at TT, +2.9 ps at FF
   electrical  worst slew 271.5 ps at SS (place7441/A)
   clocks      port register skew 29.1 ps at SS, 21.4 ps at TT, 24.9 ps at FF; clock pin slew
               54.1 ps at TT
   routing     0 violations, 0 opens, 0 shorts of 62,845 signal nets; 510,905 um of wire
   drc         0 violations (225 of 1,122 windows); lvs passes
   ir          1.98% VDD, 1.31% VSS
   size        61,423 cells placed, cell area 8,525.7 um2; power 195.0 mW

The hand-off check found all twelve hand-off SDCs equal to sign-off's reading (the lane's six with
942 constraints each, the top's with 3,289 in func mode and 3,287 in shift mode) and failed on the
flow's SDCs as before. Flat timing passed (func slow setup +3.4 ps, hold +13.8 ps; func fast +191.9
ps, +2.9 ps; shift slow +97.6 ps; shift fast +385.3 ps, +2.9 ps), as did the clock tree (lane skew
40.6 ps; taps -13.5 to +2.9 ps from the top's mean; port registers within 28.8 ps), Vt mix (top
0.0% SLVT of 61,423 cells), slices (0 of 1,688 moved), floorplan (channels 7.677 um), four-state
simulation and scan shift, each failing on its bad input in the same run.

This top's route has been through the guides and the swaps once. The clock feeds carry no spacing
rule, so what runs beside them still changes their delay with each route of the whole top; the
threshold ECO's clock swaps answer that after the route, with RVT the last threshold that they can
turn a feed cell to.

The top's figures in runs/signoff.csv were written by a further sign-off of the same layout after the
run (``signoff run signoff/hse.toml --record --out build/signoff/hse_record -j 11``), which gave
SIGNOFF PASS with 29 checks (record not applicable in a recording run) and the same figures.
