# Kimono-HSE

Kimono-HSE is the hierarchical stamp evaluator of a GPU raster engine. It takes triangle plane
records and 64x64 tile work items from the setup unit, walks each tile as a three-level hierarchy in
eight identical lanes (one node per lane per clock), and sends 4x4 pixel stamps with coverage and
minimum depth to the pixel back end over eight stamp links. It is built for 1.1 GHz (909 ps) at SS,
0.63 V, 100 C on ASAP7: one top level, `hse`, with 13 SRAMs and the control, and eight copies of one
hardened partition, `hse_lane`.

![Routed top (seventh run): lanes in one row, stack SRAMs in the north band, record bank at the west end](runs/hse_routed.png)

**Status: not signed off at either level.** One `make signoff` from a clean checkout has now run
both levels from RTL to GDS, their views and hand-off, sign-off and the project's checks (the eighth
run: a clean clone of d910cbc, brought to efea5cc before its routed ECO, whose changes touch no stage
run before it; runs/top-closure.rst). Its sign-off runs: the lane SIGNOFF FAIL with 25 checks passing,
missing setup at SS by 2.65 ps on 4 input paths (coef_valid); the top SIGNOFF FAIL with 25 passing,
missing setup at SS by 8.0 ps on 2 paths from the input port stamp_ready[4] to a clock gate enable,
with clocks and electrical passing in every item and failing only on their stale pending rows, and
levels failing on the lane's verdict. Hold is met in every mode and corner (+1.3 ps at FF), the port
registers' skew is 25.4 ps at SS, 20.5 ps at TT and 23.2 ps at FF against 45.45 ps, the clock pin
slew 53.1 ps at TT, DRC, LVS, routing, ir (1.99% VDD), equivalence, rtl proofs, gate simulation,
mutants and coverage pass. The project's checks on that run pass the clock tree at both levels (the
rebuilt lane's skew 40.6 ps; the lanes within 19.7 ps of the top's mean; the top's port registers
within 25.0 ps). The pending rows now name these two setup misses; with them, sign-off run again
on the same layouts (each into a folder of its own) gives the lane SIGNOFF OPEN (25 pass, open:
slack) and the top SIGNOFF OPEN (26 pass, open: slack and levels), the top's figures written to
runs/signoff.csv (the lane's row there is still that of 3d34c49). Since that run, the lane's
threshold ECO (f290b8f, LVT and SLVT twins, setup to 10 ps) is part of `make signoff`: on a copy of
the rebuilt lane it gives SIGNOFF PASS with setup +12.5 ps at SS; it has not been through a
`make signoff` end to end. The earlier state, the seventh run and the lane signed off at 3d34c49, is
in runs/top-closure.rst and runs/lane-routing.rst; its figures stay in the table where the eighth run
has none.

| target | specification | measured | run |
|---|---|---|---|
| throughput, fully covered tiles | 35 clocks per tile or fewer | 34.55 (SLOTS = 2), 38.39 (SLOTS = 1) | bench workload run; runs/lane-synthesis-and-placement.rst |
| bench on RTL, both levels | every run passes | 11 top runs and 4 lane runs pass | `make ci-function` |
| gate simulation, synthesized and final netlists | every run passes | lane 22 of 22, top 22 of 22 | sign-off runs of both levels, eighth run |
| coverage | 90% lines and branches | 100% and 100% at both levels | `make ci-function` |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20 (survivor: the urgent flag's reset value in hse_sched_stack.sv); lane 29 of 30 and 20 of 20 | `make ci-function`, sign-off runs |
| lane sign-off | SIGNOFF PASS | eighth run (lane rebuilt from a clean checkout): SIGNOFF OPEN, 25 pass, setup -2.65 ps at SS (miss, pending); with the lane threshold ECO of f290b8f on a copy of that lane: SIGNOFF PASS, 26 pass (lock not compared on that checkout); the lane of 3d34c49 passed 27 | `make signoff`, eighth run; runs/lane-routing.rst |
| lane setup and hold, every mode and corner | 0 or more | eighth run: setup -2.65 ps at SS (miss), hold +12.2 ps at FF; with the lane threshold ECO: setup +12.5 ps, hold +12.2 ps | lane sign-off runs |
| lane slew | 320 ps | met after the ECO (was 231 pins over, worst 447 ps) | lane sign-off run (electrical), runs/lane-routing.rst |
| lane static drop | 0.5% per rail | passes | lane sign-off run (ir) |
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

Open, with their figures, in `signoff/pending`: the top's setup at SS on the path from stamp_ready[4] to a clock gate enable (-8.0 ps) and the rebuilt lane's setup at SS (-2.65 ps), both from the eighth run.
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
| `make pictures` | the layout pictures in runs/ |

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
