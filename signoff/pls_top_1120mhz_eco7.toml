include = "signoff/pls_top_1120mhz.limits.toml"
design = "eco/design_eco7_grade.json"

[files]
synth = "build/eco7_grade/synth/pls_top.v"
def = "build/pnr/pls_top_1120mhz_eco7/final.def"
gds = "build/pnr/pls_top_1120mhz_eco7/final.gds"

# the routed 2.1 top is the start. At this grade ECO 7 takes axil_rst_n itself into the register
# file's reset, through an inverter and an OR2, and one inverter keeps a gate of the
# register link on the plain synchronizer; each new cell is placed in a free site with every 2.1
# cell locked (specification, section "ECO 7: register file reset at power-up").
[frozen]
start = "build/pnr/pls_top_1120mhz_eco6/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "func"
sdc = ["build/eco7_grade/src/constraints/pls_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco7_grade/src/constraints/pls_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco7_grade/src/constraints/pls_top_capture.sdc"]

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

# axil_rst_n at the grade: launched on axil_clk by the reset controller, at the pin within
# 600 ps of the edge of axil_clk at its pin (specification, section "1.12 GHz grade")
[[timing.port]]
name = "axil_rst_n"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the pin order that the core team gets, against the one the final top brings
[[rebuilt]]
committed = "doc/shader_pin_order.txt"
built = "build/eco7_grade_work/checks/pin_order/shader_pin_order.txt"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "pls_part"
lef = "build/pnr/pls_part_1120mhz/abstract/pls_part.lef"
gds = "build/pnr/pls_part_1120mhz/final.gds"
lib = { slow = "build/pnr/pls_part_1120mhz/abstract/pls_part_SS.lib", typical = "build/pnr/pls_part_1120mhz/abstract/pls_part_TT.lib", fast = "build/pnr/pls_part_1120mhz/abstract/pls_part_FF.lib" }
report = "build/signoff/pls_part_1120mhz/report.json"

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
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is outside any clock and enters the core's two-flop reset synchronizer under a bound of one core period; axil_rst_n is launched on axil_clk and timed as an input of the register link, into its synchronizer, the register link's reset gates and the register file's reset"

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
