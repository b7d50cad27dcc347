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
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a top clock tree for a partition's tree"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.rst_n_sync", "u_core_reset_sync.stage1"]
reason = "asynchronous core reset, asserted at once and released through the top's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane_rst_n*"]
to = ["g_lane[*].u_port.u_reset_sync.rst_n_sync", "g_lane[*].u_port.u_reset_sync.stage1"]
reason = "asynchronous lane resets, each released through its lane port's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "lane_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
reason = "each partition releases the raw resets through its own reset synchronizers, which the partition's own crossing check verifies"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "the top's scan inputs go straight to the partitions' chain heads, whose scan mux takes them only with scan_en high; in the functional mode scan_en is 0, so their value is never captured"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_engine.lane_enable"]
reason = "each lane enable enters its lane port's two-flop synchronizer on the lane clock"
