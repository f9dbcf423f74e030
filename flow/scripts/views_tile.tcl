# ============================================================================
# views_tile.tcl
# Tile abstract and timing view of one corner
# ============================================================================

source flow/scripts/hillas_open.tcl
set level  hillas_tile
set corner $::env(CORNER)

# VIEWS_DIR holds a routed tile other than the flow's own.
set views_dir $build_dir/$level
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
    set views_dir $::env(VIEWS_DIR)
}

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
read_timing_views $level [list $corner]
read_db $views_dir/6_final.odb

# Views are written from the routed tile's extracted parasitics, with
# propagated clocks and without a driver on the clock. Only the input
# checks carry derates, which view_bounds.tcl adds.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $level view
set view_spef $views_dir/6_final.spef
read_routed_parasitics $view_spef

# The model goes to a scratch file, so that a view is left only once its
# early arcs and slew tables are in.
set view_lib $views_dir/hillas_tile_$corner.lib
set model_lib $views_dir/hillas_tile_$corner.model.lib
file delete $view_lib
write_timing_model -library_name hillas_tile_$corner -cell_name hillas_tile $model_lib
puts "VIEW timing $corner"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/hillas_tile.lef
    puts "VIEW abstract"
}

# Early arcs and slew tables
source flow/scripts/view_bounds.tcl
