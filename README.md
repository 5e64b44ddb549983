# Kimono-HSE

Kimono-HSE is the hierarchical stamp evaluator of a GPU raster engine. It takes triangle plane
records and 64x64 tile work items from the setup unit, walks each tile as a three-level hierarchy in
eight identical lanes (one node per lane per clock), and sends 4x4 pixel stamps with coverage and
minimum depth to the pixel back end over eight stamp links. It is built for 1.1 GHz (909 ps) at SS,
0.63 V, 100 C on ASAP7: one top level, `hse`, with 13 SRAMs and the control, and eight copies of one
hardened partition, `hse_lane`.

![Routed top (seventh run): lanes in one row, stack SRAMs in the north band, record bank at the west end](runs/hse_routed.png)

**Status: the lane is signed off; the top is not.** The ninth run, one `make signoff` from a clean
checkout (a clone of 9c9030f brought to 7459c4f during the lane's detailed route, before any stage
that reads a changed file; runs/lane-routing.rst), built the lane with its threshold ECO, and its
sign-off from the project's root with the locked limits compared gives **SIGNOFF PASS for hse_lane**
(26 checks; setup +17.5 ps at SS, hold +12.2 ps at FF). No sign-off of that run's top is recorded yet;
the top's figures below are those of the eighth run (a clean clone of d910cbc brought to efea5cc
before its routed ECO; runs/top-closure.rst): SIGNOFF OPEN with 26 checks passing, open: setup at SS
-8.0 ps on 2 paths from the input port stamp_ready[4] to a clock gate enable, and levels (its lane was
open then). The flow had timed that path at +1.0 ps, because its sessions read the SDC before the
parasitics, so that the register taken as the mean clock arrival for the port budgets was 9 ps early;
the flow now reads them in sign-off's order (7459c4f, runs/top-closure.rst). Hold is met in every mode
and corner at both levels; on the eighth run's top the port registers' skew is 25.4 ps at SS against
45.45 ps, the clock pin slew 53.1 ps at TT, and DRC, LVS, routing, ir (1.99% VDD), equivalence, rtl
proofs, gate simulation, mutants and coverage pass.

| target | specification | measured | run |
|---|---|---|---|
| throughput, fully covered tiles | 35 clocks per tile or fewer | 34.55 (SLOTS = 2), 38.39 (SLOTS = 1) | bench workload run; runs/lane-synthesis-and-placement.rst |
| bench on RTL, both levels | every run passes | 11 top runs and 4 lane runs pass | `make ci-function` |
| gate simulation, synthesized and final netlists | every run passes | lane 22 of 22, top 22 of 22 | sign-off runs of both levels, eighth run |
| coverage | 90% lines and branches | 100% and 100% at both levels | `make ci-function` |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20 (survivor: the urgent flag's reset value in hse_sched_stack.sv); lane 29 of 30 and 20 of 20 | `make ci-function`, sign-off runs |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, lock compared | ninth run (lane of a clean checkout of 7459c4f), `signoff run signoff/hse_lane.toml`; runs/lane-routing.rst |
| lane setup and hold, every mode and corner | 0 or more | setup +17.5 ps at SS, +81.1 ps at TT, +109.9 ps at FF; hold +30.2 ps at SS, +23.7 ps at TT, +12.2 ps at FF | lane sign-off (slack), ninth run |
| lane slew | 320 ps | met, worst 302.4 ps at SS | lane sign-off (electrical), ninth run |
| lane static drop | 0.5% per rail | 0.35% VDD, 0.30% VSS | lane sign-off (ir), ninth run |
| lane cells | 25,000 (estimate) | 32,476 at synthesis | runs/lane-synthesis-and-placement.rst |
| lane utilization | 58% placed | 57.5% placed, 64.4% routed | `make check-floorplan-final` |
| SLVT share | 32% or less | lane 17.9% of 37,150 cells, top 0.0% of 61,546 cells | `make check-vt-mix`, eighth run |
| lane clock skew | 45 ps or less | 40.6 ps on the eighth run's lane (the lane of 3d34c49: 49.9 ps) | `make check-clock-tree`, eighth run |
| sliced registers moved after the tree | none | 0 of 1,688 | `make check-slices` |
| scan shift | every chain flushes | lane 2 chains (1,882 flops each), top 16 chains (2,253 to 2,732 flops each) on the final netlists, 0 mismatches from three start states | `make scan-shift-lane`, `make scan-shift-top`, eighth run |
| four-state simulation | no control output unknown after reset | passes in both divider phases | `make fourstate` |
| flat timing, lane | 0 or more | setup +4.9 ps, hold +8.5 ps | `make flat-timing FLAT_LEVEL=hse_lane` (before the ECO) |
| flat timing, both levels | 0 or more | func slow: setup -8.0 ps (the path that sign-off fails), hold +9.1 ps; func fast: setup +96.6 ps, hold +1.3 ps (on the flow's SPEF); shift slow: setup +164.9 ps, hold +9.1 ps; shift fast: setup +440.0 ps, hold +1.3 ps | `make flat-timing` in the eighth run |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 pass; open: slack (setup -8.0 ps at SS, 2 endpoints) and levels (the lane open); make signoff's own run, with the pending rows of efea5cc, gave FAIL on stale rows for clocks and electrical | eighth run's sign-off, again with the present pending rows; runs/top-closure.rst |
| top setup, every mode and corner | 0 or more | -8.0 ps at SS, stamp_ready[4] to a clock gate enable (miss, 2 endpoints); +15.4 ps at TT, +96.6 ps at FF; output setup +12.8 ps at SS | top sign-off (slack), eighth run |
| top hold | 0 or more | met: +9.1 ps at SS, +5.7 ps at TT, +1.3 ps at FF | top sign-off (slack), eighth run |
| top slew | 320 ps | met at every corner, worst 299.1 ps at SS | top sign-off (electrical), eighth run |
| top port register skew | 45.45 ps | 25.4 ps at SS, 20.5 ps at TT, 23.2 ps at FF | top sign-off (clocks), eighth run |
| lane taps against the top's mean arrival | within 30 ps | -2.2 to -19.7 ps | `make check-clock-tree`, eighth run |
| top port registers against their mean (plan) | within 30 ps | worst -25.0 ps, 0 of 1,025 over | `make check-clock-tree`, eighth run |
| top clock pin slew at TT | 60 ps | 53.1 ps | top sign-off (clocks), eighth run |
| top static drop | 2.0% per rail | 1.99% VDD, 1.31% VSS | top sign-off (ir), eighth run |
| top DRC, LVS | clean | pass | top sign-off, eighth run |
| top routing | no violations | 0 | top sign-off (routing), eighth run |
| top cells | 16,000 (estimate), 32,000 locked | 40,924 at synthesis, 39,204 after the flow (buffers and ties aside) | top sign-off (size), eighth run |
| top global route overflow | none | 0 | flow's global route log, eighth run |
| channels between lanes | 12 um or less | 7.677 um (rebuilt lane; 7.686 um with the lane of 3d34c49) | `make check-floorplan-final`, eighth run |
| outline | 4:1 | 651 x 162.75 um, proposed for RTL freeze | doc/specification.rst (Die) |

Open, with its figure, in `signoff/pending`: the top's setup at SS on the path from stamp_ready[4] to a clock gate enable (-8.0 ps, eighth run).
The drop split between the levels (0.5% in the lane, 2.0% at the top) is judged by the sign-off
command's ir check at each level against each level's locked limit, so the project has no script of
its own for it.

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, OpenROAD and OpenSTA (`sta`), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` (runs `make ci-model`, then `make ci-function` beside `make ci-flow`) | the test command: model tests and generated cases, bench, coverage and mutants of both levels, the lane to placement with its checks, the target check and its fault, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS and their hand-off views, then the sign-off of the lane and the top side by side, then flat timing beside the project's other scripts, each with its fault; a failed check does not stop the others |
| `make lane-final`, `make lane-eco`, `make lane-vt-eco`, `make lane-views` | the lane to GDS; its slew ECO on the routed database; its threshold-swap ECO (LVT and SLVT twins, setup to 10 ps, hold at FF); its LEF and its Liberty at each corner, each written in a session of its own from an SDC without the port driving cell |
| `make hse-global-route`, `make hse-final`, `make hse-views` | the top to global route, or to GDS, around the lane's views; its own views |
| `make hse-grt-hold` | hold repair, at the slow corner setup repair, and last slew and capacitance repair, of the globally routed top in sessions of one corner each (part of `make hse-final`) |
| `make hse-vt-eco` | threshold-swap ECO of the routed top (RVT and LVT twins only, no placement or routing change) in sessions of one corner each, then its final report and GDS (part of `make signoff`, before and after the routed ECO) |
| `make hse-eco` | routed ECO of the top (part of `make signoff`, between two rounds of the threshold ECO): a survey at FF that moves late clock branches over the tree's delay buffers, then at SS the same moves, delay in front of each lane's clock to within 22 ps of the top's mean, a buffer on each clock leaf whose port registers come more than 25 ps early, slew and capacitance repair, delay buffers in front of each register endpoint and lane input short of 5 ps of hold at SS or, estimated, at FF, setup repair, and a detailed route of the whole top on its global route; then its final report and GDS |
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
