# ============================================================================
# pdn_top.tcl
# Top supply grid over the strip, the SRAMs and the tiles
# ============================================================================

source flow/scripts/hillas_open.tcl
set level hillas_top
open_stage $level 2_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strip grid
# ----------------------------------------------------------------------------
# TopMetal1 straps run north-south on the tiles' strap pitch and offset, so
# that over each tile they lie exactly on its Metal5 supply pins. TopMetal2
# straps run east-west; at 4 um they stay below the width at which the
# kit's wide-line spacing applies.
set top_strap_offset [expr {$west_margin + $strap_offset}]
define_pdn_grid -name top_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch -offset $top_strap_offset \
    -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 4.0 \
    -spacing 33.8 -pitch 75.6 -offset 37.8 -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs' supply pins run north-south on Metal4; Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -macro -name sram_grid -cells $sram_master -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 6.0 \
    -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The top's TopMetal1 straps lie on the tiles' Metal5 strap pins and are
# joined to them along their whole length.
define_pdn_grid -macro -name tile_grid -cells hillas_tile -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid tile_grid -layer TopMetal1 -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid tile_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid tile_grid -layers {TopMetal1 TopMetal2}

pdngen

save_stage $level 3_pdn
