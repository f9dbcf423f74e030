# ============================================================================
# stage_settings.tcl
# Placement density and routing capacity of the top
# ============================================================================

# Placement. At 0.58 and 0.60 the second timing-driven pass diverged, and
# once, at eight threads, ended with six times the wirelength; 0.62 gave the
# shortest wires (5.93 against 6.10 m at 0.60) and the fewest overflows in a
# global route of the placed strip. On the strip of 131 rows, derived for the
# collector's deeper own queues, 0.62 and 0.64 both converged (69.6 and 69.3
# um a net); at global route 0.62 left 104 overflows and +0.033 ns of setup,
# 0.64 left 111 and -0.179 ns, and its clock tree's skew before the balance
# was 1.122 ns against 0.824.
set place_density 0.62

# Global routing capacity. Metal2 is kept lightly loaded, because crowding
# it slows detailed routing most on this kit. The strip runs east to west,
# so its horizontal Metal3 keeps 85 %: the strip of 120 rows with half of
# Metal3 overflowed 39,184 times and detoured nets over the tiles, and
# 4,433 times with 70 %, all of it between SRAM 6 and the east end.
set routing_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15 Metal5 0.15}

# Hold repair may take every delay cell.
set hold_dont_use {}
