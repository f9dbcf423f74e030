# ============================================================================
# pdn_tile.tcl
# Tile supply grid: Metal1 rails and Metal5 strap pins
# ============================================================================

source flow/scripts/hillas_open.tcl
set level hillas_tile
open_stage $level 2_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Metal5 prefers east-west routing, but the tile's straps run north-south so
# that the top can lay its TopMetal1 straps along them. The layer is turned
# for the grid generator only and turned back afterwards; no signal of the
# tile uses Metal5.
set metal5 [[ord::get_db_tech] findLayer Metal5]
$metal5 setDirection VERTICAL

define_pdn_grid -name tile_grid -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile_grid -layer Metal5 -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$strap_offset - [lindex $tile_core 0]}] \
    -starts_with POWER -extend_to_boundary
add_pdn_connect -grid tile_grid -layers {Metal1 Metal5}
pdngen

$metal5 setDirection HORIZONTAL

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The grid generator pins only the straps' ends. Each strap is made a pin
# over its whole length, so the top can join it from above anywhere.
foreach net_name {VDD VSS} {
    set net   [[ord::get_db_block] findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} {
                continue
            }
            odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    $bpin setPlacementStatus FIRM
}

save_stage $level 3_pdn
