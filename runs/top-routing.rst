=================
Top: routing
=================

Runs ``make hse-final`` from the top's clock tree (commit 31a5d5f's flow, 8 threads), with the lanes
as the abstract of the routed lane.

No access to the lane pins
==========================

Global routing stopped in its pin access step::

   [ERROR DRT-0073] No access point for g_column\[0\].u_lane/clk (hse_lane).

With the clk pins disconnected the same error named coef_beat, so no lane pin had an access point;
the message names only the first pin of the first instance. Trimming the band's M5 straps above the
pins and then removing every supply shape near them changed nothing. The lane's pins lie on its own M5
tracks (0.012 um plus multiples of 0.048 um), and the lanes stood at x = 59.994 um, 6 nm off the top's
M5 grid, so every pin was off track inside an obstruction that covers the whole lane on M5 and M6.
Moving the lanes by 6 nm in a scratch session gave::

   #macroValidPlanarAp    = 1560
   #macroValidViaAp       = 416
   #macroNoAp             = 0

The floorplan script now puts the west end at 60.000 um, a multiple of the M5 pitch (the lane pitch of
74.304 um already is one). The running database was moved by the same 6 nm rather than placed again.

Global routing
==============

Hold repair after the tree had already reached the resizer's buffer limit, and global routing's own
repair found 10,814 hold endpoints again, so it was switched off (SKIP_INCREMENTAL_REPAIR) to avoid the
same fatal error. Global routing then converged with no overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2, M3, M4
     - 22.6%, 17.5%, 22.0%
   * - M5, M6, M7
     - 9.8%, 22.7%, 0.5%
   * - total
     - 16.5%, 603,020 um of wire, overflow 0

Detailed routing did not converge
=================================

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 21,591
     - 6,974
     - 6,174
     - 4,429
     - 4,313
     - 4,278
     - 4,234
     - 4,214
     - 4,197

After 90 minutes the count fell by about 20 an iteration, and the run was stopped. The report after
the fifth iteration lists end-of-line keep-outs (1,285), shorts (991), rectangle-only rules (928) and
metal spacing (544), on M4 (2,247) and M5 (1,640). About 1,700 lie in the west end (x below 50 um),
where the five record bank SRAMs bring all their pins out on M4 along one edge and the west-edge
ports arrive, and most of the rest along the north band, over the stack SRAMs and the feeder bus.
Where the 9,997 hold buffers of the tree stage stand was not read. No routed top, GDS or sign-off run
of the top exists from this session.

Where the violations stood
==========================

The DRC report of the fifth iteration (``5_route_drc.rpt-5.rpt``, 4,278 violations), binned by
position, put 3,900 of them on the pin edges of the SRAMs: 1,895 at x = 17.8 um, the pin edge of the
three mirrored record SRAMs of the west column, and 176 to 341 at the west (pin) edge of each stack
SRAM, while the two record SRAMs of the east column had 48 between them. Shapes of VDD and VSS took
part in 911 of them.

Both SRAM types bring their pins out as 24 nm M4 stubs, 0.288 um apart, along one edge, and the
floorplan had put them on the 0.054 um site grid alone:

- the stubs were off the M4 track grid (y = 0.012 + 0.048 k um) by 12 to 30 nm, and off the M5 track
  grid, so that every access via overhung a stub;
- the grid's M5 supply pairs (VSS at 1.32 + 2.7 k um, VDD 0.192 um east of it, each 0.12 um wide) run
  over the SRAMs, and the VDD strap at 17.712 to 17.832 um lay right over the stubs of the west column,
  while the stack SRAMs had a strap 0.2 to 0.26 um from theirs. The east record column, whose stubs
  happened to lie 1.2 um from the nearest strap, routed almost clean.

The floorplan script now moves each SRAM by less than half a strap pitch so that its pin edge lies
in the middle of the gap between two strap pairs, with its stubs on both track grids, and
``flow/scripts/check_sram_access.tcl`` stops the flow after the grid if a stub is off a track or
within 0.5 um of an M5 supply shape. On the floorplan of this run the check failed as it should::

   FAIL u_bank/g_macro\[0\].u_sram/u_ram/rd_out[0] at (17.788, 8.97) is off the M4 or M5 track grid
   [ERROR FLW-0722] 13 SRAM pin access failures among 13 pins

and on the new floorplan it passes (``SRAM pin access: 1786 pins on the M4 and M5 tracks and clear of
M5 supply``).

Second flow run: routed to GDS
==============================

``make hse-final`` from the placement of commit eeea61c (SRAMs on the track grids, pipelined feeder)
with the clock groups of a56721f, 8 threads, the lane ECO and a top signoff run beside it on the
same machine. The routed database was then patched by ``flow/scripts/hse_unique_names.tcl`` (2,490
nets renamed that shared a buffer's name, which Verilog readers refused) and the flow's final report
and GDS made again (``do-6_report do-gds``); the flow scripts now rename those nets themselves.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree and repair
     - 5 min 22 s
     - 1,849 delay buffers, 10,251 hold buffers (RSZ-0060), worst setup -190 ps, hold -36 ps
   * - global route
     - 5 min 58 s
     - overflow 0 after five extra iterations, 610,372 um; setup -171 ps, TNS -9.7 ns
   * - detailed route
     - 1 h 36 min
     - 16,696, 2,163, 1,250, 19, 7, 7, then 3 for the remaining iterations
   * - final report
     - 
     - setup -190 ps, TNS -8.7 ns (flow's extraction, SS)

The three violations left lie where two record SRAMs of one column abut: the wire to the lowest pin
(rd_out[0]) of the upper SRAM comes within M4 spacing of the lower SRAM's obstruction::

   violation type: Metal Spacing
     srcs: net:read_data\[128\] inst:u_bank/g_macro\[1\].u_sram/u_ram
     bbox = (19.0080, 92.9280) - (19.0320, 92.9760) on Layer M4

The floorplan script now stands stacked SRAMs 0.192 um (four M4 tracks) apart. Against the first run
(4,197 violations after nine iterations, 3,900 of them at SRAM pin edges) the SRAM placement on the
track grids took the count to 19 by the fourth iteration.

Worst setup paths at global route (``5_1_grt.odb``, global-route parasitics, SS, 346 endpoints)::

   -170.8    4  u_intake/dispatch_lane -> g_column[4..7].g_relay.u_relay_gate/u_icg (ENA)
   -157.7    1  scan_lockup_15_0 -> g_column[7].u_sched/u_stack/depth (SI)
   -137.4    4  u_intake -> g_column[4..7].enter_valid (the relay's valid flop)
    -99.7   29  stamp_ready[*] -> g_column[*].u_collector/u_queue/g_entry[*].u_gate/u_icg (ENA)
    -89.5    6  u_feeder -> u_feeder/read_info

The dispatch enable of the eastern relay crosses half the die to a clock gate, whose clock comes
about 100 ps before its flops' (gate and gated tree), and the relay flops stand inside their columns'
fences, not halfway. The lock-up latch paths were half-cycle paths from a latch at the launching end
to a far SI pin; the stitch script now puts the latch at the receiving end (see the specification,
Scan). stamp_ready enters from a port straight into the collectors' clock gates.

A second placement (``build/hse2``, same RTL) tried both: lock-up latches at the receiving end and the
relay flops and gate outside the column fences. At global route the lock-up paths were gone and its
16 chains flushed in the scan shift simulation on its placed netlist, but the relay gate's path
became worse (-305 ps, the gate placed away from its enable's source) and the stamp_ready paths to
the collectors spread wider (443 endpoints to -118 ps against 118 to -21 ps), for -305 ps and 800
failing endpoints in all. The fence change was withdrawn; the lock-up change was kept.

Sign-off of the routed top
==========================

``signoff run signoff/hse.toml --record`` (8 jobs, 28 minutes, drc the longest at 1,695 s)::

   SIGNOFF FAIL hse (not signed off): 19 passed; failed: equiv, rtl, structure, crossings, routing,
   ir, slack, clocks, electrical, exceptions

Passed: lock, size, placement, design, grid, parasitics, corners, coverage, macros, bench, power,
gatesim (22 of 22 on the synthesized and final netlists), constrained, sdc, lvs, mutants, drc, levels
and goals. The failures, with the tool's lines:

- structure and crossings: configuration. ``s_axi_bresp`` and ``s_axi_rresp`` are constant (every
  access ends OKAY), 38 AXI4-Lite input bits are unread (address bits 1:0, wdata[31:1],
  wstrb[3:1]: the registers are single bits), and the two asynchronous resets had no [[crossing]]
  entry (``fail unlisted/func: 2 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to
  u_reset.u_axi_sync.first (clk), rst_n ...``). Listed in signoff/hse.toml with their reasons.
- equiv and rtl: ``fail macros: 16 of 2639 macro inputs differ ...: g_column[7].u_lane/scan_in[0]``:
  the lanes' scan inputs come from the lock-up latches in the layout and from the top's scan_in ports
  in the RTL. The [[inserted]] entry now also holds the lanes' scan_in pins at 0.
- a second run of those five checks (``--only crossings,structure,rtl,equiv,exceptions``) passed all
  five (rtl: 30 of 35,586 compare points rest on random cycles; exceptions: 10 exceptions, 8
  excepted endpoints, once the resets' crossings were listed).
- electrical: ``fail slew/func/SS: 243 pins over; worst u_feeder/g_stage[0].u_gate/u_icg_0_south/ENA
  1.081 ns (at most 0.32)``, one pin over capacitance (u_feeder/_6741_/Y, 62.21 fF against 46.08
  fF). The clock gate copies share the enable and scan-enable nets of the gate they copy, and those
  nets were never repaired after the copies were made before the tree. post_cts.tcl now runs
  repair_design after the copies.
- slack: ``setup/func/SS: -0.19 ns ... u_intake/dispatch_lane[0]$_DFF_P_/QN to
  g_column[7].g_relay.u_relay_gate/u_icg/ENA; 391 of 23965 endpoints miss``; ``hold/func/SS:
  -0.071046 ns ... scan_in[0] to u_regs/write_word[0]$_DFFE_PP_/SI; 766 ... endpoints miss``;
  ``hold/func/FF: -0.064459 ns ... g_column[7].u_lane/stamp_data[21] to
  g_column[7].u_collector/u_queue/g_entry[3].entry[21]$_DFF_P_/D; 3212 of 23963 endpoints miss``;
  the shift paths from lock-up latches miss setup by 71 ps at TT.
- clocks: ``port_skew/func/SS/clk: 0.062335 ns (at most 0.04545),
  g_column[3].u_collector/stamp_data[70]$_DFF_P_/CLK at 0.8395, mean 0.7771; 72 of 1026 port
  registers over``. The routed tree's mean arrival, 776.8 ps at SS (the project's clock check), is
  136 ps over the 640.8 ps that the flow balanced to on estimated parasitics.
- ir: ``drop/VDD: 2.421 % (at most 2), 16.9 mV at g_column[7].u_sched/u_stack/u_ram/u_ram``,
  ``drop/VSS: 2.0677 % ... at u_bank/g_macro[0].u_sram/u_ram``.
- routing: the 3 M4 spacing violations at the abutting record SRAMs (above).
- exceptions: ``4 of 15 exceptions match no path in any mode``: the set_max_delay and the hold
  set_false_path of rst_n and of axi_rst_n; they match once the two resets' crossings are listed.

The project's own checks on the same layout: the 16 chains flush from three start states on the
final netlist (``make scan-shift-top``, 2,244 to 2,721 flops a chain, 0 mismatches); Vt mix 0.0%
SLVT of 57,588 cells; channels 7.686 um; the clock check puts the top's flops from 507 to 854 ps
and the lanes' registers 37 to 80 ps before the top's mean (against 30 ps); flat timing of both
levels fails (func slow: setup -199.4 ps, hold -112.2 ps; func fast: setup -36.5 ps, hold -73.2
ps; shift slow: hold -405.5 ps; shift fast: hold -323.4 ps).

Third placement: the committed flow to global route
===================================================

``make hse-global-route HSE_BUILD=build/hse3`` from a clean synthesis with the flow of d504378
(lock-up latches at the receiving segment, slew repair after the gate copies, bank SRAMs 0.192 um
apart, net names made unique in the flow), 8 threads:

- clock tree: 38 gate copies, 1,806 delay buffers (aim 640.0 ps); after the tree repair_design
  found 6 slew violations (12 buffers); hold repair found 9,884 endpoints and stopped at 3,315 buffers
  with ``RSZ-0064 Unable to repair all hold checks within margin``, not at the buffer limit; worst
  setup -40.3 ps and hold -186.3 ps on estimated parasitics;
- global route: overflow 0; setup -201 ps, TNS -10.9 ns, 309 endpoints. The relay gate, lock-up
  and stamp_ready paths have left the worst list; the worst are now status paths across the die::

     -201.1    3  g_column[*].u_collector -> u_status/collector_seen
     -106.5    2  u_feeder -> u_feeder/read_slot
      -98.7   30  u_status -> u_status/stamp_count
      -88.4   19  u_intake -> u_intake/distance
      -65.2   83  u_feeder -> g_column[*].u_sched/u_queue/g_entry[*].data
