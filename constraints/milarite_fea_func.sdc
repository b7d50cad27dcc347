# ============================================================================
# milarite_fea_func.sdc : top-level constraints, functional mode
# ============================================================================

set lanes {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 800.0 [get_ports core_clk]
set_clock_uncertainty -setup 24.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

foreach lane $lanes {
  create_clock -name lane_clk$lane -period 846.3 [get_ports lane_clk$lane]
  set_clock_uncertainty -setup 25.0 [get_clocks lane_clk$lane]
  set_clock_uncertainty -hold   8.0 [get_clocks lane_clk$lane]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every clock mux passes its functional clock, and every
# scan flop and clock gate test pin sees scan_en low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk runs only in shift mode, and every clock mux deselects it here.
set_case_analysis 0 [get_ports scan_clk]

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
# Core clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set truth_ports [get_ports {truth_data[*] truth_mask[*] truth_valid truth_start}]
set_input_delay {*}$core_outside -max 400.0 $truth_ports
set_input_delay {*}$core_outside -min   0.0 $truth_ports

set command_inputs [get_ports {cmd_data[*] cmd_valid rec_ready}]
set_input_delay {*}$core_outside -max 440.0 $command_inputs
set_input_delay {*}$core_outside -min   0.0 $command_inputs

set record_outputs [get_ports {rec_data[*] rec_valid cmd_ready}]
set_output_delay {*}$core_outside -max 320.0 $record_outputs
set_output_delay {*}$core_outside -min   0.0 $record_outputs

# ----------------------------------------------------------------------------
# Lane taps
# ----------------------------------------------------------------------------

# The DSP launches each tap 380 ps after the lane clock at its pin, early
# and late alike.
foreach lane $lanes {
  set tap [get_ports "lane_raw${lane}[*] lane_status${lane}[*]"]
  set_input_delay -clock lane_clk$lane -max 380.0 $tap
  set_input_delay -clock lane_clk$lane -min 380.0 $tap
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Resets assert asynchronously and release through a synchronizer in each
# domain. core_rst_n crosses the whole die from the west edge to nine
# synchronizers. Two core periods keep every release within two cycles of
# the others, inside the 4-cycle minimum reset, and no partition is reached
# before the top has been out of reset for 4 cycles (cmd_ready rises 3
# cycles after the release, and a register request leaves 4 cycles after a
# packet is taken).
set_max_delay 1600.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

foreach lane $lanes {
  # Lane reset, as core_rst_n, bounded by one lane period.
  set_max_delay 846.3 -ignore_clock_latency -from [get_ports lane_rst_n$lane]
  set_false_path -hold -from [get_ports lane_rst_n$lane]
}

# Scan ports are read only through scan mux inputs that scan_en deselects
# here, and scan_out carries no functional value. They are bounded as
# static pins and timed at speed in the shift mode.
set_max_delay 2000.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 2000.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# The lockup latches that the scan stitch adds pass scan data only, into the
# partitions' scan inputs, which scan_en deselects here. They take the same
# static bound. The synthesized netlist has none yet.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay 2000.0 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The lane clocks are asynchronous to core_clk. At this level only the lane
# enables cross, each into a two-flop synchronizer on its lane clock. The
# bound of one core period keeps the skew across the eight enables under a
# cycle. The lane clocks never exchange data, so they need no exception.
foreach lane $lanes {
  set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}
