# ============================================================================
# stage_settings.tcl
# Placement density and routing capacity of the top
# ============================================================================

# Placement. The strip of 120 rows, placed at 0.62, left its west end nearly
# empty and its east half so full that global routing detoured nets over
# the tiles (39,184 overflow), so it is placed closer to its utilization.
# Routability-driven placement at 0.56 did not converge (overflow held at
# 0.3 for 1,000 iterations).
set place_density 0.58

# Global routing capacity. Metal2 is kept lightly loaded, because crowding
# it slows detailed routing most on this kit. The strip runs east to west,
# so its horizontal Metal3 keeps 85 %. With 70 % the first global route
# still overflowed 4,433 times, all of it between SRAM 6 and the east end.
set routing_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15 Metal5 0.15}

# Hold repair may take every delay cell.
set hold_dont_use {}
