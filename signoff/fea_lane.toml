include = "signoff/fea_lane.limits.toml"
design = "designs/fea_lane.json"

[files]
synth = "build/synth/fea_lane/netlist.v"
def = "build/layout/fea_lane/6_final.def"
gds = "build/layout/fea_lane/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/fea_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fea_lane_shift.sdc"]

# Port budgets, from the top's register-to-register paths

[[timing.port]]
name = "lane_raw*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "lane_status*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "truth_*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "entry_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "lane_enable"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "lane_active"
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Macros: the delay-line register files, and the log-bank RAM that the
# top's RTL brings into the bench

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
