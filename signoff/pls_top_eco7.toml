include = "signoff/pls_top.limits.toml"
design = "eco/design_eco7.json"

[files]
synth = "build/eco7/synth/pls_top.v"
def = "build/pnr/pls_top_eco7/final.def"
gds = "build/pnr/pls_top_eco7/final.gds"

# the routed 1.6 top is the start. ECO 7 adds the register file's second reset synchronizer, its
# inverter and gate, and hold buffers, each placed in a free site with every 1.6 cell locked
# (specification, section "ECO 7: register file reset at power-up"). The two new flops are
# sinks of a clk leaf, which the comparison counts as clock tree changes.
[frozen]
start = "build/pnr/pls_top_eco6/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_lite_early_reset.stage1$_DFF_P_", "u_lite_early_reset.stage2$_DFF_P_"]
reason = "the register file's second reset synchronizer is two new flops on the nearest clk leaf"

[[mode]]
name = "func"
sdc = ["build/eco7/src/constraints/pls_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco7/src/constraints/pls_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco7/src/constraints/pls_top_capture.sdc"]

# scan capture runs on the tester clock, as shift does
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan pins in functional mode, where the chains end in ordinary flops
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# the pin order that the core team gets, against the one the final top brings
[[rebuilt]]
committed = "doc/shader_pin_order.txt"
built = "build/eco7_work/checks/pin_order/shader_pin_order.txt"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "pls_part"
lef = "build/pnr/pls_part_eco5/abstract/pls_part.lef"
gds = "build/pnr/pls_part_eco5/final.gds"
lib = { slow = "build/pnr/pls_part_eco5/abstract/pls_part_SS.lib", typical = "build/pnr/pls_part_eco5/abstract/pls_part_TT.lib", fast = "build/pnr/pls_part_eco5/abstract/pls_part_FF.lib" }
report = "build/signoff/pls_part_eco5/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan, stitches the top's four chains by location after placement and joins each partition's two chains to their ports"

[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_awid", "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst", "m_axi_wstrb"]
reason = "reads use ID 0 and writes ID 1, every burst is INCR of full 16-byte beats, and write strobes are all ones"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside pins of any timing, each entering two-flop reset synchronizers: rst_n the core's, axil_rst_n the register interface's on axil_clk and the register file's second one on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift", "capture"]
reason = "in scan test the tester drives both resets on clk, into the same synchronizers"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "bursts start on 16-byte beats and are at most 16 beats long, so the low address bits and the high length bits are 0"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "m_axi_bresp[0]", "m_axi_rlast"]
reason = "an error response is told by the high bit of RRESP and BRESP, and the master counts read beats itself"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan_en holds every flop on D in the functional mode, so scan_in reaches only the SI pins of the partitions' first chain flops, which ignore it; the chains are timed in the shift mode"

# the plan's goals (specification, section "ECO 7: register file reset at power-up"): no cell
# moved or removed, a few cells added and resized, and only the nets that the change touches
# routed again with their neighbours
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 60
