# ============================================================================
# hillas_sizes.tcl
# Outline, grid and macro sizes of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Kit grid
# ----------------------------------------------------------------------------
set site_width          0.48
set row_height          3.78
set track_x             0.48
set track_y             0.42

# ----------------------------------------------------------------------------
# Tile outline
# ----------------------------------------------------------------------------
# Widths are counted in sites and heights in rows, so every outline lies on
# the placement grid and on the Metal2 and Metal3 tracks.
set tile_sites          1758
set tile_rows           243
set tile_margin_sites   10
set tile_margin_rows    1
set tile_width          [expr {$tile_sites * $site_width}]
set tile_height         [expr {$tile_rows * $row_height}]
set tile_core           [list \
    [expr {$tile_margin_sites * $site_width}] \
    [expr {$tile_margin_rows * $row_height}] \
    [expr {($tile_sites - $tile_margin_sites) * $site_width}] \
    [expr {($tile_rows - $tile_margin_rows) * $row_height}]]

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
# The tile's Metal5 straps and the top's TopMetal1 straps share one pitch and
# offset, so the top lays its straps exactly over the tile's supply pins.
set strap_width         2.2
set strap_pitch         57.6
set strap_offset        28.8
set strap_spacing       [expr {$strap_pitch / 2 - $strap_width}]

# ----------------------------------------------------------------------------
# Top outline
# ----------------------------------------------------------------------------
set tile_count          6
set west_margin_sites   42
set channel_sites       42
set east_column_sites   167
set strip_rows          131
set west_margin         [expr {$west_margin_sites * $site_width}]
set channel_width       [expr {$channel_sites * $site_width}]
set tile_pitch          [expr {$tile_width + $channel_width}]
set top_width           [expr {($west_margin_sites + $tile_count * $tile_sites \
                             + ($tile_count - 1) * $channel_sites + $east_column_sites) * $site_width}]
set strip_height        [expr {$strip_rows * $row_height}]
set top_height          [expr {$strip_height + $tile_height}]

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------
set sram_master         RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_width          416.64
set sram_height         118.78
set sram_count          8
set sram_west           96.0
set sram_east           96.0
set sram_gap            [expr {floor(($top_width - $sram_west - $sram_east - $sram_count * $sram_width)
                             / ($sram_count - 1) / $site_width) * $site_width}]
set sram_halo           4.8

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_layers(hillas_tile)   {Metal2 Metal4}
set signal_layers(hillas_top)    {Metal2 Metal5}
set supply_layers(hillas_tile)   {Metal1 Metal5}
set supply_layers(hillas_top)    {Metal1 TopMetal2}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set tile_utilization    58.0
set top_utilization     52.0
set channel_limit       25.0
