# ============================================================================
# fea_lane_shift.sdc : lane partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# In shift mode the top's clock muxes drive scan_clk into both clock pins.
create_clock -name scan_clk -period 10000.0 [get_ports {core_clk lane_clk}]
set_clock_uncertainty -setup 24.0 [get_clocks scan_clk]
set_clock_uncertainty -hold   8.0 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and every clock gate is
# held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Every partition port meets a register of the top, as in the functional
# mode. Shift runs at 100 MHz, so each port takes the scan budget of the
# top's scan pins.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set data_inputs [get_ports {
  scan_in[*]
  lane_enable lane_raw[*] lane_status[*]
  truth_data[*] truth_mask[*] truth_valid truth_start
  reg_req_valid reg_req_write reg_req_addr[*] reg_req_wdata[*]
  entry_ready
}]
set_input_delay {*}$scan_outside -max 2000.0 $data_inputs
set_input_delay {*}$scan_outside -min    0.0 $data_inputs

set data_outputs [get_ports {
  scan_out[*]
  reg_rsp_valid reg_rsp_rdata[*]
  entry_data[*] entry_valid[*] entry_next[*]
  lane_active
}]
set_output_delay {*}$scan_outside -max 2000.0 $data_outputs
set_output_delay {*}$scan_outside -min    0.0 $data_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Resets keep their asynchronous bound from the functional mode.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Lane reset, bounded as in the functional mode.
set_max_delay 846.3 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# In shift mode one scan clock drives both trees, so the lane-to-core and
# core-to-lane crossings become paths of one clock. The synchronizer stages
# they enter are on no scan chain (the chain report lists every scan flop),
# their first stages feed only their second, and every scan flop takes its
# scan input while scan_en is high, so nothing these stages capture during
# shift reaches a chain. Their hold is left out; setup keeps the functional
# bound of one core period.
set synchronizer_stages [get_cells -hierarchical {*stage1*}]
set_max_delay 800.0 -ignore_clock_latency -to $synchronizer_stages
set_false_path -hold -to $synchronizer_stages

# ----------------------------------------------------------------------------
# Held crossing data
# ----------------------------------------------------------------------------

# The held start address, its valid bit and the status read register take
# lane data on the core clock. Behind the top's clock muxes the two trees
# start hundreds of picoseconds apart, so in shift mode these D pins would
# miss hold against the lane registers. The scan flop's D setup and hold
# arcs apply only with SE low, and the scan shift testbench asserts SE high
# at every scan flop on every shift clock, so no value at these pins is
# captured during shift. Hold is left out at exactly these D pins, and their
# setup and the functional mode keep every check.
set held_crossing_data [get_pins {
  u_crossing.start_pointer*/D
  u_crossing.start_valid*/D
  u_delay_line.read_status*/D
}]
set_false_path -hold -to $held_crossing_data
