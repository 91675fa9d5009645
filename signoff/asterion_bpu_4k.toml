include = "signoff/asterion_bpu_4k.limits.toml"
name = "asterion_bpu_4k"
design = "designs/asterion_bpu_4k.json"

[files]
synth = "build/4k/synth/asterion_bpu.v"
def = "build/4k/flow/results/asap7/asterion_bpu/base/6_final.def"
gds = "build/4k/flow/results/asap7/asterion_bpu/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the run that raises scan_en stays out of the design's bench, because
# gate-level simulation repeats that bench on the final netlist, whose flops
# shift their scan chains under scan_en
[[extra_bench]]
top = "asterion_bpu_tb"
files = ["build/4k/tb/bpu_tb_pkg.sv", "build/4k/model/bpu_model.sv", "build/4k/tb/asterion_bpu_tb.sv"]
inc = ["build/4k/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_hold"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL holds the scan ports with the outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch where scan chain 0 passes from the clk tree to the cfg_clk tree. It is open while clk is low, so the chain keeps half a cycle of hold between the two trees in shift"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the configuration slave answers every access OKAY, as the interface manual states"

[[allow]]
what = "unread_input"
names = ["fetch_req_addr[0]", "fetch_req_addr[1]", "redirect_addr[0]", "redirect_addr[1]", "resolve_target[0]", "resolve_target[1]", "resolve_pc[0]", "resolve_pc[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "instructions are four bytes and the registers are whole words, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["resolve_pc[2]", "resolve_pc[3]", "resolve_pc[4]"]
reason = "the exit slot is taken from resolve_slot, which the interface manual requires to equal these bits"

[[allow]]
what = "unread_input"
names = ["resolve_pc[43]", "resolve_pc[44]", "resolve_pc[45]", "resolve_pc[46]", "resolve_pc[47]"]
reason = "training needs the block address only for the hashes, and no hash reads address bits above 42"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the only writable register bits, as in B1, are CTRL.walk_limit, in the lowest byte, and CTRL.alias_check, bit 8 of the second byte, so the other data bits and strobes are not read"

# outline fixed at RTL freeze from the first full pass: 247.05 x 164.70 um,
# 1.5:1 at 52% utilization. It stands here as a goal, since the locked
# limits of the derivative do not hold it yet
[[goal]]
figure = "die_area_um2"
max = 40690.0
