include = "signoff/asterion_bpu.limits.toml"
name = "asterion_bpu_b0"
design = "designs/asterion_bpu_b0.json"

[files]
synth = "build/b0/synth/asterion_bpu.v"
def = "build/b0/flow/results/asap7/asterion_bpu/base/6_final.def"
gds = "build/b0/flow/results/asap7/asterion_bpu/base/6_final.gds"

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
files = ["build/b0/tb/bpu_tb_pkg.sv", "build/b0/model/bpu_model.sv", "build/b0/tb/asterion_bpu_tb.sv"]
inc = ["build/b0/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_hold"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL holds the scan ports with the outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_latch", "scan_lockup_latch_tail"]
reason = "lockup latches where scan chain 0 passes from the clk tree to the cfg_clk tree and, in B0, back to the clk flop that ends it. Each is open while the clock of the flop ahead of it is low, so the chain keeps half a cycle of hold between the two trees in shift"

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
reason = "the only writable register bits in B0 are CTRL.walk_limit, in the lowest byte, and CTRL.alias_check, bit 8 of the second byte, so the other data bits and strobes are not read"

# B0 is an ECO on A0's routed database: what the change must not touch
[frozen]
start = "build/flow/results/asap7/asterion_bpu/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_cfg.w_alias_check*", "u_update.result_aliased*", "u_walk.later_search_presented*",
          "spare_decision_flop", "spare_configuration_flop", "u_walk.walk_sample*", "u_cfg.alias_check*",
          "scan_lockup_latch_tail"]
reason = "B0 is made on A0's routed database with the macros, the clock tree and the power grid frozen, and M8 and M9 carry only the grid. The three new flops of B0 are added sinks on existing clock leaf nets: the held write bit of CTRL.alias_check on cfg_clk, and the registered aliased result of a search read and the presented search read of step 2 or later on clk. The two spare scan flops of A0 keep their places and leaf nets and are renamed to the registers they become, the walk sample on clk and CTRL.alias_check on cfg_clk, which the check sees as one sink removed and one added each. Every cfg_clk register of B0 lies on an s_axi_* path, so a clk flop of chain 0 ends the chain behind a second lockup latch, an added sink on the leaf net of CTRL.alias_check"

# B0's own targets: the cells of the change, within the 300 that the ECO may add or move
[[goal]]
figure = "b0_changed_cells"
value = "cells_added + cells_moved"
