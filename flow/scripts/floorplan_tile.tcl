# ============================================================================
# floorplan_tile.tcl
# Tile outline, pins and scan flops
# ============================================================================

source flow/scripts/hillas_open.tcl
set level hillas_tile

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_timing_views $level
read_physical_views $level
read_verilog $build_dir/$level/1_2_yosys.v
link_design $level
read_constraints $level

report_cell_figures synthesis

# ABC's buffers are dropped here; placement repair buffers the nets again
# from their real lengths.
remove_buffers
report_cell_figures unbuffered

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan \
    -die_area [list 0 0 $tile_width $tile_height] \
    -core_area $tile_core \
    -site CoreSite
make_hillas_tracks
set_signal_layers $level

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------
# Each east pin sits at exactly the y of the west pin that it meets in the
# neighbour, on Metal3, so that every crossing is one straight wire.
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

set edge_pairs {}
foreach signal {bright time core} {
    foreach name [port_names "west_in_$signal*"] {
        lappend edge_pairs $name [string map {west_in east_out} $name]
    }
    foreach name [port_names "west_out_$signal*"] {
        lappend edge_pairs $name [string map {west_out east_in} $name]
    }
}
foreach signal {valid index sum} {
    foreach name [port_names "chain_in_$signal*"] {
        lappend edge_pairs $name [string map {chain_in chain_out} $name]
    }
}

set edge_pitch [expr {4 * $track_y}]
set edge_count [expr {[llength $edge_pairs] / 2}]
set edge_first [expr {round(($tile_height - $edge_count * $edge_pitch) / 2 / $track_y) * $track_y}]
set index 0
foreach {west east} $edge_pairs {
    set y [expr {$edge_first + $index * $edge_pitch}]
    place_pin -pin_name $west -layer Metal3 -location [list 0 $y] \
        -pin_size {0.6 0.2} -force_to_die_boundary
    place_pin -pin_name $east -layer Metal3 -location [list $tile_width $y] \
        -pin_size {0.6 0.2} -force_to_die_boundary
    incr index
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# The clock enters at the middle. Feeder and threshold inputs lie west of
# it and the survivor stream, reset and scan east of it.
proc south_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[port_names $pattern]
    }
    return $names
}
set west_group [south_names {thr_* tile_index* feed_*}]
set east_group [south_names {rst_n scan_en scan_in* scan_out* surv_*}]

set south_pitch [expr {4 * $track_x}]
set south_gap   [expr {20 * $track_x}]
set clock_x     [expr {round($tile_width / 2 / $track_x) * $track_x}]
place_pin -pin_name clk -layer Metal2 -location [list $clock_x 0] \
    -pin_size {0.2 0.6} -force_to_die_boundary

set x [expr {$clock_x - $south_gap - ([llength $west_group] - 1) * $south_pitch}]
foreach name $west_group {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] \
        -pin_size {0.2 0.6} -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}
set x [expr {$clock_x + $south_gap}]
foreach name $east_group {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] \
        -pin_size {0.2 0.6} -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_tiehi/L_HI]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Replaced here because scan_replace fails on this kit once the power grid
# exists.
scan_replace
report_cell_figures scan

save_stage $level 2_floorplan
