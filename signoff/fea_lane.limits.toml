# Lane partition limits, from the specification
kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000 instances

[limits]
ir_drop_pct = 0.5              # partition share of the 3% per-rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 0.8463
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# Outline

[[goal]]
figure = "die_area_um2"        # 3:4 outline at 54% starting utilization (90.1 x 119.3 um), within 3%
min = 10430
max = 11080
