# ============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ============================================================================

source flow/scripts/hillas_open.tcl
source flow/scripts/scan_stitch.tcl
set level $::env(LEVEL)
open_stage $level 3_pdn
set reports $build_dir/$level/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Target densities leave room for repair buffers and the clock tree on top
# of the planned utilization.
source flow/$level/stage_settings.tcl
global_placement -timing_driven -density $place_density

# The second timing-driven pass can diverge without being caught: at the top
# it once ended with six times the wirelength (about 500 um a net, against
# 79 in a good placement), and repair then ran for a quarter of an hour
# before it was stopped. The stage stops on such a placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wirelength 0.0
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set wirelength [expr {$wirelength + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    incr nets
}
set mean_length [expr {$wirelength / max($nets, 1)}]
puts [format "CHECK placement wirelength %.0f um over %d nets, %.1f um a net" $wirelength $nets $mean_length]
if {$mean_length > 150} {
    error [format "global placement diverged: %.1f um a net" $mean_length]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Tile: two chains of clk flops. Top: three chains of clk flops and one of
# cfg_clk flops, on the scan ports that the tiles do not use.
set chains [dict get {
    hillas_tile {clk {0 1}}
    hillas_top  {clk {12 13 14} cfg_clk {15}}
} $level]
stitch_scan_chains $chains

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp

# Rebuffering strings dozens of buffers at one spot on single paths, which
# cost nothing there and several nanoseconds once legalization spreads them.
# Chains of four or more are removed and the paths repaired by sizing only.
proc rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set run {}
        set current $inst
        while {[string match rebuffer* [$current getName]] && [llength $run] < 1000} {
            set net [[$current findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                break
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            lappend run [$current getName]
            if {[llength $loads] != 1} {
                break
            }
            set current [[lindex $loads 0] getInst]
        }
        if {[llength $run] >= 4} {
            lappend names {*}$run
        }
    }
    return [lsort -unique $names]
}
set chained [rebuffer_chains]
puts "REPAIR rebuffer chain cells removed: [llength $chained]"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -skip_buffering

# ----------------------------------------------------------------------------
# Diodes on the inputs of hardened blocks
# ----------------------------------------------------------------------------
# Placed among the unlegalized cells, so that the first legalization finds
# them room beside their pins; nets of more than 16 gates, the clock ports
# among them, wait for the global route stage (see input_diodes.tcl).
source flow/scripts/input_diodes.tcl
puts "CHECK input diodes placed [place_input_diodes $level input_diode 16]"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
puts "CHECK input diodes held in place [fix_input_diodes]"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_input_diodes $level 16
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The database is kept for diagnosis first; only a clean one becomes the
# stage's result.
save_stage $level 3_place_unchecked
check_timing_setup
check_macros
check_supplies

save_stage $level 3_place
