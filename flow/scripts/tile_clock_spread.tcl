# ============================================================================
# tile_clock_spread.tcl
# Earliest, mean and latest tile flop clock arrival
# ============================================================================

# The top's tree counts the tile's flops as the tile's clock pin plus these
# figures, so that the block's skew can be judged before routing.
source flow/scripts/hillas_open.tcl
set level hillas_tile
read_timing_views $level
read_db $build_dir/$level/6_final.odb
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $level view
read_routed_parasitics $build_dir/$level/6_final.spef

lassign [::clock_arrival::measure clk] name pins means
set file [open $build_dir/$level/clock_spread.txt w]
foreach corner $::hillas_corners {
    set times {}
    dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
    }
    set line [format "%s %.4f %.4f %.4f" $corner [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
        [expr {[dict get $means $corner] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
    puts $file $line
    puts "CLOCK tile spread $line"
}
close $file
