# ============================================================================
# stage_settings.tcl
# Placement density and routing capacity of the tile
# ============================================================================

# Placement
set place_density 0.62

# Global routing capacity. Metal2 is kept lightly loaded, because crowding
# it slows detailed routing most on this kit. The tile has no Metal5
# signals, so its Metal3 keeps nearly all of its capacity.
set routing_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# Hold repair takes only the shortest delay cell and buffers. The chain
# inputs need about 0.1 ns at the fast corner, and the clock tree stage's
# repair put the longest delay cell (0.64 ns at the slow corner) on them,
# which missed setup at sign-off by 0.047 ns.
set hold_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
