============================
Benches, coverage, mutants
============================

``signoff run signoff/hse.toml --only lock,design,bench,coverage,mutants`` and the same for
``signoff/hse_lane.toml``, as ``make ci-function`` runs them.

The top-level bench has twelve runs (workload, random with two seeds, same_tile, backpressure, window,
window_pause, reset_core, reset_axi, reset_both, axi in both axi_phase phases).
The lane is tested where it stands through these runs and by its own bench (traffic, hold, reset,
depth), which drives the lane's inputs as loosely as the lane contract allows. Both reach 100% of lines
and branches.

Each bench was seen to fail on broken copies of the RTL: a depth clamp bit inverted (8 of 11 runs fail
with a wrong stamp), stamp tag bits swapped, the same-tile check removed (same_tile and backpressure
fail on every link), the axi_clk enable stuck at 1 (every run fails on AXI4-Lite outputs changing
between fabric edges), and in the lane bench negative depth read as positive, a skid entry's level
overwritten, stamp_valid set in reset, the item taken from the wrong beat and resp_valid held in a
held clock.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - mutant
     - what it changes
     - answer
   * - hse_reset.sv:37, the pipeline term of core_open stuck at 1
     - the setup links reopen at r4 instead of r12
     - caught: the interface now gives the exact reopening edges (r12 core, q6 AXI4-Lite) and the bench
       checks them
   * - hse_sched_stack.sv:196, reset value of urgent inverted
     - nothing: urgent is read only with a nonzero stack depth, and every push that makes the depth
       nonzero rewrites it
     - still a survivor; an equivalence proof of the stack module alone (SLOTS = 2, free SRAM read data,
       SRAM pins compared) passes with the mutant on either slot. The proof is not part of the project
       and was run once.
   * - hse_lane_plane.sv:275, depth sign bit stuck at 0; hse_lane_skid.sv:67 load_second stuck at 1;
       hse_lane.sv:392 stamp_valid set in reset; hse_lane.sv:76 item taken from beat 0
     - visible only when the lane's inputs are driven as the contract allows and the top does not
     - caught by the lane bench
   * - hse_lane_skid.sv:63, node_slot[1] stuck at 0 in the skid bypass
     - slot numbers 2 and 3, which a lane with SLOTS = 2 never receives
     - still a survivor, for that reason
   * - hse_lane.sv:64, beat_valid not cleared by rst
     - a record beat that arrives while rst is high loads a slot
     - still a survivor: the interface does not yet say that beats during rst are ignored
   * - hse_clock_gate.sv:8, scan_en stuck at 0 at a gate's SE pin
     - only shift mode
     - still a survivor until scan is declared under [[inserted]] and the scan shift simulation exists

Later runs
==========

The interface now states what the lane does with a beat during rst: a beat 1 presented while rst is
high is ignored, and a record whose beat 1 comes in the first clock with rst low is taken. The lane
bench sends records during reset, across its end and to slots kept through it, and now catches
hse_lane.sv:64. A new depth plane just below zero at the point the three edges share makes the depth
sign check reliable; it was caught only by chance before. The lane scores 29 of 30 (20 of 20 in
control), the top 30 of 30 (19 of 20); coverage stays at 100% of lines and branches at both levels.
hse_clock_gate.sv:8 is now set aside by the sign-off command, since [[inserted]] holds scan_en at 0.

Gate simulation of the lane's synthesized and final netlists inside the top bench first failed at
time 0 on an RTL assertion of the feeder, whose flops start at random there::

   [0] %Error: hse_feeder.sv:273: Assertion failed in hse_tb.dut.u_feeder: 'assert' failed.

Guarding the assertions with the unit's own reset was not enough: a reset pipeline that starts at
random can show a short false reset. The assertions now start after 12 clocks of reset, which a random
start cannot fake; synthesis drops that logic with the assertions. The lane's sign-off run then passed
all 22 gate simulations (R1, R2, R5 and R9 among them) on both netlists.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - fault it fails on
   * - four-state simulation, Icarus, both divider phases
     - pass, no unknown control output in 700 clocks after reset
     - write count of the intake without reset: rec_ready unknown from clock 28
   * - scan shift, lane, final netlist
     - pass, 2 chains of 1,882 flops from three starts
     - one SI pin moved to another flop's net: 978 mismatches in chain 0
   * - scan shift, top, placed netlist with the lane's placed netlist
     - pass, 16 chains of 2,252 to 2,718 flops
     - (the same fault target)

The feeder now makes its round-robin choice in one clock and selects the request into the read
registers in the next, so the bank is read one clock later. The window stays safe because R follows the
schedulers seven clocks late, so a record is still counted when it is read. A new assertion (no choice
while a read is pending) failed on a copy of the feeder without the new grant flop, in the window,
workload and random_1 runs. The benches of both levels, coverage and the mutants still pass, and the
workload run gives 34.55 clocks per tile.

Not run yet: gate simulation and the scan shift of the top's final netlists, which do not exist yet.


Record window at the ports, and the AXI4-Lite reset at power-up
==============================================================

Two one-line faults of the intake's record window passed every run of the bench, coverage and the
mutants as ``make ci-function`` runs them:

- hse_intake.sv:311, the reset condition of intake_delayed_valid inverted, so that out of reset the
  items in the intake never count towards R;
- hse_intake.sv:323, the candidate of the last kept item's record always invalid.

Neither run could show them: in every run either a column held an item older than those in the
intake, or the window was not full while R was wrong. Two additions to the bench now show both at
the ports of hse:

- The setup driver checks the block's side of the record window on every record transfer: R is never
  newer than the record of the last kept item (interface, Record window), so a record taken while W is
  256 ahead of that record is an error. This check runs in every test.
- A twelfth run, window_pause, with a case of its own: two full tiles in each lane, then 320 records
  that each one item names, on tiles of every lane. The bench holds the items back after the full
  tiles until 256 records are in and the record link has stalled for 20 clocks, and lets them go
  while the lanes still work on the full tiles (1,676 of the 4,096 stamps of those tiles out at that
  point). The first items arrive with every column empty and the window full.

Each fault was put into a copy of the RTL with every RTL assertion switched off, as the bench sees
the RTL in sign-off's mutant runs, and the copy built with the bench command of sign-off's bench check
(Verilator 5.046): window_pause fails on both, with 41 errors for the first (the first at record 280,
taken with the window full behind record 24) and 42 for the second (from record 256, behind record 0),
both from the new check; every other run still passes on both. With the assertions on, the
intake's own assertion stops the first fault's run just after the items are let go. The unchanged
RTL passes all twelve runs, also from Verilator's random and all-ones starts (seeds 1, 2, 3 and 7).

The AXI4-Lite reset check of the bench failed in the gate simulation of a final netlist of the top
(test=axi, phase=1, from a random start): awready, bvalid and arready still high at the fourth fabric
edge of the reset that starts the run. The enable flop of the axi_clk gate has no reset, so at the
first core edge axi_clk rises only if that flop happened to start at 1, and in phase 1 the bench
counted that edge as the reset's first. With the flop at 0 the port had seen two edges of the reset,
and its outputs need three (interface, Resets: low after a3). The same failure came from the RTL bench
with Verilator's random start in 5 of 60 seeds (6, 22, 42, 45 and 54). The bench now counts the
fabric edges of a reset's age from the second core edge on, once the flop has sampled axi_phase;
resets later in a run are judged as before. The axi run in phase 1 then passed from random starts
with seeds 1 to 200, and in phase 0 with seeds 1 to 100.

