include = ["signoff/hse.limits.toml", "signoff/hse.power.toml"]
design = "design.json"

[files]
synth = "build/hse/results/1_2_yosys.v"
odb = "build/hse/results/6_final.odb"
gds = "build/hse/results/6_final.gds"

[[inserted]]
hold = { scan_en = 0, "hse_lane/scan_in[0]" = 0, "hse_lane/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched through the lanes after global placement; the RTL takes scan_in and scan_out straight to the lanes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock branch to the next"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every AXI4-Lite access ends with OKAY; the block has no error response (interface, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[1]", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are 32-bit words, so address bits 1:0 are not decoded, and every writable register is one bit, written from wdata[0] under wstrb[0] (interface, Register map)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.first"]
modes = ["func"]
reason = "rst_n is asynchronous and enters only the two-flop core reset synchronizer, whose output is the synchronous core reset (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_reset.u_axi_sync.first"]
modes = ["func"]
reason = "axi_rst_n is asynchronous and enters only the two-flop fabric reset synchronizer on axi_clk (specification, Resets)"

[[mode]]
name = "func"
sdc = ["constraints/hse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hse.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "hse_lane"
lef = "build/hse_lane/results/hse_lane.lef"
gds = "build/hse_lane/results/6_final.gds"
lib = { slow = "build/hse_lane/results/hse_lane_slow.lib", typical = "build/hse_lane/results/hse_lane_typical.lib", fast = "build/hse_lane/results/hse_lane_fast.lib" }
