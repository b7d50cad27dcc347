include = "signoff/fea_lane.limits.toml"
design = "designs/fea_lane.json"

# Layout folder; a trial layout elsewhere is judged with -D layout=FOLDER
[vars]
layout = "build/layout"

[files]
synth = "build/synth/fea_lane/netlist.v"
def = "$layout/fea_lane/6_final.def"
gds = "$layout/fea_lane/6_final.gds"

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
output_ns = [0.0, 0.58]

[[timing.port]]
name = "entry_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.58]

[[timing.port]]
name = "lane_enable"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "lane_active"
modes = ["func"]
output_ns = [0.0, 0.58]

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

# Structure

[[allow]]
what = "unread_input"
names = ["reg_req_wdata[*]", "test_mode"]
reason = "the partition's one writable bit is the CONTROL clear in bit 0; test_mode acts at the top's clock muxes, and the port stays for a partition boundary that matches the RTL"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.rst_n_sync", "u_core_reset_sync.stage1"]
reason = "asynchronous core reset, asserted at once and released through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane_rst_n"]
to = ["u_lane_reset_sync.rst_n_sync", "u_lane_reset_sync.stage1"]
reason = "asynchronous lane reset, asserted at once and released through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["lane_enable_q", "u_capture.start_toggle", "u_capture.write_pointer_gray", "u_lane_reset_sync.rst_n_sync"]
reason = "the enable into the lane clock, and the start toggle, the Gray-coded write pointer and the lane's reset state into the core clock, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_delay_line.status_array"]
to = ["u_delay_line.read_status"]
reason = "a status word is written in the lane clock and read in the core clock only at addresses behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_capture.start_valid", "u_capture.start_pointer"]
to = ["u_crossing.start_valid", "u_crossing.start_pointer"]
reason = "the start pointer and its valid bit are held from the start toggle onward and taken in the core clock only when the toggle's synchronizer shows the change"
