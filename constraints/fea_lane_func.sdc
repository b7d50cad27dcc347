# ============================================================================
# fea_lane_func.sdc : lane partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 800.0 [get_ports core_clk]
set_clock_uncertainty -setup 24.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

create_clock -name lane_clk -period 846.3 [get_ports lane_clk]
set_clock_uncertainty -setup 25.0 [get_clocks lane_clk]
set_clock_uncertainty -hold   8.0 [get_clocks lane_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every scan flop and clock gate test pin sees scan_en low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] fea_derates.sdc]

# The delay-line register file has a typical view only, so its delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The partition's timing views are written with SDC_WITHOUT_DRIVERS set,
# because a driving cell would be counted into every arc of the view.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every path between the top and a partition runs from a register on one
# side to a register on the other, in one period less its setup
# uncertainty. The clock plan puts top sinks at 240 to 300 ps and partition
# sinks at 270 to 320 ps, so the two means lie within 30 ps. The top keeps
# the longer share, because its wires cross the strip:
#
#   input, top side:   30 launch skew + 60 clock to output
#                      + 390 strip wires and buffers                = 480
#   output, top side:  25 capture skew + 520 strip wires, buffers,
#                      merge grant or response mux + 35 setup       = 580
#   scan output:       25 capture skew + 380 wires + 35 setup      = 440
#   core_clk inside:   800 - 24 - 480 = 296 from pin to register
#                      800 - 24 - 440 = 336 from register to scan pin
#                      800 - 24 - 580 = 196 from register to data pin
#   lane_clk inside:   846.3 - 25 - 480 = 341 from pin to register
#
# The minimum delays are 0, so the partition holds data that change from
# its own mean clock arrival on. A top register clocked earlier than that
# gets its hold delay on the top side, where flat timing checks it.
#
# Scan chains 0 to 3 run on the core clock and chain 4 on the lane clock.
# Each scan pin takes the budget of its chain's clock, although scan_en
# keeps the scan inputs of the flops deselected in this mode.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lane_outside [at_mean_arrival lane_clk]

set core_inputs [get_ports {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  lane_enable
  truth_data[*] truth_mask[*] truth_valid truth_start
  reg_req_valid reg_req_write reg_req_addr[*] reg_req_wdata[*]
  entry_ready
}]
set_input_delay {*}$core_outside -max 480.0 $core_inputs
set_input_delay {*}$core_outside -min   0.0 $core_inputs

# The data outputs come straight from registers, so the partition keeps
# only their drive and wire, and the top keeps 580 ps for the merge grant
# and the response mux, which gather all eight partitions.
set core_outputs [get_ports {
  reg_rsp_valid reg_rsp_rdata[*]
  entry_data[*] entry_valid[*] entry_next[*]
  lane_active
}]
set_output_delay {*}$core_outside -max 580.0 $core_outputs
set_output_delay {*}$core_outside -min   0.0 $core_outputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max 440.0 $core_scan_outputs
set_output_delay {*}$core_outside -min   0.0 $core_scan_outputs

set lane_inputs [get_ports {scan_in[4] lane_raw[*] lane_status[*]}]
set_input_delay {*}$lane_outside -max 480.0 $lane_inputs
set_input_delay {*}$lane_outside -min   0.0 $lane_inputs

set lane_outputs [get_ports {scan_out[4]}]
set_output_delay {*}$lane_outside -max 440.0 $lane_outputs
set_output_delay {*}$lane_outside -min   0.0 $lane_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and release through a synchronizer on
# their own clock. One period bounds each, well inside the 4-cycle minimum.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Lane reset, bounded by one lane period.
set_max_delay 846.3 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Lane data reach the core side through the delay line. The Gray write
# pointer, the start toggle and the lane's reset state pass two-flop
# synchronizers, while the held start address and the status entries are
# read directly once those have moved. One core period bounds every such
# path, so the pointer bits land within one read cycle of each other and
# held data settle before the synchronized event that qualifies them.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# The lane enable crosses into a two-flop synchronizer on the lane clock,
# under the same bound.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
