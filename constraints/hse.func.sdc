create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock gate
set axi_gate {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[string match *axi_clock* [get_full_name $gate]]} {
    lappend axi_gate $gate
  }
}
if {[llength $axi_gate] != 1} {
  error "expected one clock gate in the AXI4-Lite clock unit, found [llength $axi_gate]"
}
set axi_gate_output [get_pins -of_objects $axi_gate -filter "direction == output"]

# axi_clk is made on an inner pin because the gate passes every second rising edge of clk
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_output
set_clock_uncertainty -setup 50 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]
# The flow (HSE_FLOW_SDC set) times both corners in one session, where OpenSTA gives the generated
# axi_clk one corner's clock latency at the other corner too. A path between clk and axi_clk then
# compares a launch and a capture that carry different corners' latencies: every path from clk into
# axi_clk shows a hold miss of about 350 ps that neither corner has alone (runs/top-clock-tree.rst),
# and every path from axi_clk into clk one of up to 184 ps (scan_lockup_0_0 on the fourth run,
# launched with the fast corner's latency at the slow corner), and the flow's hold repair would pad
# each such path with dozens of buffers. The flow therefore does not repair hold between clk and
# axi_clk in either direction. Paths within axi_clk and the AXI4-Lite inputs, whose launch and capture
# carry the same corner's latency, keep their hold check in the flow. Sign-off times every path one
# corner at a time; the hold stage after global routing (hse_grt_hold.tcl) and the threshold ECO
# (hse_vt_eco.tcl) repair these paths in sessions of one corner (::hse_one_corner), the timing views
# (::hse_views, one corner a session) keep them, and the hand-off SDC is written from this file
# without HSE_FLOW_SDC, so that none of this exception reaches it.
if {[info exists ::env(HSE_FLOW_SDC)] && ![info exists ::hse_views] && ![info exists ::hse_one_corner]} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
}

# functional mode
# scan_en is tied low in the chip outside scan test, which turns every scan flop to its d input.
# The flow (HSE_FLOW_SDC set) leaves it free, so that the resizer buffers its fan-out and
# repairs the shift paths too.
if {![info exists ::env(HSE_FLOW_SDC)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port environment
# the block's timing views are written without the driving cell, because write_timing_model
# would count it into every arc
if {![info exists ::hse_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# setup links
set_input_delay {*}$core -max 360 [get_ports {rec_valid rec_data* work_valid work_data*}]
set_input_delay {*}$core -min 0 [get_ports {rec_valid rec_data* work_valid work_data*}]
set_output_delay {*}$core -max 360 [get_ports {rec_ready work_ready}]
set_output_delay {*}$core -min 0 [get_ports {rec_ready work_ready}]

# stamp links
set_input_delay {*}$core -max 360 [get_ports stamp_ready*]
set_input_delay {*}$core -min 0 [get_ports stamp_ready*]
set_output_delay {*}$core -max 360 [get_ports {stamp_valid* stamp_data*}]
set_output_delay {*}$core -min 0 [get_ports {stamp_valid* stamp_data*}]

# fabric clock phase
set_input_delay {*}$core -max 360 [get_ports axi_phase]
set_input_delay {*}$core -min 0 [get_ports axi_phase]

# scan
set scan_budget [expr {0.2 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# The scan lockup latches (scan_lockup_*, put in by the scan stitch where a chain crosses between
# clock branches) hold only scan data: each is fed by the hop from the scan input's buffer or from the
# last flop of one chain segment, and drives only the SI pin of the first flop of the next segment or
# a lane's scan input. In this mode scan_en is 0, every scan
# flop's mux takes D, and no register's next state depends on a lockup latch: sign-off's equivalence
# check proves each register's next state in the final netlist equal to that of the synthesised
# netlist, which has no scan, with scan_en = 0. The library's SDFH views also time SI against CLK by
# an arc without a 'when' condition, which case analysis on scan_en does not switch off, so these
# setup checks stay until they are declared false here; the shift mode times the same paths at its
# own period (5 ns), and their hold checks stay in both modes. The latches exist once scan is
# stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  # false for setup in func mode only: scan_en = 0 makes each lockup latch's output unobservable
  set_false_path -setup -through [get_pins -of_objects $lockups -filter "direction == output"]
  # false for setup in func mode only: a lockup latch's content is unobservable with scan_en = 0, so
  # the scan hop into it carries nothing that the function reads
  set_false_path -setup -to [get_pins -of_objects $lockups -filter "direction == input && name == D"]
}

# core reset
# rst_n is asynchronous and ends at the first flop of its synchronizer, so its route is
# bounded to one core clock instead of being timed against a clock edge
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# no hold check on rst_n, because the synchronizer takes it at any phase
set_false_path -hold -from [get_ports rst_n]

# AXI4-Lite
set fabric [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$fabric -max 900 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set_output_delay {*}$fabric -max 900 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs

# fabric reset
# axi_rst_n is asynchronous and ends at the first flop of its synchronizer, so its route is
# bounded to one core clock instead of being timed against a clock edge
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports axi_rst_n]
# no hold check on axi_rst_n, because the synchronizer takes it at any phase
set_false_path -hold -from [get_ports axi_rst_n]
