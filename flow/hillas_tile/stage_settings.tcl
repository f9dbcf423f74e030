# ============================================================================
# stage_settings.tcl
# Placement density and routing capacity of the tile
# ============================================================================

# Placement
set place_density 0.66

# Global routing capacity. Metal2 is kept lightly loaded, because crowding
# it slows detailed routing most on this kit. The tile has no Metal5
# signals, so its Metal3 keeps nearly all of its capacity.
set routing_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
