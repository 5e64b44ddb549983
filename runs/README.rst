====
Runs
====

Each row is one run of the flow. Timing is at SS in func mode from the flow's own report of the stage
reached (ideal clocks before the tree), or from sign-off where the row says so; hold is at the fast
corner. Area is the standard cell
area of the level (macros and lanes left out).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - area um2
     - record
   * - lane, ABC delay script
     - hse_lane
     - before 0efe1ac
     - detail placement
     - 0 (+94)
     - 0
     - -8.9
     - not routed
     - not routed
     - 5,560 (synthesis)
     - lane-synthesis-and-placement.rst
   * - lane, no ABC delay script
     - hse_lane
     - 0efe1ac
     - detail placement
     - 0 (+59)
     - 0
     - -9.1
     - not routed
     - not routed
     - 4,413
     - lane-synthesis-and-placement.rst
   * - top, stand-in lane, first RTL
     - hse
     - 8cbe3a5
     - global placement
     - -409
     - -180
     - -13
     - not routed
     - not routed
     - n/a
     - top-placement.rst
   * - top, stand-in lane, pipelined RTL
     - hse
     - b519d28
     - global placement
     - -170
     - -0.81
     - -16
     - not routed
     - not routed
     - n/a
     - top-placement.rst
   * - top, placed lane, collectors fenced
     - hse
     - 162cc91
     - detail placement
     - -210
     - -11.7
     - -178
     - not routed
     - not routed
     - 75,509 with macros
     - top-placement.rst
   * - top, status inputs registered on arrival
     - hse
     - 0b9d47a
     - detail placement
     - -240
     - -2.7
     - not read
     - not routed
     - not routed
     - n/a
     - top-placement.rst

   * - lane, slice columns packed under the pins
     - hse_lane
     - fdf25c4
     - global route, stopped
     - +2.4 (tree)
     - 0
     - +20.0 (tree)
     - about 2,300 congested cells
     - not routed
     - 4,414 placed
     - lane-routing.rst
   * - lane, slice columns spread
     - hse_lane
     - fdf25c4
     - GDS
     - -0.8
     - 0
     - met
     - 0
     - 0
     - 4,911
     - lane-routing.rst
   * - lane, scan_en free in the flow, scan output buffers
     - hse_lane
     - c407533
     - GDS and sign-off
     - +4.9 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 4,905 (sign-off)
     - lane-routing.rst, signoff.csv
   * - top, tree builder alone, placed lane views
     - hse
     - fdf25c4
     - clock tree, stopped
     - -1677
     - -362
     - not read
     - not routed
     - not routed
     - n/a
     - top-clock-tree.rst
   * - top, own trunk, clock gate copies, lanes on the M5 grid
     - hse
     - 31a5d5f
     - detailed route, stopped
     - -246 (tree)
     - not read
     - -231 (tree)
     - 0
     - 4,197 (iteration 8)
     - n/a
     - top-clock-tree.rst
   * - lane, slew ECO by driver sizing
     - hse_lane
     - cadfa16
     - GDS and sign-off (PASS)
     - +5.5 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 4,906 (sign-off)
     - lane-routing.rst, signoff.csv
   * - top, SRAMs on the track grids, clock groups, pipelined feeder
     - hse
     - a56721f (placement eeea61c)
     - GDS and sign-off (FAIL, 19 pass)
     - -190 (sign-off)
     - -10.2 (sign-off)
     - -71 (sign-off, SS)
     - 0
     - 3
     - 8,142 (sign-off)
     - top-clock-tree.rst, top-routing.rst, signoff.csv
   * - top, lock-up latches at the receiving end, relay outside the fences
     - hse
     - d504378's stitch with the fence change (withdrawn)
     - global route
     - -305
     - -41.3
     - -195 (tree)
     - 0
     - not routed
     - n/a
     - top-routing.rst
   * - top, third placement of the committed flow
     - hse
     - d504378
     - GDS (flow's final report)
     - -144.2
     - -17.2
     - 1,774 endpoints (flow, two corners)
     - 0
     - 0
     - n/a
     - top-routing.rst, top-closure.rst
   * - top, send register, south band clock chain, M9 mesh, global route repair
     - hse
     - RTL 276b8bf, flow ccfd5e3
     - GDS and sign-off (FAIL, 22 pass)
     - -61.3 (sign-off)
     - -0.67 (sign-off)
     - -42.2 (sign-off, SS), -22.0 (FF)
     - 0
     - 0
     - 8,411.5 (sign-off)
     - top-closure.rst
   * - top, named intake registers and count copies, hold stage at global route, threshold ECO
     - hse
     - RTL e04be64, flow 3d34c49
     - GDS and sign-off (FAIL, 24 pass)
     - -8.9 (sign-off)
     - -0.009 (sign-off)
     - -9.7 (sign-off, SS), -12.3 (FF)
     - 0
     - 0
     - 8,420.3 (sign-off)
     - top-closure.rst, signoff.csv
   * - top, slew repair at the end of the hold stage (from the fifth run's global route)
     - hse
     - RTL e04be64, flow e95cd39
     - GDS and sign-off (OPEN, 26 pass)
     - 0 (sign-off)
     - 0 (sign-off)
     - -7.2 (sign-off, SS), -11.0 (FF)
     - 0
     - 0
     - 8,440.0 (sign-off)
     - top-closure.rst, signoff.csv
   * - top, routed ECO (clock balance, slew, hold buffers, whole detailed route) and threshold ECO on the sixth run's layout
     - hse
     - RTL e04be64, flow 726ac68
     - GDS and sign-off (OPEN, 27 pass)
     - 0 (sign-off)
     - 0 (sign-off)
     - +6.9 (sign-off, SS), +1.3 (FF)
     - 0
     - 0
     - 8,445.9 (sign-off)
     - top-closure.rst, signoff.csv
   * - top, trial: routed ECO with late branches moved, the plan's 30 ps, lanes to the mean, 25% slew margin, on the sixth run's layout
     - hse
     - RTL e04be64, routed ECO of the working tree before efea5cc
     - GDS and partial sign-off (slack, clocks, electrical)
     - -14.3 (sign-off, scan_out[13])
     - -0.014 (sign-off)
     - +6.6 (sign-off, SS), +0.6 (FF)
     - 0
     - 0
     - n/a
     - top-closure.rst
   * - lane, trial: clock balance in the lane's ECO
     - hse_lane
     - lane of 3d34c49, trial script not committed
     - GDS (own checks only)
     - -6.7 (own sta, SS)
     - n/a
     - -8.8 (own sta, FF)
     - 0
     - 0
     - n/a
     - lane-routing.rst
   * - eighth run: make signoff from a clean checkout, lane
     - hse_lane
     - clean clone of d910cbc
     - GDS and sign-off (FAIL, 25 pass; OPEN again with its pending row)
     - -2.65 (sign-off)
     - -0.009 (sign-off)
     - +30.9 (sign-off, SS), +12.2 (FF)
     - 0
     - 0
     - n/a
     - lane-routing.rst
   * - eighth run: make signoff from a clean checkout, top
     - hse
     - clean clone of d910cbc, routed ECO of efea5cc
     - GDS and sign-off (FAIL, 25 pass; OPEN, 26 pass, with its pending rows)
     - -8.0 (sign-off, stamp_ready[4] to a clock gate enable)
     - -0.008 (sign-off)
     - +9.1 (sign-off, SS), +1.3 (FF)
     - 0
     - 0
     - 8,527.1 (sign-off)
     - top-closure.rst
   * - top, trial: routed ECO with the parasitics read first and setup to 10 ps, on the eighth run's layout
     - hse
     - 7459c4f
     - GDS (flow sessions and an OpenSTA session in sign-off's order)
     - -11.8 (own sta, u_intake/g_quad[1].farther[7])
     - n/a
     - +7.1 (SS), +2.1 (FF)
     - 0
     - 0
     - n/a
     - top-closure.rst
   * - ninth run: make signoff from a clean checkout, lane
     - hse_lane
     - clean clone of 9c9030f, lane stages as of 7459c4f
     - GDS and sign-off (PASS, 26 pass, lock compared)
     - +17.5 (sign-off)
     - 0 (sign-off)
     - +30.2 (sign-off, SS), +12.2 (FF)
     - 0
     - 0
     - 4,891.1 (sign-off)
     - lane-routing.rst, signoff.csv
   * - ninth run: make signoff from a clean checkout, top
     - hse
     - clean clone of 9c9030f brought to 5b369f6; sign-off with the SDC and pending rows of the commit after it
     - GDS and sign-off (OPEN, 26 pass, lock compared; open: slack, clocks, electrical)
     - -2.6 (sign-off, scan_out[13]); registers +1.1
     - -0.003 (sign-off)
     - +1.9 (sign-off, SS), +1.4 (FF)
     - 0
     - 0
     - 8,507.6 (sign-off)
     - top-closure.rst, signoff.csv

   * - second round of the routed ECO on the ninth run's top (sizing only)
     - hse
     - 6d97fb9 on a copy of the ninth run's top; sign-off at 5f35d0f and 6cca9c3
     - GDS and sign-off (OPEN, 27 pass, lock compared; open: routing and drc on one M2 spot)
     - +10.2 (sign-off)
     - 0 (sign-off)
     - +7.5 (sign-off, SS), +1.4 (FF)
     - 0 (ninth run's global route)
     - 1 (M2.S.6)
     - 8,510.3 (sign-off)
     - top-closure.rst, signoff.csv

   * - route patch of the second round's layout (one M2 jog moved onto its flop's SE pin)
     - hse
     - f033a05 on the same copy; sign-off at f033a05 with no pending rows
     - GDS and sign-off (PASS, 30 checks, lock compared)
     - +10.2 (sign-off)
     - 0 (sign-off)
     - +7.5 (sign-off, SS), +1.4 (FF)
     - 0 (ninth run's global route)
     - 0 (225 of 1,122 windows)
     - 8,510.3 (sign-off)
     - top-closure.rst, signoff.csv

   * - tenth run: rebuild from a clean checkout (make signoff)
     - both
     - clone of f033a05 brought forward to a849a2c; the top's sign-off run again after the lane's
     - GDS and sign-off (lane PASS; top FAIL side by side on levels and record, PASS on the re-run, 29 checks; lock not compared in the clone)
     - +10.6 (sign-off)
     - 0 (sign-off)
     - +14.3 (sign-off, SS), +4.7 (FF)
     - not read
     - 0 (225 of 1,122 windows)
     - 8,520.3 (sign-off)
     - top-closure.rst
   * - sign-off of the tenth run's layouts, lane then top, lock compared
     - both
     - a5c9929 (layouts of the tenth run)
     - sign-off (lane PASS, 27 checks; top PASS, 30 checks)
     - +10.6 (sign-off)
     - 0 (sign-off)
     - +14.3 (sign-off, SS), +4.7 (FF)
     - not read
     - 0 (225 of 1,122 windows)
     - 8,520.3 (sign-off)
     - top-closure.rst
   * - eleventh run: rebuild with an empty build folder (make signoff)
     - both
     - clone of e4dd31a brought forward to 9a80261 before its checks
     - GDS and sign-off (lane PASS, 27 checks; top PASS, 30 checks; lock compared), own checks pass
     - +10.6 (sign-off)
     - 0 (sign-off)
     - +14.3 (sign-off, SS), +4.7 (FF)
     - not read
     - 0 (225 of 1,122 windows)
     - 8,520.3 (sign-off)
     - top-closure.rst
   * - further DRC draws (sign-off's --seed, --only drc) on the eleventh run's layouts
     - both
     - a0ece30
     - sign-off drc only (top seeds 2 to 20, lane 2 to 31)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every draw (top 677 of 1,122 windows in all, lane 81 of 84)
     - n/a
     - drc-draws.rst

   * - lane sign-off at the present commit (twelfth run's lane, built with an empty build folder)
     - hse_lane
     - 61f90cd
     - GDS and sign-off (PASS, 27 checks)
     - +17.5 (sign-off)
     - 0 (sign-off)
     - +12.2 (sign-off, FF)
     - not read
     - 0 (36 of 84 windows)
     - 4,891.1 (sign-off)
     - handoff-constraints.rst

   * - twelfth run, top: narrowed flow exception, make signoff begun with an empty build folder, through the second round of the routed ECO and its threshold ECO
     - hse
     - 7d9328f to dfdac04
     - GDS and sign-off (FAIL, 29 pass; electrical: wire7661/A 333.9 ps at SS)
     - +1.0 (sign-off)
     - 0 (sign-off)
     - +2.3 (sign-off, FF)
     - not read
     - 0 (225 of 1,122 windows)
     - 8,521.4 (sign-off)
     - handoff-constraints.rst

   * - twelfth run, top: third round of the routed ECO, first run (new buffer left unconnected)
     - hse
     - 66b5e4d
     - GDS and sign-off (FAIL: structure, wire7661.A undriven; constrained), stopped there
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - handoff-constraints.rst

   * - twelfth run, top: third round of the routed ECO, run again (wire7661/A connected)
     - hse
     - 9367776
     - GDS and sign-off (FAIL: electrical, g_column[1].u_collector/net7272 at 341.9 ps at SS), stopped there
     - +9.6 (flow)
     - not read
     - +4.3 (flow, FF)
     - not read
     - 0 (router)
     - not read
     - handoff-constraints.rst

   * - twelfth run, top: threshold ECO with the slew swap on that layout (place7273 to LVT)
     - hse
     - ebd3cae (its slew swap; run from the working tree before that commit)
     - GDS and sign-off (FAIL, 29 pass; electrical: the same four pins at 321.8 ps at SS)
     - +9.6 (sign-off)
     - 0 (sign-off)
     - +4.3 (sign-off, FF)
     - not read
     - 0 (225 of 1,122 windows)
     - 8,522.0 (sign-off)
     - handoff-constraints.rst

   * - twelfth run, top: third round with the crossing sizing, from the second round's layout
     - hse (lane sign-off beside it: PASS, 27 checks)
     - 87fc921
     - GDS and sign-off (FAIL, 28 pass; electrical: eco_split_8/A 367.2 ps at SS; clocks: port skew 51.6 ps at SS)
     - +2.7 (sign-off)
     - 0 (sign-off)
     - +2.6 (sign-off, FF)
     - not read
     - 0 (225 of 1,122 windows)
     - 8,525.7 (sign-off)
     - handoff-constraints.rst

   * - thirteenth run: third round with the crossing guides and the clock swaps, from the second round's layout (make signoff)
     - both
     - 87fc921 with 555c4f9's changes in its working tree
     - GDS and sign-off (lane PASS, 27 checks; top PASS, 30 checks; lock compared), hand-off 12 of 12, own checks pass
     - +3.4 (sign-off)
     - 0 (sign-off)
     - +2.9 (sign-off, FF)
     - not read
     - 0 (225 of 1,122 windows)
     - 8,525.7 (sign-off)
     - handoff-constraints.rst

   * - fourteenth run: make signoff with an empty build folder, scan chains ending at the west end
     - both
     - 4f7c2b0 and 135599a
     - lane to its views; top to global route, stopped during detailed route
     - +0.4 (flow, global route, estimate)
     - not read
     - +10.0 (flow, global route, FF, estimate)
     - not read
     - not read
     - not read
     - top-closure.rst

   * - fifteenth run: make signoff with an empty build folder; lane sign-off beside the top's flow
     - hse_lane
     - 135599a
     - GDS and sign-off (PASS, 27 checks, record 15 of 15)
     - +17.5 (sign-off)
     - 0 (sign-off)
     - +12.2 (sign-off, FF)
     - not read
     - 0 (36 of 84 windows)
     - 4,891.1 (sign-off)
     - top-closure.rst

   * - fifteenth run, top: scan chains from the west end to the west end, stage after global routing with its wire bound
     - hse
     - 77c2561 (stitch), the present commit (stage after global routing)
     - global route; detailed route begun
     - -7.1 (flow, global route, estimate, 1 endpoint)
     - not read
     - +1.1 (probe, global route, FF, estimate)
     - not read
     - not read
     - not read
     - top-closure.rst

   * - sixteenth run: make signoff with an empty build folder; lane sign-off beside the top's flow
     - hse_lane
     - f2d1257
     - GDS and sign-off (PASS, 27 checks, record 15 of 15)
     - +17.5 (sign-off)
     - 0 (sign-off)
     - +12.2 (sign-off, FF)
     - not read
     - 0 (36 of 84 windows)
     - 4,891.1 (sign-off)
     - top-closure.rst

Records:

- lane-synthesis-and-placement.rst: the lane's first synthesis, the choice of synthesis settings and of
  SLOTS, and clocks_per_tile at SLOTS = 1 and 2.
- top-placement.rst: the top's first placement, the RTL pipelining that followed, the die sized from the
  placed lane, and the drop estimate.
- verification.rst: the benches, coverage and the surviving mutants and the tests that answered them.
- lane-routing.rst: the lane's clock tree, global route congestion and its fix, the routed lane and its
  rebuild after the first sign-off run.
- top-clock-tree.rst: the top's clock tree, from the tree builder alone to the project's trunk and
  the delay lines that bring its groups of sinks to one arrival.
- top-routing.rst: the lanes moved onto the M5 track grid for pin access, the first detailed route,
  which did not converge, the SRAMs moved onto the track grids, and the second run routed to GDS.
- top-closure.rst: the RTL, clock, grid and flow changes that followed the first routed top, the
  fourth to ninth runs to GDS and their sign-off, the routed ECO stage and its trials, its second
  round on the ninth run's top, the route fix and the route patch that closed that top, the
  corrected flat timing, why the flow read input paths 9 ps better than sign-off, the tenth run,
  the eleventh, one ``make signoff`` with an empty build folder that carried the sign-off before
  the flow's hold exception was narrowed, the fourteenth, the first with the scan chains ending
  at the west end, the fifteenth, whose lane passed sign-off and whose top's stage after global
  routing gained its wire bound, and the sixteenth, which rebuilt both from an empty build folder.
- flow-resume.rst: source dates given back by content, so that a new checkout with the build folder
  back resumes the flow; the test on a copy of the tenth run's build.
- drc-draws.rst: further draws of the DRC windows with sign-off's seeds on the eleventh run's
  layouts, and the windows that they and sign-off's own draw cover together (tallies in
  drc-windows-hse.txt and drc-windows-hse_lane.txt, written by flow/scripts/drc_windows.py).
- handoff-constraints.rst: the hand-off SDCs written as sign-off read the constraints and their
  check, the flow's hold exception narrowed to the crossings between the clocks and its effect on
  the top's tree stage, the slice check of continuous integration, the twelfth run, and the
  thirteenth, whose sign-off the README's figures come from.
- signoff.csv: the figures of the last whole sign-off run of each level, written by the command.
