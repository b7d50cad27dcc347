# Top-level limits, from the specification
kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000 top instances

[limits]
ir_drop_pct = 2.5              # top share of the 3% per-rail budget

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 0.8463
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# Ports

[[timing.port]]
name = "lane_raw*"             # DSP taps, timed from the lane clock at its pin
modes = ["func"]
input_ns = [0.38, 0.38]
against = "pin"

[[timing.port]]
name = "lane_status*"
modes = ["func"]
input_ns = [0.38, 0.38]
against = "pin"

[[timing.port]]
name = "truth_*"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Goals

[[goal]]
figure = "bench_throughput_pct"   # codewords compared over codewords offered, sustained workload
min = 100

[[goal]]
figure = "die_area_um2"           # 4:1 outline of the partition row, channels and log banks (909.4 x 227.3 um), within 3%
min = 200530
max = 212940
