# ============================================================================
# hillas_top.func.sdc
# Functional mode constraints of the top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 7.2727 [get_ports clk]
create_clock -name cfg_clk -period 20.0   [get_ports cfg_clk]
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
# Functional timing holds the reset bypass off.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is held low in functional timing. The flow leaves it free so
# that shift paths are hold repaired together with functional ones.
if {![info exists ::scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The register port's request and acknowledge cross through two-stage
# synchronizers, and its address, data and read data are held by the
# handshake. Each crossing path is bounded to one core period, which is less
# than the two synchronizer cycles that pass before the far side reads it,
# and has no hold check.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and are released through synchronizers
# at their clock roots, so their pins carry a bound and no hold check. The
# zero input delay only names each reset's clock; the bound replaces the
# period on every path from the pin.
set_input_delay 0.0 -clock clk     [get_ports rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 7.2727 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Sign-off times the top with the tiles as their timing views, so the mean
# counts the top's own registers. Flat timing across the hierarchy (the
# project's flat-timing check) reads every tile register as well, which moves
# the mean by about 0.07 ns at the slow corner; that check names, in
# port_reference, the registers that the views' reading chose, so that both
# readings time the same budgets. No flow stage and no sign-off run sets it.
# at_mean_arrival also propagates the clocks once the tree is built, so it
# is called in either case.
proc port_outside {clock} {
    set outside [at_mean_arrival $clock]
    if {![info exists ::port_reference($clock)]} {
        return $outside
    }
    set pin [sta::find_pin $::port_reference($clock)]
    if {$pin eq "NULL" || $pin eq ""} {
        error "port_reference($clock) names no pin: $::port_reference($clock)"
    }
    return [list -clock $clock -reference_pin $pin]
}
set core_outside [port_outside clk]
set cfg_outside  [port_outside cfg_clk]

# ----------------------------------------------------------------------------
# Waveform input stream
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 2.9 [get_ports {wave_tdata* wave_tvalid wave_tlast}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {wave_tdata* wave_tvalid wave_tlast}]
set_output_delay {*}$core_outside -max 2.9 [get_ports wave_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports wave_tready]

# ----------------------------------------------------------------------------
# Result streams
# ----------------------------------------------------------------------------
set result_outputs [get_ports {hillas_tdata* hillas_tvalid pix_tdata* pix_tvalid pix_tlast}]
set result_inputs  [get_ports {hillas_tready pix_tready}]
set_output_delay {*}$core_outside -max 3.6 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs
set_input_delay  {*}$core_outside -max 3.6 $result_inputs
set_input_delay  {*}$core_outside -min 0.0 $result_inputs

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_rdata* reg_ack}]
set_input_delay  {*}$cfg_outside -max 9.0 $register_inputs
set_input_delay  {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 9.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 14 shift on clk and chain 15 on cfg_clk. Outside shift the
# scan ports carry no data, so they keep only 0.5 ns and the chain ends
# need not sit at the pins. Scan enable keeps half a period.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
    scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 3.6 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay  {*}$core_outside -max 0.5 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 0.5 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay  {*}$cfg_outside  -max 0.5 [get_ports {scan_in[15]}]
set_input_delay  {*}$cfg_outside  -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside  -max 0.5 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside  -min 0.0 [get_ports {scan_out[15]}]
