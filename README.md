# Kimono-HSE

Kimono-HSE is the hierarchical stamp evaluator of a GPU raster engine. It takes triangle plane
records and 64x64 tile work items from the setup unit, walks each tile as a three-level hierarchy in
eight identical lanes (one node per lane per clock), and sends 4x4 pixel stamps with coverage and
minimum depth to the pixel back end over eight stamp links. It is built for 1.1 GHz (909 ps) at SS,
0.63 V, 100 C on ASAP7: one top level, `hse`, with 13 SRAMs and the control, and eight copies of one
hardened partition, `hse_lane`.

![Routed top of the thirteenth run (signal and clock wiring, power grid hidden): lanes in one row, stack SRAMs in the north band, record bank at the west end](runs/hse_routed.png)

## Status

**The lane is signed off; the top is not.**

The lane, built from an empty build folder by `make signoff` at the present flow, gives SIGNOFF PASS
(27 checks, the locked limits compared, record 15 of 15): setup +17.5 ps at SS, hold +12.2 ps at FF
(fifteenth and sixteenth runs, runs/top-closure.rst).

The top's last sign-off from a clean checkout, `make signoff` at 4a35962, failed on the three items
that stand in `signoff/pending`: setup at SS in func mode, -28.3 ps from
g_column[7].u_lane/scan_out[0] to the port scan_out[14]; the record check, which compares that figure
with runs/signoff.csv; and gate simulation of the final netlist in the axi run with axi_phase 1. Since
that commit, every top scan chain begins and ends on west end flops beside its scan ports, the bench
counts the AXI4-Lite reset from the second core edge, and the stage after global routing puts a buffer
at least every 100 um of wire and repairs setup again on its incremental routes.

No top layout of the present flow has been finished. The sixteenth run (`make signoff` from an empty
build folder at f2d1257) rebuilt the lane and the top to global route with the same figures as the
fifteenth run, and was in the top's detailed route when this was written, after its second iteration
(5,574 violations, down from 28,334); the threshold and routed ECOs, the top's views and its sign-off are still to come
(runs/top-closure.rst). The top's rows in the table below are marked as the thirteenth run's. That top passed
sign-off with the flow at 555c4f9, but its routed ECO carried it on from an earlier run's layout, and
a clean checkout does not reproduce it.

Open:

- The top's sign-off (above). On the last global route of the present flow (fifteenth run, estimates
  on the global routing parasitics), setup at SS was -7.1 ps on one endpoint, hold at FF +1.1 ps, and
  the port registers of clk were from -48.2 ps to +23.8 ps about their mean at SS, where sign-off
  allows 45.45 ps on the final layout. The threshold and routed ECOs that follow the detailed route
  repair these.
- The route patch and the route fix are outside `make signoff` and CI. Both were written for the ninth
  run's layout, and the patch changed nothing on the tenth to twelfth runs' layouts (Use, below).
- Lane crossings and clock feeds: every route of the whole top lays the nets that cross the lane row
  anew, and a crossing's slew has changed by up to 45% between two routes. The guides on M7 and the
  clock swaps have been through one route, and the clock feeds carry no spacing rule, so the swaps
  after each route hold the port register skew.
- Cell counts are above the plan's estimates (lane 32,500 at synthesis against 25,000 with SLOTS = 2;
  top 40,924 against 16,000). The top is within the size check's bound of 48,000.
- The DRC deck, as sign-off runs it, covers 225 of the top's 1,122 windows and 36 of the lane's 84 per
  run. Further draws with sign-off's `--seed` on the eleventh run's layouts (`make drc-draws`) found
  0 violations and, with sign-off's own draw, cover 677 of the top's windows (99.3% of its own wire
  segments) and 81 of the lane's. The other 445 top windows, most of them over the lanes, have not
  been through the deck (runs/drc-draws.rst).
- Figures on paths into the SRAMs rest on their typical-only timing views and are estimates.

The drop split between the levels (0.5% in the lane, 2.0% at the top) is judged by sign-off's ir check
at each level against that level's locked limit. Setup through and into the scan lockup latches is
declared false in func mode (constraints/hse.func.sdc, with its proof). runs/top-closure.rst keeps
the history of the top.

## Targets and results

Figures are from the thirteenth run's `make signoff` (build/signoff/hse_lane and build/signoff/hse,
its own checks and its flat timing; flow at 555c4f9, figures first written down at 8bf155c), unless
the row says otherwise. The lane's sign-off figures equal those of the fifteenth run's lane, built
from an empty build folder. Rows marked (thirteenth run) in the last column describe that run's top,
a layout carried on from an earlier run, which the present flow has not yet replaced (Status). The
further DRC draws ran at a0ece30 on the eleventh run's layouts (runs/drc-draws.rst).

| target | specification | measured | run |
|---|---|---|---|
| throughput, fully covered tiles | 35 clocks per tile or fewer | 34.55 (SLOTS = 2), 38.39 (SLOTS = 1) | bench workload run; runs/lane-synthesis-and-placement.rst |
| bench on RTL, both levels | every run passes | 12 top runs and 4 lane runs pass (at 157e336) | `make ci-function` |
| gate simulation, synthesized and final netlists | every run passes | lane 22 of 22, top 22 of 22 (thirteenth run, 11 top runs then); at 4a35962 from a clean checkout the final netlist failed the axi run in phase 1 | sign-off (gatesim) |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off (coverage), `make ci-function` |
| mutants | sign-off's bounds: 85% of all, 70% in control | top 30 of 30 and 19 of 20 (survivor: the urgent flag's reset value in hse_sched_stack.sv); lane 29 of 30 and 20 of 20 (survivor: hse_lane_skid.sv, slot bit 1, unused with SLOTS = 2) | sign-off (mutants); runs/verification.rst |
| lane setup, every mode and corner | 0 or more | +17.5 ps at SS, +81.1 ps at TT, +109.9 ps at FF | lane sign-off (slack) |
| lane hold | 0 or more | +30.2 ps at SS, +23.7 ps at TT, +12.2 ps at FF | lane sign-off (slack) |
| lane slew | 320 ps | worst 302.4 ps at SS | lane sign-off (electrical) |
| lane DRC | clean | 0 violations (36 of 84 windows); 30 further draws, 0 violations, 81 windows in all, holding 99.8% of the lane's own wire segments | lane sign-off (drc); `make drc-draws`, runs/drc-draws.rst |
| lane static drop | 0.5% per rail | 0.35% VDD, 0.30% VSS | lane sign-off (ir) |
| lane cells | 25,000 (estimate) | 32,500 at synthesis | lane sign-off (size); runs/lane-synthesis-and-placement.rst |
| lane utilization | 58% placed | 58% placed, 64.2% routed | `make check-floorplan-final` |
| lane clock skew | 45 ps or less | 40.6 ps | `make check-clock-tree` |
| sliced registers moved after the tree | none | 0 of 1,688 | `make check-slices` |
| top setup, every mode and corner | 0 or more | func SS +3.4 ps (stamp_ready[6] to g_column[6].u_collector/stamp_data[54]), outputs +8.8 ps (scan_out[14]; -28.3 ps from a clean checkout of 4a35962); func TT +124.4 ps, FF +194.2 ps; shift SS +97.6 ps | top sign-off (slack) (thirteenth run) |
| top hold | 0 or more | +13.8 ps at SS, +9.9 ps at TT, +2.9 ps at FF | top sign-off (slack) (thirteenth run) |
| top slew | 320 ps | worst 271.5 ps at SS (place7441/A) | top sign-off (electrical) (thirteenth run) |
| top port register skew | 45.45 ps | 29.1 ps at SS, 21.4 ps at TT, 24.9 ps at FF | top sign-off (clocks) (thirteenth run) |
| top clock pin slew at TT | 60 ps | 54.1 ps (u_status/stamp_seen[7]) | top sign-off (clocks) (thirteenth run) |
| lane taps against the top's mean arrival | within 30 ps | -13.5 to +2.9 ps | `make check-clock-tree` (thirteenth run) |
| top port registers against their mean (plan) | within 30 ps | worst 28.8 ps, 0 of 1,026 over | `make check-clock-tree` (thirteenth run) |
| top static drop | 2.0% per rail | 1.98% VDD, 1.31% VSS | top sign-off (ir) (thirteenth run) |
| top DRC, LVS | clean | DRC 0 violations (225 of 1,122 windows); LVS passes. On the eleventh run's top, 19 further draws, 0 violations, 677 windows in all, holding 99.3% of that top's own wire segments | top sign-off (drc, lvs); `make drc-draws`, runs/drc-draws.rst (thirteenth run) |
| top routing | no violations | 0 violations, 0 opens, 0 shorts of 62,845 signal nets | top sign-off (routing) (thirteenth run) |
| top cells | 16,000 (estimate); 32,000 in the locked limits | 40,924 at synthesis, 39,204 after the flow (buffers and ties aside; the check's bound is 48,000) | top sign-off (size) (thirteenth run) |
| channels between lanes | 12 um or less | 7.677 um | `make check-floorplan-final` (thirteenth run) |
| SLVT share | 32% or less | lane 18.2% of 37,150 cells, top 0.0% of 61,423 cells | `make check-vt-mix` (thirteenth run) |
| flat timing, both levels | 0 or more | func slow: setup +3.4 ps, hold +13.8 ps; func fast: setup +191.9 ps, hold +2.9 ps; shift slow: setup +97.6 ps; shift fast: setup +385.3 ps, hold +2.9 ps | `make flat-timing` (thirteenth run) |
| scan shift | every chain flushes | lane 2 chains of 1,882 flops, top 16 chains of 2,253 to 2,709 flops, final netlists, 0 mismatches from three start states | `make scan-shift-lane`, `make scan-shift-top` (thirteenth run) |
| four-state simulation | no control output unknown after reset | passes in both divider phases | `make fourstate` |
| outline | 4:1 | 651 x 162.75 um, proposed for RTL freeze | doc/specification.rst (Die) |

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, OpenROAD and OpenSTA (`sta`), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` (installs pytest from PyPI where `python3` has none, runs `make ci-model`, then `make ci-function` beside `make ci-flow`) | the test command: model tests and generated cases, bench, coverage and mutants of both levels, the lane to placement with its checks, the target check and its fault, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS and their timing views, then the sign-off of the lane and after it that of the top, with the project's other scripts beside them, then the hand-off with its SDC check beside flat timing, each script with its fault; a failed check does not stop the others |
| `make lane-final`, `make lane-eco`, `make lane-vt-eco`, `make lane-views` | the lane to GDS; its slew ECO on the routed database; its threshold-swap ECO (LVT and SLVT twins, setup to 10 ps, hold at FF); its LEF and its Liberty at each corner, each written in a session of its own from an SDC without the port driving cell |
| `make hse-global-route`, `make hse-final`, `make hse-views` | the top to global route, or to GDS, around the lane's views; its own views |
| `make hse-grt-hold` | hold repair, at the slow corner setup repair, and last slew and capacitance repair with a buffer at least every 100 um of wire, of the globally routed top in sessions of one corner each, each slow session repairing setup again on the incremental routes of its new nets (part of `make hse-final`); it runs again when its script changes, from its copy of the global route |
| `make hse-vt-eco` | threshold-swap ECO of the routed top (RVT and LVT twins only, no placement or routing change) in sessions of one corner each, for hold, setup and, at the driver of each net with a pin over 310 ps, slew; then its final report and GDS (part of `make signoff`, before and after each round of the routed ECO) |
| `make hse-eco` | routed ECO of the top, first round (part of `make signoff`, between two rounds of the threshold ECO): a survey at FF that moves late clock branches over the tree's delay buffers, then at SS the same moves, delay in front of each lane's clock to within 22 ps of the top's mean, a buffer on each clock leaf whose port registers come more than 25 ps early, slew and capacitance repair with long-wire buffers of BUFx4 or larger, delay buffers in front of each register endpoint and lane input short of 5 ps of hold at SS or, estimated, at FF, setup repair to 10 ps, and a detailed route of the whole top on its global route; then its final report and GDS; every session reads the parasitics before the SDC, as sign-off does |
| `make hse-eco-sizing` | second round of the routed ECO, on the first round's result (part of `make signoff`, followed by the threshold ECO): the same survey and steps, but slew and setup repaired by sizing alone (slew: each driver up its family until its pins are 15% under 320 ps; setup: repair_timing without buffering, cloning or buffer removal, then the cells of each remaining endpoint's worst data path tried at every size, clock network and hold buffers left alone), port registers brought within 30 ps of their mean and lanes within 28 ps, clock leaves sized from 80 ps at SS; every net keeps its routed parasitics except those of the new hold buffers |
| `make hse-eco-split` | third round of the routed ECO, on the second round's result (part of `make signoff`, followed by the threshold ECO): the second round's settings; the driver of every net that crosses a lane from the south band to the north one or back sized up until its pins are under 200 ps on the present route, and a buffer in the loads' band, at the driver's x next to the lane row, on each such net that sizing leaves over that or the slew aim; then a detailed route of the whole top |
| `make hse-route-fix` | routes again each net of flow/hse/route_fix_nets.txt that the router's own check names, then fails if the check still names one; not part of `make signoff` or CI: its net list is for the ninth run's layout after the second round of the routed ECO, on which it ran at a3c06d1 and 4d639b3 and did not end clean |
| `make hse-route-patch` | the wire edits of flow/hse/route_patch.txt, each with its reason, made on the routed top's database statement by statement and read back from a DEF, then its final report and GDS; a net that holds none of the wires to remove (a layout routed otherwise) is left as it is, with a line saying so, and a net that holds only some of them fails the stage. Not part of `make signoff` or CI: its one edit is for the ninth run's layout after the second round of the routed ECO, on which it ran at f033a05; on the tenth to twelfth runs' layouts it left the layout as it was |
| `make handoff`, `check-handoff-sdc-fault` | GDS, LEF, Liberty per corner, netlist and SPEF of both levels in build/handoff, and an SDC for each mode and corner: the committed SDC of the mode as sign-off read it, written by the timer in a session that loads what sign-off's timing of that mode and corner loaded (flow/scripts/handoff_sdc.tcl), so it runs after the level's sign-off; then `check-handoff-sdc`, which reads each file back in the same way and fails on any constraint that differs from those that sign-off wrote out as it read them; its fault runs the check on each level's flow SDC (6_final.sdc) |
| `make place` | both levels to placement, the top's placed timing and its drop estimate |
| `make check-vt-mix`, `check-slices`, `check-clock-tree`, `check-floorplan-final`, each also as `-fault` | the project's checks of the final layouts |
| `make scan-shift-lane`, `scan-shift-top`, `scan-shift-fault` | scan shift simulation through every chain |
| `make fourstate`, `fourstate-fault` | four-state simulation of the top RTL in Icarus |
| `make flat-timing`, `flat-timing-fault` | flat timing of both levels' routed netlists and parasitics in OpenSTA |
| `make check-targets`, `check-targets-fault` | floorplan and scan targets of the placed lane, its sliced registers against the columns on which the slice script set them before global placement, and the flow settings; the fault moves a pin off its edge and a sliced register 5 um off its column |
| `make drc-draws`, `drc-windows`, `drc-windows-fault` | further draws of the DRC windows of both final layouts with sign-off's `--seed` (`--only drc`), and the tally of the windows that sign-off's own draw and these cover, with its fault; not part of `make signoff` (about 5 h on 12 cores) |
| `make pictures`, `make pictures-routed` | the layout pictures in runs/: placed, and routed from the final layouts |

Outputs go to `build/`, which may be a link to a cache folder. A flow stage runs again only where
the content of its inputs changed, so a new checkout with its build folder back resumes where the
last run stopped (runs/flow-resume.rst).

## Contents

| folder | contents |
|---|---|
| doc/ | specification, interface (ports, registers, protocols, resets, lane contract), design review |
| rtl/, models/ | the RTL, one module per file; simulation models of the two SRAMs |
| model/, tests/cases/ | the Python reference model and the cases it generates for the bench |
| tb/ | the top-level bench, the lane bench, the four-state bench and the scan shift bench |
| constraints/ | SDC of both levels in func and shift mode |
| flow/ | ORFS configurations and the project's floorplan, grid, scan, slice, clock trunk and check scripts |
| signoff/ | sign-off configurations, locked limits and the open items |
| tests/faults/ | the bad inputs on which the project's own checks must fail |
| runs/ | run records, the sign-off figures (signoff.csv) and layout pictures |
