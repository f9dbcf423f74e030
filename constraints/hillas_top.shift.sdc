# ============================================================================
# hillas_top.shift.sdc
# Scan shift mode constraints of the top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk cfg_clk}]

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
# Every register shifts, every clock gate is open and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# No chain mixes clocks. The register port's crossings keep the functional
# bound of one core period and have no hold check, as in functional mode.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The bypassed resets reach every register straight from their pins; they
# keep the functional bound and no hold check.
set_input_delay 0.0 -clock clk     [get_ports rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 7.2727 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

set core_outside [at_mean_arrival clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
    scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0  $core_scan_outputs
set_input_delay  {*}$cfg_outside  -max 10.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$cfg_outside  -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside  -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside  -min 0.0  [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Other ports
# ----------------------------------------------------------------------------
# The functional ports are held by the tester during shift; they keep the
# scan budget so that no path stays unconstrained.
set core_inputs  [get_ports {wave_tdata* wave_tvalid wave_tlast hillas_tready pix_tready}]
set core_outputs [get_ports {wave_tready hillas_tdata* hillas_tvalid pix_tdata* pix_tvalid pix_tlast}]
set_input_delay  {*}$core_outside -max 10.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_rdata* reg_ack}]
set_input_delay  {*}$cfg_outside -max 10.0 $register_inputs
set_input_delay  {*}$cfg_outside -min 0.0  $register_inputs
set_output_delay {*}$cfg_outside -max 10.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0  $register_outputs
