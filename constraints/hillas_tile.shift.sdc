# ============================================================================
# hillas_tile.shift.sdc
# Scan shift mode constraints of the tile
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Every register shifts and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0  [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Other ports
# ----------------------------------------------------------------------------
# The functional ports are held by the tester during shift; they keep the
# scan budget so that no path stays unconstrained.
set held_inputs [get_ports {rst_n tile_index* feed_* thr_* surv_credit west_in_* east_in_* chain_in_*}]
set_input_delay {*}$outside -max 10.0 $held_inputs
set_input_delay {*}$outside -min 0.0  $held_inputs

set held_outputs [get_ports {surv_valid surv_end surv_data* surv_room west_out_* east_out_* chain_out_*}]
set_output_delay {*}$outside -max 10.0 $held_outputs
set_output_delay {*}$outside -min 0.0  $held_outputs
