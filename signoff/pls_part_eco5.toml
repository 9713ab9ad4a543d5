include = "signoff/pls_part.limits.toml"
design = "designs/pls_part.json"

[files]
synth = "build/pls_part/synth/pls_part.v"
def = "build/pnr/pls_part_eco5/final.def"
gds = "build/pnr/pls_part_eco5/final.gds"

# the routed partition of release 1.4 is the start; cells change size, threshold or kind of
# buffer in their own sites, and traced hold buffers come out
[frozen]
start = "build/pnr/pls_part_eco4/final.def"
keep = ["ports", "pins", "outline", "clock_tree", "logic"]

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

# the plan's goals (specification, section "ECO 5: power recovery"): no cell added or moved,
# the traced hold buffers out, the stage's changes, and the standard cells' power at least 5%
# under 1.4's 3.607 mW
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 181

[[goal]]
figure = "cells_resized"
max = 1473

# the nets that the scratch run routed again (2,486) and a fifth more for the neighbours that
# detailed routing moves
[[goal]]
figure = "nets_rerouted"
max = 2983

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 3.427
