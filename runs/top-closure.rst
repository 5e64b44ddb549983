=====================
Top: timing closure
=====================

This record follows the first sign-off of the routed top (runs/top-routing.rst) and the third
placement of the committed flow. It covers the changes that those reports called for and the fourth
run of the top (``build/hse4``: RTL of 276b8bf, flow of the commits up to the global route repair),
then the stages that repair timing in sessions of one corner and the fifth and sixth runs, 8
threads throughout unless a section says otherwise.

What the reports called for
===========================

Worst setup classes of the third placement, at the tree stage's placed database read again with
estimated parasitics (``estimate_parasitics -placement`` on ``5_1_grt.odb``, SS), and at global
route (global-route parasitics), against the first sign-off of the routed top::

   sign-off (first top)  -190.0    4  u_intake/dispatch_lane -> g_column[4..7].g_relay.u_relay_gate (ENA)
                         -148.0    4  u_intake/dispatch_lane -> g_column[4..7].enter_valid
                         -118.6   25  stamp_ready[*] -> g_column[*].u_collector/u_queue/g_entry[*].u_gate (ENA)
                          -75.1    8  u_intake/dispatch_lane -> u_intake/credits
   global route (third)  -201.1    3  g_column[*].u_collector -> u_status/collector_seen
                          -98.7   30  u_status -> u_status/stamp_count

The dispatch bus decoded its lane and the lane's credit in the clock in which it left the intake,
and then crossed up to half the die into a clock gate, whose clock comes about 100 ps before its
flops'. stamp_ready came from the port into the collectors' queue entry gates through the bypass
decision. A collector's busy flag was a combinational OR that crossed the die to the status unit,
and the status unit added the eight stamp events and a 32-bit count in one clock.

RTL changes (276b8bf)
=====================

- Intake: the dispatch register holds its lane one-hot and each column's credit is kept as a flag,
  so the send decision is one gate deep; the dispatch bus leaves the intake from a send register
  (valid per column, sequence and item information), one clock later than before. The record
  window counts an item in the send register as the intake's oldest, so an item is always seen in
  the intake or in its column.
- Intake, columns and collectors register their busy flags before the run to the status unit, one
  stage each, so that an item handed from one to the next is always seen busy in one of them.
- Status: the stamp and node events are summed in a stage of their own ahead of the counters, and
  IDLE takes a second stage, so that the last stamp is in STAMP_COUNT by the edge at which IDLE
  rises. Events are still counted within the 8 core clocks that the interface allows.
- Collector: an arriving stamp is always written into the queue entry at the write pointer (free
  whenever a stamp can arrive) and counted only when it does not bypass the queue, so the entries'
  clock gates no longer wait for stamp_ready. hse_fifo has a write input for this, with assertions
  that push implies write and that no uncounted write lands in a full queue.

On the new RTL: bench 14 of 14 (``FIGURE clocks_per_tile`` 34.55, as before), coverage and mutants
pass, structure passes, and the four-state simulation passes (its fault still fails at cycle 28).

Clock: the south band's feed
============================

The first routed top had the collectors' queue flops clocked 160 ps after the lane registers that
feed them at FF (flat timing, ``build/flat/hse/func.fast.log``): the south tap and the south band's
clock gates hung on the column's branch in the north band over 120 um of wire (63 ps and 194 ps of
slew at SS at global route), and a wire does not speed up at FF with the cells that the delay lines
are made of. The trunk script now feeds the south tap through a buffer chain from the end of the
branch and hangs the south band's gates on a buffer of their own beside the south tap.

The tree stage alone, run again on the third placement's database (``build/hse3c``, 4 threads):

.. list-table::
   :header-rows: 1

   * - tree stage on the third placement
     - delay buffers
     - group arrivals after balancing
     - hold buffers
     - setup after repair
   * - south band fed from the north band
     - 1,806
     - 633.1 to 672.4 ps (aim 640.0)
     - 3,315 (RSZ-0064)
     - -40.3 ps (44 of 221 endpoints repaired)
   * - south band on its own chain
     - 1,635
     - 619.5 to 647.6 ps (aim 626.5)
     - 501 (RSZ-0064)
     - -50.9 ps (every endpoint tried; 3 left, the old RTL's relay gate)

The hold misses left by both are the flow's own reading of ``scan_lockup_0_0`` (-176 ps), a path
from an axi_clk flop whose generated clock latency mixes the two corners in one session; sign-off,
one corner at a time, does not see it.

Power grid
==========

The first routed top dropped 2.42% on VDD at the north-east corner (the stack SRAM of column 7)
and 2.07% on VSS at record SRAM 0, against 2.0%. The north band lies 50 um beyond the last row of
VDD bumps, and its current reaches it on M9, which had 1.6 um pairs every 12 um. M9 is now a pair
of 2 um straps (the deck's largest width) 1 um apart every 6 um over the whole block. The bump
feed points went from 52 and 53 to 102 and 105 (``make hse-power-sources``, committed in
signoff/hse.power.toml), and the floorplan drop estimate of the fourth run reads 1.26% on VDD and
0.92% on VSS (estimated power, the top's logic on its few placed cells).

Fourth run
==========

``make hse-global-route HSE_BUILD=build/hse4`` from a clean synthesis:

- synthesis: 40,866 cells at the top, lanes and SRAMs counted as one each (reports/synth_stat.txt;
  40,451 for the third run's RTL);
- tree stage: 1,659 delay buffers, group arrivals 623.5 to 645.3 ps (aim 629.9); setup repair
  found 150 failing endpoints and left none; hold repair 114 buffers;
- global route without repair: overflow 0, setup -100.6 ps, TNS -7.1 ns, the worst a reset
  fan-out from ``u_reset/core_pipeline[0]`` into the intake's window pipeline, on a 128 ps wire;
- global route with repair (SKIP_INCREMENTAL_REPAIR = 0, setup repair on every endpoint):
  repair_design, then setup repair on 382 failing endpoints (39 buffers, 79 cells resized) to 0,
  hold repair 942 buffers (RSZ-0064, the flow's own reading of ``scan_lockup_0_0`` left), overflow
  0; setup WNS and TNS 0, 16 pins over the 320 ps slew limit (worst 547 ps at
  ``u_feeder/g_request[7].slot[1]``), no capacitance violation.
- detailed route (``make hse-final``): 1 h 25 min, router violations 17,143, 2,072, 1,202, 28, 6,
  6, then 0; 512,167 um of wire;
- final report (the flow's extraction, two corners in one session): setup -61.3 ps, TNS -676 ps;
  70 pins over the slew limit (worst 616 ps at the scan enable of a copied feeder clock gate,
  ``u_feeder/g_stage[0].u_gate/u_icg_0_south/SE``, then QN nets of intake flops at 535 ps); no
  capacitance violation.

The scan enable nets of the clock gate copies are made before the tree from the leaves of the scan
enable tree, and the resizer leaves nets that case analysis holds constant alone: with scan_en at 0
in the SDC, neither the tree stage, global route nor the ECO repaired them. Both now repair slew with
scan_en free and timing with scan_en at 0.

Routed ECO on the third run
===========================

``make hse-eco HSE_BUILD=build/hse3`` on the third run's routed top (old RTL and clock trunk, routed
with 0 router violations; its final report: setup -144.2 ps, TNS -17.2 ns, 255 slew and 1
capacitance violation), as a test of the ECO stage:

- repair_design: 253 slew and 9 capacitance violations, 283 buffers and 34 cells resized;
- hold repair: 2,488 endpoints, 1,982 buffers (RSZ-0064, the flow's reading of ``scan_lockup_0_0``
  left); setup repair: 448 endpoints, to 0;
- 121 slew violations after the hold buffers, which is why slew is now repaired a second time;
- 2,443 new or resized cells; wires of 10,065 nets removed for routing again; detailed route
  iteration 0 ended with 20,972 violations after about 27 minutes. The run was stopped in
  iteration 1 to leave the machine to the fourth run's detailed route, and was not taken further.

Sign-off of the fourth run before the ECO
=========================================

``signoff run signoff/hse.toml --out build/signoff/hse4 -j 8`` (build/hse pointing at build/hse4; 32
minutes, drc the longest at 1,922 s)::

   SIGNOFF FAIL hse (not signed off): 22 passed; failed: rtl, routing, ir, clocks, levels, record;
   open: slack, electrical

- clocks, ir and routing pass and failed only on their pending rows (``nothing fails under the
  pending row hse:clocks: remove the row``), which are gone now:
  ``port_skew/func/SS/clk 0.042918 ns (at most 0.04545), g_column[2].u_collector/stamp_data[10]$_DFF_P_/CLK
  at 0.6714, mean 0.7144; 0 of 1024 port registers over`` (TT 29.2 ps, FF 32.6 ps, against 62 to 70 ps
  on the first routed top); ``drop/VDD 1.9826 % (at most 2), 13.9 mV at
  g_column[7].u_sched/u_stack/u_ram/u_ram``, ``drop/VSS 1.3114 %`` (2.42% and 2.07% before);
  ``rules 0 violations``.
- slack (open): ``setup/func/SS: -0.061303 ns ... u_intake/snapshot_count[0]$_DFF_P_/QN to
  u_intake/distance[2][15]$_SDFF_PP0_/D; 29 of 24127 endpoints miss, by 0.6701 ns in all``;
  ``output_setup/func/SS: -0.030825 ns ... g_column[7].u_lane/scan_out[1] to scan_out[15]``;
  ``hold/func/SS: -0.042178 ns ... scan_in[0] to u_regs/write_word[3]$_DFFE_PP_/SI; 2 of 24125
  endpoints miss``; ``hold/func/FF: -0.022023 ns ..., 48 of 24125 endpoints miss``. Against
  -190 ps, 391 endpoints and hold -71 ps, 3,212 endpoints on the first routed top.
- electrical (open): ``slew/func/SS: 70 pins over; worst u_feeder/g_stage[0].u_gate/u_icg_0_south/SE
  0.616 ns``, no capacitance violation, and no port meets logic unbuffered any more.
- rtl: ``registers: 72 of 10763 registers' next states differ from the RTL:
  u_intake.credit_ok[1], u_intake.distance[1][0] ...``, ``84 registers of the RTL have no partner:
  u_intake.quad[2][7] ...``. All are in the intake's arrays of registers, which synthesis named
  differently from the RTL this time (distance[0..4][0..17] in the netlist for the RTL's
  distance[0..9][0..8]; distance[0][0..89] on the first routed top), so that some netlist names
  coincide with other bits of the RTL. equiv (synthesized against final netlist) passes, and gate
  simulation passes 22 of 22 runs on both netlists; the check stays open until the registers carry
  names that match the RTL.
- levels: the lane's sign-off predated the RTL change of the top's files; run again at the same
  commit on the unchanged lane, it passes (``SIGNOFF PASS hse_lane: 27 passed``).
- record: the figures differ from those recorded for the first routed top (setup, hold, cell area
  8,411.5 um2 against 8,141.7, exceptions 10 against 15).

Passed: lock, size, placement, crossings, design, structure, grid, parasitics, corners, equiv,
coverage, bench (14 of 14, clocks_per_tile 34.55), macros, power (194.5 mW), constrained,
exceptions, sdc, lvs, gatesim (22 of 22), mutants (survivor 94 as before), drc and goals.

The project's own checks on the fourth run's layout: the 16 chains flush from three start states on
the final netlist (``make scan-shift-top``, 2,254 to 2,723 flops a chain, 0 mismatches); Vt mix 0.0%
SLVT of 60,495 cells; channels 7.686 um; the clock check puts the top's mean flop arrival at
714.0 ps on the routed parasitics (629.9 ps aimed at on estimates) and the lanes' registers 38.5 to
81.5 ps before it, against 30 ps (81.5 ps at column 7); flat timing of both levels fails: func slow
setup -74.2 ps (``scan_out[15]``, then the intake's distance registers) and hold -79.7 ps (scan_in[0]
to ``u_regs/write_word[3]`` SI), func fast hold -41.2 ps, and shift slow hold -557.2 ps on paths from
axi_clk flops to clk flops (``scan_lockup_0_0``, ``u_intake/intake_enable``), where the script's
axi_clk starts at its gate with no source latency; sign-off's shift mode passes those paths, so that
figure is the script's, not the layout's. check-clock-tree now checks the top even when the lane
fails, and fails if either does.

Routed ECO on the fourth run
============================

``make hse-eco`` on a copy of the fourth run's routed top (8 threads), with slew repaired with
scan_en free and timing with scan_en at 0:

- before: 70 slew and 0 capacitance violations, setup -61.3 ps (the flow's hold figure, -166.4 ps,
  is its own reading of ``scan_lockup_0_0``);
- repair_design with scan_en free: 214 slew and 2 capacitance violations, 195 buffers in 182 nets and
  41 cells resized; hold repair: 72 endpoints, 63 buffers; setup repair: 12 endpoints, 10 cells
  resized, to 0; repair_design again: 61 slew and 1 capacitance violation found;
- before routing: 9 slew violations, setup 0.0 ps; 309 new or resized cells, wires of 1,754 nets
  removed for routing again;
- detailed route: 11,077 then 1,095 violations, then
  ``[ERROR DRT-1231] Pin g_column\[7\].u_sched/u_queue/g_entry\[2\].data\[21\]$_DFF_P_/D does not
  have access point``; the stage freed that net and routed again from the start: 12,046, then
  1,980 violations in the next iteration, then ``[ERROR DRT-1231] Pin
  u_intake/u_work_fifo/g_entry\[1\].entry\[0\]$_DFF_P_/SI does not have access point``, and a third
  round began. Each round costs about 40 minutes here, because every call of the detailed router
  starts its iterations again over the whole die.

The pins that lose their access are next to cells that the ECO placed, and the router finds out
only when it reroutes their nets in a later iteration. What the stage still needs: a pin access
check on the legalized ECO placement before routing (and padding around the new cells), so that
such nets are freed before the first detailed route rather than after it. The ECO's layout has not
been through sign-off.

The third round of that detailed route was stopped with the session, unfinished, and the stage is
not used further: the repairs below need no detailed route after the first.

Two corners in one session
==========================

The flow's repairs load the slow and the fast corner in one OpenSTA session. Reading the fourth
run's routed top that way (``6_final.odb``, the flow's SPEF for both corners), the hold path into
``scan_lockup_0_0`` is reported at the slow corner with the launching axi_clk flop's clock taken at
the fast corner's delays (13.1 ps at the ``clk`` port against 24.0 ps for the capturing clk), -166.4
ps; the fast corner reports +19.2 ps for the same path, and sign-off, one corner at a time, passes
it. The flow's hold repair at global route, reading it the same way, ended with that endpoint at
-184.3 ps after 942 hold buffers. Loading the lane's fast view as the second corner's gives ``[WARNING STA-1140]
.../hse_lane_fast.lib line 1, library hse_lane already exists``, and the flow's hold repair left the
collectors' registers behind the lanes' outputs at -13.8 ps (sign-off, FF), which a session with
the fast corner alone finds on the fourth run's global route at -14.9 ps. The first path that
sign-off finds missing hold, scan_in[0] into ``u_regs/write_word[3]`` SI (-42.2 ps at SS), ends at
an axi_clk flop, which the flow's SDC keeps out of hold repair for the first reason.

Hold stage after global routing
===============================

``flow/scripts/hse_grt_hold.tcl`` (``make hse-grt-hold``, part of ``make hse-final``) reads the
globally routed top with one corner loaded, the SDC whole (``::hse_one_corner``) and scan_en at 0,
repairs hold with the flow's margin (10 ps) on the global routing parasitics, at the slow corner
also setup, legalizes and routes the new cells' nets globally; it runs fast, slow, fast. Without
scan_en held, the flow's SDC times scan_en into the lanes at the functional clock, which showed as a
setup miss of 294.2 ps at the fast corner in the first trial. Trial on a copy of the fourth run's
global route (4 threads)::

   fast  before  hold -31.0 ps (82 endpoints below 0)   after  hold +7.2 ps, 184 hold buffers
   slow  before  setup -38.7 ps, hold +3.8 ps            after  setup 0.0 ps, hold +13.6 ps
                 (68 setup endpoints: 15 cells resized, 2 buffers in, 2 out, 1 pin swap)
   fast  before  hold +0.7 ps                            after  hold +10.0 ps

A first trial with a 15 ps margin put in 2,972 hold buffers; the flow's 10 ps margin is kept.

Threshold ECO after detailed routing
====================================

``flow/scripts/hse_vt_eco.tcl`` (``make hse-vt-eco``, part of ``make signoff``) changes cells only
between their RVT and LVT twins, which have the same outline and pins, so that the routed layout
stands. A session at the fast corner lists the LVT cells on the worst path to each endpoint that
misses hold; a session at the slow corner turns each listed cell to RVT where the slow setup slack
through it is at least 40 ps, then turns the RVT cells on the failing setup paths to LVT; a last
fast session reports hold. Trial on a copy of the fourth run's routed top, the flow's SPEF, one
corner a session (4 threads)::

   fast  hold -28.2 ps (69 endpoints)    276 LVT cells on failing hold paths listed
   slow  setup -61.3 ps (30 endpoints), hold -44.0 ps (3)
         162 cells to RVT:   setup -61.3 ps (30), hold -20.8 ps (1)
         158 cells to LVT:   setup -6.4 ps (1: scan_out[15], no RVT cell left on its path)
   fast  hold -19.9 ps (22 endpoints)

These are the sessions' readings on the flow's SPEF, close to but not the same as sign-off's
(-61.3 ps setup and -42.2 ps hold at SS, -22.0 ps hold at FF on sign-off's extraction). In the
first trial the session timed one path at -1,485 ps after the swaps, where a fresh session read
-6.4 ps: ``replace_cell`` leaves the swapped cells' nets without their routed parasitics, so the
stage reads the SPEF again after each set of swaps.

Fifth run
=========

``build/hse6``: RTL of e04be64 (the intake's per-entry registers in generate blocks and a kept copy
of the snapshot count per candidate), flow of 3d34c49 (flow SDC without hold between axi_clk and clk
in either direction, the hold stage after global routing, the threshold ECO), 8 threads. Synthesis
kept the ten count copies (``u_intake/g_candidate[0..9].count``) and named the registers as the RTL
does (``g_credit[k].count``, ``g_candidate[i].distance``, ``g_pair[i].farther``,
``g_quad[i].farther``). Global route: 0 overflow; the flow's own repair at global route put in 7
hold buffers. The hold stage then::

   fast  before  hold -22.9 ps (1 endpoint below 0)     after  hold +8.7 ps
   slow  before  setup -25.7 ps, hold +10.9 ps           after  setup 0.0 ps, hold +10.9 ps
                 (97 setup endpoints repaired)
   fast  before  hold +0.3 ps                            after  hold +9.5 ps

Detailed route: 0 violations after 1 h 04 min. The flow's final report, both corners in one
session and scan_en free, reads setup -44.9 ps (``stamp_ready[6]`` through six hold buffers into
``g_column[6].u_collector/stamp_data[52]``) and hold -12.2 ps at FF (``rec_data[0]``). The threshold
ECO, one corner a session on the flow's SPEF::

   fast  hold -15.7 ps (2 endpoints)     2 LVT cells listed
   slow  setup -38.7 ps (79 endpoints), hold -9.3 ps (1)
         2 cells to RVT:    hold -7.5 ps (1)
         97 cells to LVT:   setup -8.9 ps (1 endpoint)
   fast  hold -11.4 ps (1 endpoint: rec_data[0] into u_intake/write_data[0], already RVT)

Sign-off (``signoff run signoff/hse.toml --record``, into a folder of its own, at 3d34c49 with
the layout above): SIGNOFF FAIL, 24 checks pass, among them rtl's proofs (627 outputs and every
register's next state, clock and reset equal to the RTL; the check failed only on its pending row,
now removed), equivalence, gate simulation, DRC, LVS, routing, ir and mutants. Open and failed::

   slack       setup -8.9 ps at SS, u_feeder/fetch_ready[6] -> u_feeder/read_seq[7], 1 of 24,301 endpoints
               hold -9.7 ps at SS, -8.0 ps at TT, -12.3 ps at FF, rec_data[0] -> u_intake/write_data[0], 1 endpoint
   electrical  91 pins over 320 ps at SS (8 at TT, 5 at FF), worst 463.9 ps at
               g_column[7].u_collector/u_queue/write_pointer[1] SI; feeder nets to 457.6 ps
   clocks      port register skew 58.1 ps at SS against 45.45 ps: g_column[4].u_collector/u_queue/read_pointer[1]
               at 666.7 ps, mean 724.8 ps, 10 of 1,027 port registers over (40.1 ps at TT, 43.5 ps at FF)
   levels      the lane's sign-off report predates the change of rtl/hse_intake.sv

The project's own checks on this layout: the 16 chains flush from three start states on the final
netlist (2,258 to 2,723 flops a chain, 0 mismatches); Vt mix 0.0% SLVT of 60,451 cells; channels
7.686 um; the clock check puts the top's mean flop arrival at 724.5 ps and the lanes' registers 37.6
to 55.5 ps before it (81.5 ps on the fourth run), against 30 ps.

After the fifth run's sign-off the lane's sign-off ran again at 3d34c49 (SIGNOFF PASS, 27 checks,
lane unchanged), and the top's levels check then passes (``signoff run signoff/hse.toml --only
levels``, into a folder of its own). Flat timing on the fifth run (``make flat-timing``, sign-off's
layouts and extractions of both levels)::

   func slow    setup -32.5 ps (scan_out[14] in func mode, through the lane's netlist), hold -39.8 ps (rec_data[0])
   func fast    hold -26.6 ps (rec_data[0] into u_intake/write_data[0])
   shift slow   hold -587.9 ps, shift fast hold -408.7 ps (scan_lockup_0_0)

A probe in the same kind of session (shift, slow) reported the path into ``scan_lockup_0_0`` with
axi_clk starting at ``u_axi_clock/u_gate/u_icg/GCLK`` at 0 ps; after ``unset_case_analysis`` on
scan_en the same session gave axi_clk its source latency from the ``clk`` port. Sign-off's shift
mode, under the same case analysis, times the path with that latency and passes it. The shift
figures of the script are therefore not the layout's; the script stays failing, as a check that
cannot give a figure.

The routed ECO on a copy of the fifth run (``hse_eco.tcl``, slow corner alone, 6 threads): 91 slew
violations, setup -8.9 ps and hold -7.5 ps before; 12 slew violations, setup 0.0 ps and hold
+15.3 ps after repair, before routing (155 new or resized cells, padded by two sites; wires of 176
nets removed). Its detailed route stopped in the first iteration with ``[ERROR DRT-1231] Pin
u_feeder/g_stage\[1\].data\[109\]$_DFF_P_/SE does not have access point``: padding the new cells
does not keep the router from losing a neighbour's pin access. The stage stays out of ``make
signoff``.

Sixth run
=========

``build/hse7``: the fifth run's synthesis, placement, tree and global route (the database before
the hold stage), with the flow of e95cd39: the hold stage adds a fourth session, at the slow corner
with scan_en free, that repairs slew and capacitance behind the stage's hold buffers and then setup.
8 threads. The hold stage::

   fast  before  hold -22.9 ps (1 endpoint below 0)     after  hold +8.7 ps
   slow  before  setup -25.7 ps                          after  setup 0.0 ps
   fast  before  hold +0.3 ps                            after  hold +9.5 ps
   slow  before  setup -22.4 ps, hold +10.9 ps
         repair_design (20% margin): 105 slew violations, 115 buffers in 89 nets, 16 cells resized
         after   setup -2.4 ps, hold +10.9 ps, 0 slew and 0 capacitance violations

Detailed route: 0 violations after 1 h 02 min. Flow's final report (two corners, scan_en free):
setup -37.8 ps, 0.545 ns in all. The threshold ECO::

   fast  hold -17.2 ps (11 endpoints)    50 LVT cells listed
   slow  setup -37.7 ps (41 endpoints), hold -10.9 ps (1)
         27 cells to RVT:   hold -9.1 ps (1)
         85 cells to LVT:   setup 0.0 ps (no endpoint below 0)
   fast  hold -13.0 ps (5 endpoints)

Sign-off (``signoff run signoff/hse.toml --record``, into a folder of its own, at e95cd39 with the
layout above): setup passes in every mode and corner. Open::

   slack       hold -7.2 ps at SS, -6.1 ps at TT (1 endpoint), -11.0 ps at FF (4 endpoints, 16.0 ps in all),
               worst rec_data[0] -> u_intake/write_data[0]
   electrical  28 pins over 320 ps at SS (worst 377.1 ps at u_feeder/_4170_/Y), 1 at TT (327.2 ps), none at FF
   clocks      port register skew 57.2 ps at SS against 45.45 ps: g_column[4].u_collector/u_queue/read_pointer[1]
               at 668.2 ps, mean 725.4 ps, 10 of 1,027 port registers over

The hold miss at ``rec_data[0]`` is the same path on both runs: the hold stage brings it to +8.7 ps
at FF on global routing parasitics, and routing takes about 20 ps from it. The early port
registers are the south band's free flops of column 4, under ``clkbuf_1_0__f_clk_tap_5_south``.
This record first read them at 712.0 ps on the flow's own SPEF against 666.7 ps on sign-off's
extraction and concluded that the two extractions differ; that was wrong. 712.0 ps is their late
arrival, 666.7 ps sign-off's latency midway between early and late, and the flow's routed SPEF and
sign-off's are the same file apart from the header (compared on the sixth run). The seventh run
balances them on the flow's parasitics.

The project's own checks on this layout: the 16 chains flush from three start states (2,258 to
2,729 flops a chain, 0 mismatches); Vt mix 0.0% SLVT of 60,566 cells; channels 7.686 um; the top's
mean flop arrival 725.0 ps and the lanes' registers 38.1 to 54.5 ps before it, against 30 ps.
Flat timing on the sixth run (``make flat-timing``): func slow setup -23.3 ps (``scan_out[11]`` in
func mode, through the lane's own netlist, where sign-off's lane view passes it) and hold -36.5 ps
(``rec_data[0]``), func fast hold -24.7 ps, shift hold -588.2 ps (slow) and -408.6 ps (fast) at
``scan_lockup_0_0``, the script's reading described above.

Seventh run: routed ECO
=======================

``build/hse8``: the sixth run's routed and threshold-swapped top, through the routed ECO
(``make hse-eco``, ``hse_eco.tcl``) and the threshold ECO again. The survey at FF (8 threads) reads
the same figures as sign-off on the sixth run: 1,028 port registers of clk from 438.8 to 512.4 ps
against a mean of 467.8 ps over all registers (skew 44.6 ps; sign-off 44.6 ps), hold -13.0 ps at
rec_data[0] (sign-off -11.0 ps). At SS the port registers spread from 668.2 to 757.7 ps against a
mean of 725.4 ps (57.2 ps; sign-off 57.2 ps), and hold is -9.1 ps (sign-off -7.2 ps). The session's
figures are thus the sign-off's, a little worse on hold.

Trials of the repair session before the routed run, stopped before placement (``ECO_DRY_RUN=1``):

* a skew bound of 45.45 - 10 ps, with the latency read without bringing the timing up to date after
  each inserted buffer, put three buffers on each of 40 leaf nets and moved those registers about
  60 ps late; the hold pass then needed 507 buffers. The bound is now 45.45 - 5 ps and the timing is
  brought up to date before each reading.
* with those fixed, the two leaves of the south tap of column 4 get one BUFx2 LVT each, their
  registers move from 668.2..680.0 ps to 691.4..694.9 ps, and the port registers spread 40.2 ps at
  SS (estimated latest at FF 454.0 ps against a mean of 467.8 ps).
* a global hold margin at SS taken from the fast corner's misses: the collector registers behind
  ``stamp_ready[0]`` miss hold by up to 4 ps at FF and have over 35 ps at SS, so no margin at SS
  reaches them. Delay buffers in front of each endpoint's data pin replaced it: 23 endpoints, 24
  buffers (two for rec_data[0]: -9.1 ps at SS and -13.0 ps at FF, 48.6 ps added at SS).

The repair, before routing::

   slow  before  28 slew violations, setup 0.0 ps, hold -9.1 ps (1 endpoint)
         skew    2 BUFx2 LVT on the leaves of clk_tap_5_south: port registers 668.2..757.7 -> 685.2..757.7 ps
         repair_design (15% margin): 45 buffers, 22 cells resized, 59 nets
         hold    24 BUFx2 RVT in front of 23 endpoints
         after   0 slew violations, setup 0.0 ps, hold +6.4 ps; 93 new or resized cells

A detailed route of the changed nets alone (wires of 108 nets removed, 8 threads) stopped in its
second iteration with ``[ERROR DRT-1231] Pin g_column\[3\].u_sched/u_queue/g_entry\[2\].data\[2\]$_DFF_P_/SI
does not have access point`` on a net the ECO had not touched; with that net's wires removed the
second attempt ran 2,454 -> 3,173 -> 1,467 -> 1,421 -> 733 -> 719 violations and then stayed at 719
(M2 spacing 591, M1 spacing 92, M2 shorts 9, M4 shorts 4, cut spacing 10, end-of-line 11) through
its 64th iteration, each taking no time: the router no longer worked on them. Its marker file was
not written, since the script gave its path inside braces; that is corrected. The new and moved
cells sit under wires of nets that an incremental route does not route again, so the stage now
routes every signal and clock net again in detail on its global route (``ECO_REROUTE=all``), with
the flow's own router arguments and antenna repair.

The routed run (``ECO_REROUTE=all``, 12 threads): the repair as above, then a detailed route of all
61,483 signal and clock nets on their global routes: 18,029 -> 2,348 -> 1,377 violations in the first
three iterations and 0 after the stubborn-tile passes, 43 min; antenna check 0 net and 0 pin
violations. Then the flow's final report and GDS, and the threshold ECO again::

   fast  hold -4.0 ps (1 endpoint: g_column[4].u_collector/u_queue/read_pointer[0], a register that
         the clock balance moved later)                   2 LVT cells listed
   slow  setup -0.6 ps (1), hold -2.6 ps (1)
         2 cells to RVT:    hold +6.9 ps
         7 cells to LVT:    setup 0.0 ps (no endpoint below 0)
   fast  hold +1.3 ps (no endpoint below 0)

Sign-off (``signoff run signoff/hse.toml --record``, into a folder of its own, with the flow of
726ac68): SIGNOFF OPEN, 27 checks pass, among them slack: setup is met in every mode and corner
(0 ps at the lock-up latches, +15.7 ps at ``scan_out[11]``), hold +6.9 ps at SS, +5.6 ps at TT and
+1.3 ps at FF. The first sign-off run on this layout failed only on the pending row for slack, which
nothing failed under any more (SIGNOFF FAIL, 26 pass); with the row removed the second run gives the
verdict above. Open::

   clocks      port register skew 46.1 ps at FF against 45.45 ps: g_column[0].u_collector/stamp_data[3]
               at 509.7 ps, mean 463.6 ps, 17 of 1,027 port registers over; 40.4 ps at SS, 41.8 ps at TT
               clock pin slew 66.9 ps at TT against 60 ps on 7 pins (g_column[4].u_collector hold, busy,
               count, read and write pointers), behind the ECO's BUFx2 on clknet_1_1__leaf_clk_tap_5_south,
               whose registers lie up to 55 um apart (hold$ at x = 420.7 um, the others near 357 um)
   electrical  3 pins over 320 ps at SS (worst 337.2 ps at u_feeder/_4160_/Y), none at TT or FF

Against the sixth run: hold at FF from -11.0 ps (4 endpoints) to +1.3 ps, slew from 28 pins to 3,
port skew at SS from 57.2 ps to 40.4 ps; the port skew at FF moved from 44.6 ps (pass) to 46.1 ps
(miss) with the new detailed route of the whole top, and the clock pin slew at TT is new. The ECO's
estimate for that leaf, timed without wire parasitics on the new net, put its registers at 694.9 ps
at SS; routed, they come at about 714 ps with a slew of 95.7 ps at SS.

The project's own checks on this layout: the 16 chains flush from three start states (0
mismatches); Vt mix 0.0% SLVT of 60,637 cells; channels 7.686 um; clock tree: the top's mean flop
arrival 719.5 ps, the lanes' registers 38.4 to 55.3 ps before it (limit 30 ps), and, with the check's
new item for the plan's bound on the top's port registers, 531 of 1,028 port registers more than
30 ps from the mean (worst -40.0 ps at g_column[3].u_collector/stamp_data[45]); on the sixth run's
layout the same item read 501 over, worst -56.8 ps. Flat timing (``make flat-timing``): func slow
setup -19.5 ps (``scan_out[11]``) and hold -18.4 ps (``u_intake/u_work_fifo/g_entry[0].entry[1]``
SI), func fast hold -5.5 ps (-155.9 ps in all), shift hold -579.8 ps (slow) and -402.6 ps (fast),
the script's reading described above.

A second pass of the routed ECO on this layout was tried with two more repairs, stopped before its
detailed route and not committed: sizing up the driver of each leaf whose port registers come late
at FF, estimated from the survey, and of each leaf whose clock pins exceed 85 ps of slew at SS (about
57 ps at TT on this leaf). The eight leaves under the clock gate of column 0's collector went from
BUFx8 to BUFx12f and the leaf of the south tap of column 1 was already BUFx12f, and their estimated
latest arrival at FF stayed at 504.5 to 509.5 ps against the 504.0 ps that the 5 ps margin asks
(509.05 ps passes sign-off): the lateness lies upstream, in the clock gate's branch and the delay
buffers that the tree stage put ahead of it, so the next lever is those delay buffers. Traced at FF
on the seventh run's routed parasitics (latency midway between early and late)::

   g_column[0].u_collector/stamp_data[3] CLK                 509.7 ps   (mean of all registers 463.6 ps)
     clkbuf_3_0_0_clk_gate_1              BUFx8    out 507.1
     clkbuf_0_clk_gate_1                  BUFx12f  out 488.0
     u_link_gate/u_icg                    ICGx2    out 475.6
     clk_delay_..._u_icg_2_1 .. _1_0      4 x BUFx2, out 464.0, 452.0, 442.2, 432.5
     clk_gtap_1_south                     BUFx12f  out 419.7
     clk_tap_1_feed_2 ... clk_trunk_1     11 x BUFx12f

Each of the four delay buffers in front of that clock gate gives 10 to 12 ps at FF; one fewer would
put the gate's registers about 11 ps earlier at FF, inside the 45.45 ps (an estimate from this
trace; the slow corner was not traced). In the same trial the first pass's BUFx2 on
clknet_1_1__leaf_clk_tap_5_south went to BUFx3, and the slew there at SS from 95.7 ps to 69.3 ps
(estimate without the new net's wire).

A third trial on the seventh run's layout, also not committed, sized up the delay buffers above each
leaf whose port registers come late at FF instead. Its loop read the FF estimate without bringing
the timing up to date after each change, so it took every such buffer from BUFx2 to BUFx12f (six
above the south tap of column 1, four above the clock gate of column 0's collector). Read again
afterwards: those leaves move from 752.2..754.4 ps to 732.5..742.6 ps at SS, and their latest
estimated arrival at FF from 509.5 and 510.5 ps to 496.7 to 502.9 ps against the mean of 463.6 ps
(39.3 ps at most, inside 45.45 ps); the port registers then spread from 679.5 to 743.3 ps at SS
(40.4 ps); with 11 hold buffers, 30 new or resized cells in all. Its detailed route of the whole
top ended with 0 violations (49 min, 12 threads; antenna check clean), and the threshold ECO after it
took setup at SS from -4.5 ps (1 endpoint) to met, with hold +6.9 ps at SS and +4.9 ps at FF in its
sessions. Sign-off of that trial layout, slack, clocks and electrical only (``signoff run --only
slack,clocks,electrical``, into a folder of its own): slack passes in every mode and corner,
electrical has no pin over a limit (it failed only on the pending row for slew, which nothing failed
under), the clock pin slew passes, and the port register skew at FF is 45.9 ps against 45.45 ps
(g_column[0].u_collector/stamp_data[3] at 507.4 ps, mean 461.5 ps, 9 of 1,027 over), where the
estimate before routing gave 39.3 ps. The trial's layout is build/hse10, not part of the committed
flow; its script is not committed.

Flat timing corrected
---------------------

The flat timing check's failures on the seventh run came from its own set-up, not from the design.
Traced path by path against sign-off's timing of the same layout:

* The port budgets refer to the register nearest the mean clock arrival (``at_mean_arrival``). Linked
  flat in a session without a database, the mean took in the lanes' 30,000 registers and the SRAMs,
  which sign-off leaves out as macros: the reference became a lane register
  (``g_column[5].u_lane/.../stage2_sum[11]``) instead of sign-off's
  ``g_column[6].u_collector/.../entry[12]`` (mean 719.9 ps at SS). That moved the required time of
  ``scan_out[11]`` by 30.3 ps, of the work FIFO's SI by 30.8 ps and of ``write_data[187]`` at FF by
  14.2 ps: the three func misses.
* In shift mode the kit's clock gate arcs, GCLK's fall with ``when : "(ENA) + (!ENA * SE)"`` and its
  rise with no condition, lose the rise under scan_en = 1 in OpenSTA, so no clock passed a gate held
  open: the axi_clk gate's output had no arrival (``u_axi_clock/u_gate/u_icg/GCLK ... 0.00``), which gave
  the -579.8 ps and -402.6 ps at ``scan_lockup_0_0``, and every register behind a clock gate went
  untimed in shift mode (for example ``entry[1]/SI``: "No paths found").

``flat_timing.tcl`` now filters the clock arrival helpers' register list to the top's own registers
and reads a copy of each sequential library without that condition, written to its run folder (it
fails if a library has none). ``make flat-timing`` on the seventh run's layout with the corrected
script (sign-off's netlists and parasitics of both levels)::

   func slow    setup   0.0 ps   hold +6.9 ps   PASS   (sign-off: 0.0, +6.9)
   func fast    setup +77.5 ps   hold +0.9 ps   PASS   (sign-off: hold +1.3)
   shift slow   setup +154.4 ps  hold +6.9 ps   PASS
   shift fast   setup +429.1 ps  hold +0.9 ps   PASS

The worst flat hold at FF, +0.9 ps, lies on a lane output: the lane's fast view gives 163.2 ps from
clk to ``stamp_data[38]`` where the lane's netlist gives 157.6 ps, so the view is 5 to 8 ps optimistic
on the lane's outputs (the same at SS on ``scan_out``: 448.6 ps against 453.7 ps). Its cause in the
view writer has not been found; it is listed as a weakness of the hierarchical timing.


Eighth run trial: late branches, the plan's 30 ps and the lanes' balance
------------------------------------------------------------------------

The third trial showed that sizing delay buffers moves a branch at SS but hardly at FF. The routed
ECO was extended and run, as a trial, on a copy of the sixth run's layout after its first threshold
ECO (the database that ``make signoff`` hands the routed ECO), with the script of the working tree:

* in the survey at FF, each late port register's branch moved over the nearest delay buffers that the
  tree stage put above it (``clk_delay_*``), as few as bring it inside the bound, and those left
  without load removed; the repair session makes the same moves first;
* the port registers balanced to the plan's 30 ps (bound 25 ps) instead of sign-off's 45.45 ps,
  with BUFx3 instead of BUFx2 on early leaves;
* each lane brought towards the top's mean by BUFx2 in front of the buffer that drives its clk pin;
* hold buffers in front of lane inputs as well as register data pins; slew margin 25%.

A first version with sign-off's 45.45 ps (two moves: ``clk_tap_1_south`` over
``clk_delay_clk_tap_1_south_2_1`` and the clock gate of column 0's collector over one of its four delay
buffers; estimated FF skew 44.6 -> 34.6 ps) was stopped in its detailed route for the version with the
plan's bound. That one's survey and repair::

   survey (FF)   port registers 438.8..512.4 ps, mean 467.8 ps (skew 44.6 ps)
                 clk_tap_1_south/A over 2 delay buffers (12.9 and 9.8 ps removed), 10 port registers
                 g_column[0].u_collector/u_link_gate/u_icg/CLK over 2 (11.9, 9.8 ps), 72 port registers
                 -> 438.8..492.6 ps (28.8 ps)
   repair (SS)   lanes -38.2..-54.5 ps from the mean 725.1 ps -> -8.2..+7.9 ps, 2 or 3 BUFx2 each
                 port registers 668.2..750.6 ps -> 700.6..750.6 ps (25.4 ps), 51 leaves with a BUFx3
                 (one or two), hold 47 buffers, setup 0.0 ps before routing; 338 new or resized cells

Its detailed route of the whole top ended with 0 violations (18,465 -> 2,382 -> 1,444 -> 46 -> 7 -> 0;
about 50 minutes at 12 threads beside other runs; a first attempt was stopped by the machine running
out of memory with a second route beside it). After the final report and the threshold ECO (12 cells
to RVT for hold, 16 to LVT for setup; setup at SS stayed at -13.4 ps on one endpoint), sign-off of the
trial layout, slack, clocks and electrical only (``signoff run --only slack,clocks,electrical``, into a
folder of its own):

   clocks      every item passes: port register skew 27.9 ps at SS, 18.5 ps at TT, 26.1 ps at FF
               (45.45 ps allowed; 0 of 1,027 over), clock pin slew 53.7 ps at TT (60 ps); the check
               fails only on its pending row, which nothing fails under
   slack       hold met everywhere (+6.6 ps at SS, +0.6 ps at FF); setup met except
               output_setup/func/SS -14.3 ps, g_column[6].u_lane/scan_out[1] to scan_out[13]
   electrical  10 pins over 320 ps at SS (worst wire7558/A 474.6 ps, wire7610/A 406.3 ps), 6 at TT,
               2 at FF: inputs of the resizer's long-wire buffers, whose nets the session timed with no
               wire, since the nets that the stage makes had no parasitics

The project's clock tree check on the trial layout: the lanes at -6.6 to +14.2 ps from the top's mean
of 718.7 ps (limit 30 ps) and the port registers within 27.6 ps of it (0 of 1,028 over 30 ps) pass;
the lane's own skew, 49.9 ps, still fails. The lanes' later clock is what costs ``scan_out[13]`` its
setup (the path starts at the lane's scan_out; +15.7 ps on the seventh run). The stage now aims
the lanes at 22 ps from the mean rather than at the mean. Estimating every net's parasitics from
placement and then reading the routed SPEF again, to give the new nets a wire, stopped a dry run of
the repair at its first inserted buffer (``[ERROR EST-0104] inconsistent parasitics state``), so the
slew margin went back to the seventh run's 15%.

Eighth run: make signoff from a clean checkout
----------------------------------------------

One ``make signoff`` from a fresh clone of d910cbc, with ``build/`` empty, started at 02:26 and
built both levels from RTL to GDS in the order of the Makefile: the lane to its final report, its slew
ECO and views (02:26 to 03:49), the top from synthesis through the hold stage, detailed route and
final report (03:49 to 06:07; its detailed route was held for 20 minutes while a trial's route ran,
since the two would not fit in memory together), the threshold ECO, the routed ECO, the threshold ECO
again, both levels' views and the hand-off (07:19), then sign-off and the project's checks. Before
the routed ECO ran, the checkout was brought forward to efea5cc, whose changes since d910cbc lie only
in files that the stages already run do not read (the routed ECO script, the flat timing script, the
make rule of the checks, documents and the pending rows), so the run is that of a clean checkout of
efea5cc. The flat timing run's second session (func, FF) read the flow's own netlists and SPEF
instead of sign-off's, because sign-off's folders were moved aside for about a minute while it started;
the other three read sign-off's.

The routed ECO on this top (its first threshold ECO had taken setup at SS from -87.1 ps on 31 endpoints
to 0.0 ps and left hold at -7.1 ps at SS)::

   survey (FF)   port registers 447.1..490.7 ps, mean 468.0 ps (22.7 ps): no late branch to move
   repair (SS)   lanes -36.9..-71.1 ps from the mean 726.6 ps -> -6.0..-21.4 ps (1 to 3 BUFx2 each)
                 port registers 686.5..734.4 ps -> 701.9..734.4 ps (25.2 ps), 43 leaves with a BUFx3
                 hold: 165 buffers at 160 endpoints; setup 0.0 ps and hold +8.2 ps before routing
                 306 new or resized cells
   route         18,068 -> 2,307 -> 1,311 -> 30 -> 10 -> 2 -> 0 violations, 46.5 min at 12 threads
   threshold ECO setup at SS -15.5 ps (8 endpoints) -> -0.2 ps (1), 35 cells to LVT; hold +9.1 ps at
                 SS, +1.3 ps at FF in its sessions

Sign-off of this run (``make signoff``'s own sign-off runs, the pending rows of efea5cc)::

   hse_lane  SIGNOFF FAIL, 25 pass; slack: setup/func/SS -2.65 ps, coef_valid to record_high[129]
             (4 of 7,553 endpoints); every other check passes
   hse       SIGNOFF FAIL, 25 pass; failed:
             slack       setup/func/SS -8.0 ps, stamp_ready[4] to
                         g_column[4].u_collector/u_link_gate/u_icg/ENA (2 of 24,311 endpoints); every
                         other setup and hold item met: hold +9.1 ps at SS, +5.7 ps at TT, +1.3 ps at
                         FF; output setup +12.8 ps at SS (scan_out[13] from lane 6)
             clocks      every item passes (port register skew 25.4 ps at SS, 20.5 ps at TT, 23.2 ps
                         at FF against 45.45 ps; clock pin slew 53.1 ps at TT against 60 ps); fails
                         only on its pending row, which nothing fails under
             electrical  every item passes (worst slew 299.1 ps at SS, wire21692/A); fails only on
                         its pending row
             levels      the lane's run says FAIL
   figures   39,204 cells (buffers and ties aside), cell area 8,527.1 um2, 61,546 placed cells,
             static drop 1.99% VDD and 1.31% VSS, power 194.9 mW at TT on the workload, DRC 0, LVS
             and routing clean, 0 router violations

The project's checks on this run: clock tree: the lane's skew 40.6 ps (limit 45 ps, passes; the
seventh run's lane had 49.9 ps), the lanes -2.2 to -19.7 ps from the top's mean (limit 30 ps, pass),
the top's port registers within 25.0 ps of the mean (0 of 1,025 over 30 ps, pass); Vt mix: lane 17.9%
SLVT of 37,150 cells, top 0.0% of 61,546; slices: 1,688 sliced registers, 0 moved; four-state
simulation passes in both phases; the lane's scan chains flush from three start states.
The top's 16 scan chains (2,253 to 2,732 flops) flush from three start states with 0 mismatches, and
the scan shift fault is caught (``error: chain 0 shift 1883``). Flat timing of both levels (sign-off's
netlists and parasitics, but the flow's for func at FF, as above)::

   func slow    setup  -8.0 ps   hold +9.1 ps   FAIL   (the path that sign-off fails, same figure)
   func fast    setup +96.6 ps   hold +1.3 ps   PASS
   shift slow   setup +164.9 ps  hold +9.1 ps   PASS
   shift fast   setup +440.0 ps  hold +1.3 ps   PASS

``make signoff`` ended after 341 minutes (02:26 to 08:07) with status 2: the failed targets were the
two sign-off runs, flat timing, and two fault rules whose checks failed as they should on their bad
input but whose match on the failure line did not: check-floorplan-final-fault, below, and
flat-timing-fault, whose lane netlist without ``hse_lane`` left OpenSTA with warnings (STA-199) and
no linked network instead of a link error, so the script stopped on "No network has been linked"
rather than printing its ``FAIL link`` line; the script now reports that case as ``FAIL link``.
check-floorplan-final-fault failed as a make rule although the check failed as it should: the
rule matched the widened channel's figure, 12.686 um, and the rebuilt lane's outline gives 12.677
um (channels 7.677 um); the rule now matches the line without the figure.

With the pending rows rewritten for this run (the two setup misses named, the rows for clocks,
electrical and the clock skew and insertion removed), sign-off was run again on the same layouts,
each into a folder of its own, on the same checkout: the lane SIGNOFF OPEN (25 pass; open: slack),
then the top with ``--record``, SIGNOFF OPEN (26 pass; open: slack and levels, the lane being open);
its figures are in signoff.csv. The lock was not compared on that checkout, which has no copy of the
locked limits beside it. A trial of the top's threshold ECO with setup repaired up to 10 ps on a copy
of this top turned 45 cells to LVT and left the miss at -0.2 ps in the flow's session: the path from
``stamp_ready[4]`` to the clock gate enable runs through six BUFx2 RVT hold buffers (about 150 ps) that
serve the hold of the collector's registers on the same cone, so it needs those buffers moved behind
the branch to the clock gate, which the trial did not try.

