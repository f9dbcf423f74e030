# ============================================================================
# clock_nets.tcl
# Clock net fanout split after the tree
# ============================================================================

# The tree builder can leave the root of a gated tree driving 32 buffers,
# over the kit's fanout limit of 8. Each such net is split into groups of at most 8
# loads, taken in order along x, with a buffer at the centre of each group.
proc split_clock_fanout {limit} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set added  0
    set index  0
    set pass   0
    while {$pass < 4} {
        incr pass
        set split 0
        foreach net [$block getNets] {
            if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
                continue
            }
            set loads {}
            set clocked 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                lappend loads $iterm
                if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
                    set clocked 1
                }
            }
            if {!($clocked || [$net getSigType] eq "CLOCK") || [llength $loads] <= $limit} {
                continue
            }
            set placed {}
            foreach iterm $loads {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend placed [list $x $y $iterm]
            }
            set placed [lsort -integer -index 0 $placed]
            for {set first 0} {$first < [llength $placed]} {incr first $limit} {
                set group [lrange $placed $first [expr {$first + $limit - 1}]]
                set sum_x 0
                set sum_y 0
                foreach entry $group {
                    incr sum_x [lindex $entry 0]
                    incr sum_y [lindex $entry 1]
                }
                # Names from an earlier split on the same database are
                # skipped, so that a second split never collides with them.
                incr added
                incr index
                set name clkfanout_$index
                while {[$block findInst $name] ne "NULL"} {
                    incr index
                    set name clkfanout_$index
                }
                set inst [odb::dbInst_create $block $master $name]
                $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                $inst setPlacementStatus PLACED
                set output [odb::dbNet_create $block ${name}_net]
                $output setSigType CLOCK
                [$inst findITerm X] connect $output
                foreach entry $group {
                    set iterm [lindex $entry 2]
                    $iterm disconnect
                    $iterm connect $output
                }
                [$inst findITerm A] connect $net
            }
            incr split
        }
        if {!$split} {
            break
        }
    }
    puts "CLOCK fanout buffers added $added"
}
