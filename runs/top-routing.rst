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
