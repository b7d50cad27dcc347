include = "signoff/milarite_fea.limits.toml"
design = "design.json"

# Layout folder; a trial layout elsewhere is judged with -D layout=FOLDER
[vars]
layout = "build/layout"

[files]
synth = "build/synth/milarite_fea/netlist.v"
def = "$layout/milarite_fea/6_final.def"
gds = "$layout/milarite_fea/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/milarite_fea_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/milarite_fea_shift.sdc"]

# Port budgets in shift mode, beside the specification's functional ones

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Macros

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fea_lane"
lef = "$layout/fea_lane/views/fea_lane.lef"
gds = "$layout/fea_lane/6_final.gds"
lib = { slow = "$layout/fea_lane/views/fea_lane_SS.lib", typical = "$layout/fea_lane/views/fea_lane_TT.lib", fast = "$layout/fea_lane/views/fea_lane_FF.lib" }

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "u_lane*/scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a top clock tree for a partition's tree"
