# Kimono-HSE

Kimono-HSE is the hierarchical stamp evaluator of a GPU raster engine. It takes triangle plane
records and 64x64 tile work items from the setup unit, walks each tile as a three-level hierarchy in
eight identical lanes (one node per lane per clock), and sends 4x4 pixel stamps with coverage and
minimum depth to the pixel back end over eight stamp links. It is built for 1.1 GHz (909 ps) at SS,
0.63 V, 100 C on ASAP7: one top level, `hse`, with 13 SRAMs and the control, and eight copies of one
hardened partition, `hse_lane`.

![Routed top (the ninth run's top after the second routed ECO round and the route patch; signal and clock wiring, power grid hidden): lanes in one row, stack SRAMs in the north band, record bank at the west end](runs/hse_routed.png)

**Status: both levels are signed off (SIGNOFF PASS for hse_lane and for hse). One `make signoff`
from a clean checkout of the present flow rebuilt both levels to GDS, and both pass sign-off there,
the top's after one re-run in the order that `make signoff` now uses, without the lock compared
(runs/top-closure.rst, "A rebuild from a clean checkout").** The ninth run, one
`make signoff` from a clean checkout (a clone of 9c9030f brought forward while it ran, each time
before any stage that read a changed file, to 5b369f6; runs/lane-routing.rst, runs/top-closure.rst),
built both levels from RTL to GDS: **SIGNOFF PASS for hse_lane** (26 checks, locked limits compared;
setup +17.5 ps at SS, hold +12.2 ps at FF). Its top missed three items, all on nets that the routed
ECO had made without parasitics. On a copy of that top, the routed ECO's second round (`make
hse-eco-sizing`, 6d97fb9), which repairs by sizing alone so that every net keeps its parasitics, and
the route patch (`make hse-route-patch`, f033a05), which moves one M2 jog of scan_enable_leaf_444_net
that sat 19.7 nm corner to corner from its flop's SE pin, give a layout whose sign-off
(build/signoff/hse11, the project's root at f033a05 with no pending rows, locked limits compared) is
**SIGNOFF PASS for hse**, 30 checks passing: setup met at every corner (+10.2 ps at SS), hold too
(+7.5 ps at SS, +1.4 ps at FF), slew at most 308.1 ps against 320, clock pin slew 57.2 ps at TT
against 60, port registers within 27.0 ps of their mean against 45.45, routing and DRC clean (the
deck, as sign-off runs it, on 225 of the die's 1,122 windows; about 37% of the die in six draws),
LVS, ir (1.98% VDD), equivalence, gate simulation, mutants and coverage. Thin margins: hold +1.4 ps
at FF, slew 308.1 ps of 320, top static drop 1.98% of 2.0%.

Each stage after the ninth run ran with the committed scripts on that copy, but the ninth run built
its top with the func SDC of 5b369f6, and the present one (5edc17d on) also declares setup into the
lockup latches false, so the present flow builds another top. A `make signoff` from a clean checkout
of f033a05 (brought forward to a849a2c before any stage that read a changed file; 6 h 44 min) gave
a lane equal to the ninth run's bit for bit (SIGNOFF PASS) and a top that differs from its clock tree
on and needed no route patch: its sign-off, run side by side with the lane's, failed levels and
record alone, since it found no finished lane run and counted the lanes with no power; run again
after the lane's, as `make signoff-checks` now orders them, it is **SIGNOFF PASS**, 29 checks
(setup +10.6 ps at SS, hold +4.7 ps at FF, slew at most 294.3 ps, ir 1.76%; the lock not compared
there, as the clone's folder has no locked limits beside it). Its flat timing and the project's
other checks pass. The table below gives the figures of the signed layout (build/signoff/hse11).

Setup through and into the scan lockup latches is declared false in func mode (constraints/hse.func.sdc,
with its proof).

| target | specification | measured | run |
|---|---|---|---|
| throughput, fully covered tiles | 35 clocks per tile or fewer | 34.55 (SLOTS = 2), 38.39 (SLOTS = 1) | bench workload run; runs/lane-synthesis-and-placement.rst |
| bench on RTL, both levels | every run passes | 11 top runs and 4 lane runs pass | `make ci-function` |
| gate simulation, synthesized and final netlists | every run passes | lane 22 of 22, top 22 of 22 | sign-off runs of both levels, ninth run |
| coverage | 90% lines and branches | 100% and 100% at both levels | `make ci-function` |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20 (survivor: the urgent flag's reset value in hse_sched_stack.sv); lane 29 of 30 and 20 of 20 (survivor: hse_lane_skid.sv:63, slot bit 1, unused with SLOTS = 2) | sign-off runs, ninth run |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, lock compared | ninth run (lane of a clean checkout of 7459c4f), `signoff run signoff/hse_lane.toml`; runs/lane-routing.rst |
| lane setup and hold, every mode and corner | 0 or more | setup +17.5 ps at SS, +81.1 ps at TT, +109.9 ps at FF; hold +30.2 ps at SS, +23.7 ps at TT, +12.2 ps at FF | lane sign-off (slack), ninth run |
| lane slew | 320 ps | met, worst 302.4 ps at SS | lane sign-off (electrical), ninth run |
| lane static drop | 0.5% per rail | 0.35% VDD, 0.30% VSS | lane sign-off (ir), ninth run |
| lane cells | 25,000 (estimate) | 32,476 at synthesis | runs/lane-synthesis-and-placement.rst |
| lane utilization | 58% placed | 58% placed, 64.2% routed | `make check-floorplan-final`, ninth run |
| SLVT share | 32% or less | lane 18.2% of 37,150 cells, top 0.0% of 61,256 cells | `make check-vt-mix`, ninth run (lane) and the patched top (f033a05) |
| lane clock skew | 45 ps or less | 40.6 ps | `make check-clock-tree`, ninth run |
| sliced registers moved after the tree | none | 0 of 1,688 | `make check-slices` |
| scan shift | every chain flushes | lane 2 chains (1,882 flops each), top 16 chains (2,253 to 2,709 flops each) on the final netlists, 0 mismatches from three start states | `make scan-shift-lane`, `make scan-shift-top`, ninth run's lane and the patched top (f033a05) |
| four-state simulation | no control output unknown after reset | passes in both divider phases | `make fourstate` |
| flat timing, lane | 0 or more | setup +4.9 ps, hold +8.5 ps | `make flat-timing FLAT_LEVEL=hse_lane` (before the ECO) |
| flat timing, both levels | 0 or more | func slow: setup +10.2 ps, hold +7.5 ps; func fast: setup +221.2 ps, hold +1.4 ps; shift slow: setup +157.9 ps, hold +7.5 ps; shift fast: setup +438.7 ps, hold +1.4 ps | `make flat-timing` on the patched top's sign-off (build/signoff/hse11, f033a05) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock compared | the ninth run's top after the second ECO round and the route patch, `signoff run signoff/hse.toml` (build/signoff/hse11, f033a05, no pending rows); runs/top-closure.rst |
| top setup, every mode and corner | 0 or more | func SS +10.2 ps (stamp_ready[6] to g_column[6].u_collector/stamp_data[2]), outputs +26.4 ps (scan_out[11]); func TT +153.7 ps, FF +221.2 ps; shift SS +157.9 ps | top sign-off (slack), patched top (build/signoff/hse11) |
| top hold | 0 or more | met: +7.5 ps at SS, +6.6 ps at TT, +1.4 ps at FF | top sign-off (slack), patched top (build/signoff/hse11) |
| top slew | 320 ps | met, worst 308.1 ps at SS (wire7661/A, the far end of a net over lane 3) | top sign-off (electrical), patched top (build/signoff/hse11) |
| top port register skew | 45.45 ps | 27.0 ps at SS, 22.2 ps at TT, 20.2 ps at FF | top sign-off (clocks), patched top (build/signoff/hse11) |
| lane taps against the top's mean arrival | within 30 ps | -1.5 to -22.7 ps | `make check-clock-tree` on the patched top (f033a05) |
| top port registers against their mean (plan) | within 30 ps | worst -26.6 ps, 0 of 1,026 over | `make check-clock-tree` on the patched top (f033a05) |
| top clock pin slew at TT | 60 ps | 57.2 ps (u_status/stamp_seen[7]) | top sign-off (clocks), patched top (build/signoff/hse11) |
| top static drop | 2.0% per rail | 1.98% VDD, 1.31% VSS | top sign-off (ir), patched top (build/signoff/hse11) |
| top DRC, LVS | clean | DRC 0 violations (the deck ran on 225 of the die's 1,122 windows, as sign-off draws them; five more draws, 0 violations, about 419 distinct windows of 1,122 in all); LVS passes | top sign-off, patched top (build/signoff/hse11; `--only drc --seed 2` to `6`) |
| top routing | no violations | 0 violations, 0 opens, 0 shorts | top sign-off (routing), patched top (build/signoff/hse11) |
| top cells | 16,000 (estimate), 32,000 locked | 40,924 at synthesis, 39,204 after the flow (buffers and ties aside) | top sign-off (size), patched top (build/signoff/hse11) |
| top global route overflow | none | 0 | flow's global route log, ninth run |
| channels between lanes | 12 um or less | 7.677 um | `make check-floorplan-final`, ninth run |
| outline | 4:1 | 651 x 162.75 um, proposed for RTL freeze | doc/specification.rst (Die) |

Nothing is open in `signoff/pending`. The drop split between the levels (0.5% in the lane, 2.0% at
the top) is judged by the sign-off command's ir check at each level against each level's locked
limit, so the project has no script of its own for it.

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, OpenROAD and OpenSTA (`sta`), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` (runs `make ci-model`, then `make ci-function` beside `make ci-flow`) | the test command: model tests and generated cases, bench, coverage and mutants of both levels, the lane to placement with its checks, the target check and its fault, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS and their hand-off views, then the sign-off of the lane and after it that of the top, then flat timing beside the project's other scripts, each with its fault; a failed check does not stop the others |
| `make lane-final`, `make lane-eco`, `make lane-vt-eco`, `make lane-views` | the lane to GDS; its slew ECO on the routed database; its threshold-swap ECO (LVT and SLVT twins, setup to 10 ps, hold at FF); its LEF and its Liberty at each corner, each written in a session of its own from an SDC without the port driving cell |
| `make hse-global-route`, `make hse-final`, `make hse-views` | the top to global route, or to GDS, around the lane's views; its own views |
| `make hse-grt-hold` | hold repair, at the slow corner setup repair, and last slew and capacitance repair, of the globally routed top in sessions of one corner each (part of `make hse-final`) |
| `make hse-vt-eco` | threshold-swap ECO of the routed top (RVT and LVT twins only, no placement or routing change) in sessions of one corner each, then its final report and GDS (part of `make signoff`, before and after the routed ECO) |
| `make hse-eco` | routed ECO of the top, first round (part of `make signoff`, between two rounds of the threshold ECO): a survey at FF that moves late clock branches over the tree's delay buffers, then at SS the same moves, delay in front of each lane's clock to within 22 ps of the top's mean, a buffer on each clock leaf whose port registers come more than 25 ps early, slew and capacitance repair with long-wire buffers of BUFx4 or larger, delay buffers in front of each register endpoint and lane input short of 5 ps of hold at SS or, estimated, at FF, setup repair to 10 ps, and a detailed route of the whole top on its global route; then its final report and GDS; every session reads the parasitics before the SDC, as sign-off does |
| `make hse-eco-sizing` | second round of the routed ECO, on the first round's result (part of `make signoff`, followed by the threshold ECO): the same survey and steps, but slew and setup repaired by sizing alone (slew: each driver up its family until its pins are 15% under 320 ps; setup: repair_timing without buffering, cloning or buffer removal, then the cells of each remaining endpoint's worst data path tried at every size, clock network and hold buffers left alone), port registers brought within 30 ps of their mean and lanes within 28 ps, clock leaves sized from 80 ps at SS; every net keeps its routed parasitics except those of the new hold buffers |
| `make hse-route-fix` | routes again each net of flow/hse/route_fix_nets.txt that the router's own check names, then fails if the check still names one; not part of `make signoff`: on the second round's layout the router did not end clean in four tries |
| `make hse-route-patch` | the wire edits of flow/hse/route_patch.txt, each with its reason, made on the routed top's database statement by statement and read back from a DEF, then its final report and GDS (part of `make signoff`, after the second round of the routed ECO and before the last threshold ECO); a net that holds none of the wires to remove (a layout routed otherwise) is left as it is, with a line saying so, and a net that holds only some of them fails the stage |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in build/handoff |
| `make place` | both levels to placement, the top's placed timing and its drop estimate |
| `make check-vt-mix`, `check-slices`, `check-clock-tree`, `check-floorplan-final`, each also as `-fault` | the project's checks of the final layouts |
| `make scan-shift-lane`, `scan-shift-top`, `scan-shift-fault` | scan shift simulation through every chain |
| `make fourstate`, `fourstate-fault` | four-state simulation of the top RTL in Icarus |
| `make flat-timing`, `flat-timing-fault` | flat timing of both levels' routed netlists and parasitics in OpenSTA |
| `make check-targets` | floorplan and scan targets of the placed lane and the flow settings |
| `make pictures`, `make pictures-routed` | the layout pictures in runs/: placed, and routed from the final layouts |

Outputs go to `build/`, which may be a link to a cache folder.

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
