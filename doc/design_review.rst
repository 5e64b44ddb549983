=========================
Kimono-HSE design review
=========================

The plan was reviewed before design work from the requirements and the plan alone, and each fault
below was worked through a concrete case. Faults R1 to R11 come from the first review and S1 to S5
from a second review of the plan. The plan was changed as the fix column says, and the specification
states the result.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A link stalls while its lane streams level 2 nodes. The hold flop stops the stage clocks one
       edge before the scheduler sees node_ready low, and one or two issued nodes are never taken and
       their items never retire. The frozen output flops keep resp_valid and stamp_valid high, and the
       top takes the same response and stamp in each held clock.
     - high
     - A two-entry node skid on the free clock ahead of stage 1 drives node_ready. resp_valid and
       stamp_valid come from free-clock flops that are cleared when their stage does not advance.
     - backpressure
   * - R2
     - A fully covered tile pushes 15 or 16 sub-tile masks through the single-port stack, and each pop
       leaves one or two issue clocks empty, about 290 clocks per tile in a lane (36 to 38 clocks per
       tile). A pop started as the top register empties can meet a returning mask, and one of the two
       is lost.
     - high
     - A next-mask register is filled by reading ahead. Pushes win the port and a read in flight
       counts as full. The refill rule was later changed by S4.
     - workload (clocks_per_tile), scheduler assertions of one stack access per clock and of node
       counts per item
   * - R3
     - The window is full and the only item that names record R leaves its lane queue for a slot
       before the feeder has read the record. R moves on, record R + 256 overwrites the row, and the
       item is evaluated with the planes of another triangle.
     - high
     - R counts each accepted item until its record has been read from the bank, wherever the item
       waits.
     - window, window_pause, and the setup driver's check that no record is taken while W is 256 ahead
       of the record of the last kept item
   * - R4
     - axi_clk was made by an internal divider that a reset sets back to one phase. After about half
       of all resets it rises one core period away from the fabric clock. An input launched with 900
       ps of delay is captured 909 ps after launch. A reset of the divider can also stop axi_clk or
       shorten a period.
     - high
     - axi_phase from the chip divider enters on the west edge, is registered by a flop with no reset
       and enables the axi_clk gate (corrected by S1). The AXI4-Lite ports are timed against axi_clk.
     - axi, reset_axi, reset_both
   * - R5
     - rst_n falls while rec_valid and rec_ready are high. The synchronizer and the synchronous resets
       keep the readys high for one or two more clocks, and records and items are taken into logic
       that is being reset and are lost. stamp_valid and the AXI4-Lite valids behave alike.
     - medium
     - A flop of the reset pipeline, no later than the third after the pin, gates each port handshake,
       and the gate closes no later than the logic behind the port starts to reset. Ports reopen after
       the last lane has left reset (reworked by S3).
     - reset_core, reset_axi, reset_both
   * - R6
     - A clock trunk running east along the north band reaches the tap of lane 7 about 185 to 230 ps
       after that of lane 0. The stamp registers of the collectors inherit that spread against the 30
       ps allowed at port registers, and westward paths lose about 200 ps.
     - high
     - The clock runs unbranched to the middle of the north band and spreads from there in a balanced
       tree of equal branches. Each top port register lies within 30 ps of the mean arrival.
     - clock tree report of the tap arrivals, clocks check of sign-off at the top, flat timing
   * - R7
     - A drop split of 1.0% in the lane and 1.5% at the top gives the lane five times the drop of its
       grid and leaves the top short. With one feed point per bump the record bank area alone reaches
       about 3.9%.
     - high
     - Lane 0.5%, top 2.0%. Each 16 um pad feeds every M9 strap under it, and M8 and M9 are denser
       over the west end.
     - drop estimate of the top, ir check of sign-off at both levels
   * - R8
     - With SLOTS = 1 a new tile cannot start while the last one finishes, so a fully covered tile
       costs about 300 clocks in a lane, 37 to 38 clocks per tile.
     - medium
     - The throughput goal needs SLOTS of 2 or more. The RTL supports 1 to 4, and trial synthesis
       chooses among 2 to 4.
     - workload at SLOTS = 1 and at the chosen value
   * - R9
     - The last response of an item leaves stage 7 just as the lane freezes. The slot is retired and
       refilled during the hold, and the stamp released afterwards takes the tile and tag of the new
       item.
     - medium
     - The pipeline carries tile, tag and the other stamp fields to its end.
     - backpressure, with an item queued for each slot
   * - R10
     - The claim that every 4x2 or 2x4 group of tiles covers all lanes fails for unaligned groups
       (tiles x 1 to 4, y 1 to 2 leave lanes 2 and 4 idle). This costs balance, not data.
     - low
     - The claim is limited to groups aligned to their own size.
     - none needed, lane choice is checked by random
   * - R11
     - A work item presented in the same clock as its record, with the window full, is read as naming
       the record 256 places older in the same row.
     - low
     - Presenting an item only after its record has been taken is an obligation of setup.
     - setup driver of the testbench, in all runs
   * - S1
     - The flop of the plan sampled axi_phase itself. The axi_clk gate was then enabled in the clocks
       in which axi_phase is 0, and axi_clk rose on the core edges on which the fabric clock does not.
       Each AXI4-Lite port was thus timed against the wrong edge.
     - high
     - The flop samples the inverse of axi_phase, so axi_clk rises with the fabric clock.
     - axi, in both phases of the fabric clock of the testbench
   * - S2
     - Depth changes by A / 16 per pixel step, and 17-bit depth gradients allow at most 4,096 depth
       units per pixel. A triangle whose depth spans the 24-bit range over fewer than 4,096 pixels, an
       ordinary case, cannot be sent.
     - high
     - Depth A and B are 29 bits, and the depth plane is evaluated modulo 2^35, which is exact at each
       covered pixel.
     - generator of the reference model (steep triangles), random
   * - S3
     - Reset synchronizers that asserted at once dropped readys and valids between clock edges. If
       rst_n falls 100 ps before an edge while rec_valid and rec_ready are high, rec_ready falls
       inside the setup window of the setup unit, which may count the record as sent while the block
       did not take it.
     - high
     - Both resets are synchronized for assertion and release alike. Outputs change only after a clock
       edge, and each handshake is gated from a flop of the reset pipeline.
     - reset_core, reset_axi, reset_both
   * - S4
     - With the read ahead started only once the top mask had two children or fewer left, the sub-tile
       masks of a fully covered tile reached the top register about one clock late. This lost about 12
       issue clocks per tile. At 285 clocks per tile in a lane this gave 35.6 clocks per tile.
     - medium
     - The next-mask register is refilled whenever it is empty, and a returning mask goes straight
       into it when it is empty and no read is in flight.
     - workload (clocks_per_tile), scheduler assertions
   * - S5
     - Setup sends 256 records that no work item names. R stays at the record of the last item, the
       window fills and rec_ready falls. The next item names a record that is not yet sent and may
       only be presented after it, so both setup links stop.
     - high
     - Each record must be named by at least one work item, an obligation of setup.
     - assertion in the setup driver of the testbench
