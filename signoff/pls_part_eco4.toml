include = "signoff/pls_part.limits.toml"
design = "designs/pls_part.json"

[files]
synth = "build/pls_part/synth/pls_part.v"
def = "build/pnr/pls_part_eco4/final.def"
gds = "build/pnr/pls_part_eco4/final.gds"

# the routed partition of release 1.3 is the start; the spare groups are the only new cells
[frozen]
start = "build/pnr/pls_part/final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]
except = ["spare_g*_flop*"]
reason = "the spare flops are new registers with CLK, D, SE and SI tied low through their group's tie cell and QN open, so they join neither the clock tree nor the logic until a fix uses them; the comparison counts each as an added register and an added sink"

[[mode]]
name = "func"
sdc = ["constraints/pls_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pls_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pls_part_capture.sdc"]

# scan capture runs on the tester clock, as shift does
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# link budgets, derived from the top floorplan in the budget document
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains by location after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock mux or reset bypass, so test mode changes nothing inside it"

# twelve groups of fifteen cells from the cover of the plan
[[goal]]
figure = "cells_added"
max = 180

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# two tie nets a group, and neighbours that detailed routing moves
[[goal]]
figure = "nets_rerouted"
max = 84
