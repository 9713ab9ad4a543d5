include = "signoff/pls_part_1120mhz.limits.toml"
design = "grade/design_part.json"

[files]
synth = "build/grade/pls_part/synth/pls_part.v"
def = "build/pnr/pls_part_1120mhz/final.def"
gds = "build/pnr/pls_part_1120mhz/final.gds"

# the 1.12 GHz grade is built anew, and drops in where the 1.5 partition stands: the same
# ports, pins and outline as 1.5's routed partition (specification, section "1.12 GHz grade")
[frozen]
start = "build/pnr/pls_part_eco5/final.def"
keep = ["ports", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["build/grade/src/constraints/pls_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade/src/constraints/pls_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/grade/src/constraints/pls_part_capture.sdc"]

# scan capture runs on the tester clock, as shift does
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# link budgets of the grade, derived from the top floorplan at 892 ps in the budget document
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the scan outputs reach the top's south pins, which take the L2 budget, across the top
[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.630]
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
