# ============================================================================
# hillas_tile.func.sdc
# Functional mode constraints of the tile
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 7.2727 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
if {![info exists ::timing_view]} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# The tile's timing views are written without a driver on the clock, because
# the top would otherwise count that cell into every arc.
set data_inputs [get_ports {rst_n tile_index* feed_* thr_* surv_credit scan_en scan_in* west_in_* east_in_* chain_in_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan enable is held low in functional timing. The flow leaves it free so
# that shift paths are hold repaired together with functional ones.
if {![info exists ::scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Hold budgets
# ----------------------------------------------------------------------------
# The specification's tile hold budgets (section Tile hold budgets): the
# neighbour's register may launch this much before the reference arrival,
# because its clock parts from this tile's at the trunk's root (halo and
# chain inputs) or below the tile's tap (south inputs). Sign-off times one
# corner a session and names it in SIGNOFF_CORNER; the flow loads both
# corners in one session, where the fast corner's budget is applied, since
# hold binds there and the slow corner's path delays are about twice as
# long. The timing views are written without the budgets, which the top's
# own clock tree makes real.
set hold_budget_corner fast
if {[info exists ::env(SIGNOFF_CORNER)] && [string match slow* $::env(SIGNOFF_CORNER)]} {
    set hold_budget_corner slow
}
set halo_hold_budget  [dict get {fast 0.165 slow 0.301} $hold_budget_corner]
set south_hold_budget [dict get {fast 0.105 slow 0.170} $hold_budget_corner]
if {[info exists ::timing_view]} {
    set halo_hold_budget  0.0
    set south_hold_budget 0.0
}

# ----------------------------------------------------------------------------
# South edge: feeder, thresholds, reset, survivor stream
# ----------------------------------------------------------------------------
set south_inputs [get_ports {rst_n tile_index* feed_* thr_* surv_credit scan_en scan_in*}]
set_input_delay {*}$outside -max 4.0 $south_inputs
set_input_delay {*}$outside -min [expr {-$south_hold_budget}] $south_inputs

set south_outputs [get_ports {surv_valid surv_end surv_data* surv_room scan_out*}]
set_output_delay {*}$outside -max 4.0 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# ----------------------------------------------------------------------------
# West and east edges: edge column exchange
# ----------------------------------------------------------------------------
# Both ends are registers at the pins, so the neighbour's output and this
# input share one period across the channel.
set halo_inputs [get_ports {west_in_* east_in_*}]
set_input_delay {*}$outside -max 2.5 $halo_inputs
set_input_delay {*}$outside -min [expr {-$halo_hold_budget}] $halo_inputs

set halo_outputs [get_ports {west_out_* east_out_*}]
set_output_delay {*}$outside -max 4.5 $halo_outputs
set_output_delay {*}$outside -min 0.0 $halo_outputs

# ----------------------------------------------------------------------------
# Moment chain
# ----------------------------------------------------------------------------
# The add sits between the chain_in register and chain_out, so the late
# arrival at chain_in is the neighbour's add and only the wire is left on
# the output side. The input keeps 1.67 ns inside, room for the delay that
# its hold budget needs.
set chain_inputs [get_ports {chain_in_*}]
set_input_delay {*}$outside -max 5.6 $chain_inputs
set_input_delay {*}$outside -min [expr {-$halo_hold_budget}] $chain_inputs

set chain_outputs [get_ports {chain_out_*}]
set_output_delay {*}$outside -max 1.6 $chain_outputs
set_output_delay {*}$outside -min 0.0 $chain_outputs
