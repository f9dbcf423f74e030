# ============================================================================
# views_tile.tcl
# Tile abstract and timing view of one corner
# ============================================================================

source flow/scripts/hillas_open.tcl
set level  hillas_tile
set corner $::env(CORNER)

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
read_timing_views $level [list $corner]
read_db $build_dir/$level/6_final.odb

# Views are written from the routed tile's extracted parasitics, with
# propagated clocks, without derates and without a driver on the clock.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $level view
read_routed_parasitics $build_dir/$level/6_final.spef

write_timing_model -library_name hillas_tile_$corner -cell_name hillas_tile \
    $build_dir/$level/hillas_tile_$corner.lib
puts "VIEW timing $corner"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level/hillas_tile.lef
    puts "VIEW abstract"
}
