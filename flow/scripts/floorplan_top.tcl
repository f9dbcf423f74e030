# ============================================================================
# floorplan_top.tcl
# Top outline, tiles, SRAM row, pins and scan flops
# ============================================================================

source flow/scripts/hillas_open.tcl
set level hillas_top

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_timing_views $level
read_physical_views $level
read_verilog $build_dir/$level/1_2_yosys.v
link_design $level
read_constraints $level

report_cell_figures synthesis
remove_buffers
report_cell_figures unbuffered

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is the whole die: the tiles abut the north edge and the SRAMs the
# south edge, and the grid is fed at the straps' ends.
initialize_floorplan \
    -die_area  [list 0 0 $top_width $top_height] \
    -core_area [list 0 0 $top_width $top_height] \
    -site CoreSite
make_hillas_tracks
set_signal_layers $level

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}
proc instance_index {name} {
    if {![regexp {_(\d+)\.} "$name." -> index] && ![regexp {(\d+)} $name -> index]} {
        error "no index in instance name $name"
    }
    return $index
}
proc fix_instance {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# One row along the north edge from the west margin, numbered west to east
# as the edge exchange and the moment chain run.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hillas_tile"} {
        lappend tiles [list [instance_index [$inst getName]] $inst]
    }
}
if {[llength $tiles] != $tile_count} {
    error "found [llength $tiles] tiles, expected $tile_count"
}
set tile_y [expr {$top_height - $tile_height}]
foreach entry [lsort -integer -index 0 $tiles] {
    lassign $entry index inst
    fix_instance $inst [expr {$west_margin + $index * $tile_pitch}] $tile_y R0
}

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------
# The six calibration SRAMs come first from the west in stripe order, then
# the two survivor buffers. Each is mirrored so that its pins face north,
# towards the logic band, and sits flush with the south edge.
set calibration {}
set survivor {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    if {[regexp {cal_(\d+)} $name -> index]} {
        lappend calibration [list $index $inst]
    } else {
        lappend survivor [list $name $inst]
    }
}
set srams {}
foreach entry [lsort -integer -index 0 $calibration] {
    lappend srams [lindex $entry 1]
}
foreach entry [lsort -index 0 $survivor] {
    lappend srams [lindex $entry 1]
}
if {[llength $srams] != $sram_count} {
    error "found [llength $srams] SRAMs, expected $sram_count"
}
set sram_x {}
foreach inst $srams {
    set x [expr {$sram_west + [llength $sram_x] * ($sram_width + $sram_gap)}]
    fix_instance $inst $x 0 MX
    lappend sram_x $x
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Channels between tiles carry only the straight crossing wires. A halo
# keeps cells off the SRAMs' sides and pin edge and one row off the tiles'
# south pins.
for {set index 0} {$index < $tile_count - 1} {incr index} {
    set x0 [expr {$west_margin + $index * $tile_pitch + $tile_width}]
    odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $tile_y] \
        [to_dbu [expr {$x0 + $channel_width}]] [to_dbu $top_height]
}
foreach inst [lsort -integer -index 0 $tiles] {
    set x0 [expr {$west_margin + [lindex $inst 0] * $tile_pitch}]
    odb::dbBlockage_create $block [to_dbu $x0] [to_dbu [expr {$tile_y - $row_height}]] \
        [to_dbu [expr {$x0 + $tile_width}]] [to_dbu $tile_y]
}
foreach x $sram_x {
    odb::dbBlockage_create $block [to_dbu [expr {$x - $sram_halo}]] 0 \
        [to_dbu [expr {$x + $sram_width + $sram_halo}]] [to_dbu [expr {$sram_height + $sram_halo}]]
}
cut_rows

# ----------------------------------------------------------------------------
# South pins
# ----------------------------------------------------------------------------
# The clock, reset and stream control enter in the SRAM gap nearest the
# middle of the edge. Each stripe's 72 wave bits enter in the free gap
# nearest its feeder, which sits under its tile.
set gaps {}
for {set index 0} {$index < $sram_count - 1} {incr index} {
    lappend gaps [expr {[lindex $sram_x $index] + $sram_width + $sram_gap / 2}]
}
proc nearest_gap {x taken} {
    global gaps
    set best -1
    foreach center $gaps {
        if {$center in $taken} {
            continue
        }
        if {$best < 0 || abs($center - $x) < abs($best - $x)} {
            set best $center
        }
    }
    return $best
}
proc place_row {names layer center pitch edge} {
    global track_x track_y top_width
    set first [expr {$center - ([llength $names] - 1) * $pitch / 2}]
    set index 0
    foreach name $names {
        set offset [expr {$first + $index * $pitch}]
        switch $edge {
            south {
                set location [list [expr {round($offset / $track_x) * $track_x}] 0]
                set size {0.2 0.6}
            }
            west {
                set location [list 0 [expr {round($offset / $track_y) * $track_y}]]
                set size {0.6 0.2}
            }
            east {
                set location [list $top_width [expr {round($offset / $track_y) * $track_y}]]
                set size {0.6 0.2}
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports $pattern] {
            lappend found [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

set clock_gap [nearest_gap [expr {$top_width / 2}] {}]
place_row [port_names {wave_tvalid wave_tlast wave_tready rst_n clk}] Metal2 $clock_gap [expr {8 * $track_x}] south
set taken [list $clock_gap]
for {set stripe 0} {$stripe < $tile_count} {incr stripe} {
    set feeder_x [expr {$west_margin + $stripe * $tile_pitch + $tile_width / 2}]
    set gap [nearest_gap $feeder_x $taken]
    lappend taken $gap
    set bits {}
    for {set bit [expr {72 * $stripe}]} {$bit < 72 * ($stripe + 1)} {incr bit} {
        lappend bits "wave_tdata\[$bit\]"
    }
    place_row $bits Metal2 $gap [expr {2 * $track_x}] south
}

# ----------------------------------------------------------------------------
# East and west pins
# ----------------------------------------------------------------------------
# Both result streams leave on the east edge and the register port, its
# clock and reset and the test ports enter on the west edge, all within the
# strip below the tiles.
set east_names [port_names {hillas_tdata* hillas_tvalid hillas_tready pix_tdata* pix_tvalid pix_tlast pix_tready}]
place_row $east_names Metal3 [expr {$strip_height / 2}] [expr {2 * $track_y}] east
set west_names [port_names {cfg_clk cfg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_rdata* reg_ack
    scan_en test_mode scan_in* scan_out*}]
place_row $west_names Metal3 [expr {$strip_height / 2}] [expr {4 * $track_y}] west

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
