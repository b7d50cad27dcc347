# ============================================================================
# milarite_fea_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

set lanes {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 24.0 [get_clocks scan_clk]
set_clock_uncertainty -hold   8.0 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every clock mux passes scan_clk, every scan flop takes its
# scan input and every clock gate is held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The clock muxes deselect the functional clocks, so they are held still.
set_case_analysis 0 [get_ports core_clk]
foreach lane $lanes {
  set_case_analysis 0 [get_ports lane_clk$lane]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] fea_derates.sdc]

# The log-bank RAM has a typical view only, so its delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 2000.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min    0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 2000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min    0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Shift gives no functional behaviour. With scan_en high every scan flop
# takes its scan input, so no register samples a functional input; the
# shift simulation asserts scan_en at every scan flop on every clock. The
# functional inputs are therefore asynchronous to the scan clock in this
# mode and keep only a bound of one scan period. The scan flops' data-pin
# hold checks under SE low are off by the case analysis, but each keeps an
# unconditioned default check, which timed these inputs against the scan
# clock as if they were sampled.
set data_inputs [get_ports {
  truth_data[*] truth_mask[*] truth_valid truth_start
  cmd_data[*] cmd_valid rec_ready
}]
foreach lane $lanes {
  lappend data_inputs {*}[get_ports "lane_raw${lane}[*] lane_status${lane}[*]"]
}
set_max_delay 10000.0 -ignore_clock_latency -from $data_inputs
set_false_path -hold -from $data_inputs

# The outputs stay on the scan budget, since the port registers still sit
# on the scan clock.
set data_outputs [get_ports {rec_data[*] rec_valid cmd_ready}]
set_output_delay {*}$scan_outside -max 2000.0 $data_outputs
set_output_delay {*}$scan_outside -min    0.0 $data_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Resets keep their asynchronous bound from the functional mode.
set_max_delay 1600.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

foreach lane $lanes {
  # Lane reset, bounded as in the functional mode.
  set_max_delay 846.3 -ignore_clock_latency -from [get_ports lane_rst_n$lane]
  set_false_path -hold -from [get_ports lane_rst_n$lane]
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# In shift mode the scan clock drives every tree, so the crossings into the
# lane enable synchronizers become paths of one clock. Those stages are on
# no scan chain, their first stages feed only their second, and every scan
# flop takes its scan input while scan_en is high, so nothing they capture
# during shift reaches a chain. Their hold is left out; setup keeps the
# functional bound of one core period.
set synchronizer_stages [get_cells -hierarchical {*stage1*}]
set_max_delay 800.0 -ignore_clock_latency -to $synchronizer_stages
set_false_path -hold -to $synchronizer_stages
