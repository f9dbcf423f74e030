# ============================================================================
# clock_taps.tcl
# Gated clock branches moved to earlier taps in reach
# ============================================================================

# The tree builder balances a gated branch on its own estimate of the wires
# below the gate, which global routing showed up to 0.3 ns short. Once the
# routes exist, a gate whose registers arrive later than the mean of all
# registers by more than the tolerance is moved to an earlier net of the
# tree, and a gate whose registers arrive earlier by more than the
# tolerance gets a buffer in front of it.
#
# Moving a gate only to the input of its feeding buffer once hung a gate of
# u_results on a trunk net 2 mm long, whose routed delay came out 0.2 ns
# over the estimate. The earlier net is therefore taken only among nets
# driven by a clock buffer within reach of the gate, with room for one more
# load, and closest to the arrival that cancels the offset.
proc clock_pin_arrival {iterm} {
    set pin [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$pin eq "" || $pin eq "NULL"} {
        return ""
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk slow]} {
        return ""
    }
    return [dict get $found clk slow]
}

# Taps are nets of the free tree: reached from the clock port through
# buffers only, never below a clock gate, whose output is a gated clock,
# and off the tiles' trunk, whose delay is trimmed on its own.
proc clock_tap_nets {} {
    global free_clock_nets
    set block [ord::get_db_block]
    set taps {}
    set pending [list [[$block findBTerm clk] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getITerms]] <= 8
            && ![string match clk_trunk* [[$driver getInst] getName]]
            && ![string match clk_tile* [[$driver getInst] getName]]} {
            set arrival [clock_pin_arrival $driver]
            if {$arrival ne ""} {
                lassign [[$driver getInst] getLocation] x y
                lappend taps [list $net $x $y $arrival]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    set free_clock_nets $seen
    return $taps
}

# Earliest and latest clock arrival at the slow corner over the whole block:
# strip registers, SRAM clock pins, and each tile's flops as its clock pin
# plus the tile's own earliest and latest insertion
proc block_clock_extremes {} {
    global build_dir
    set spread {}
    set file [open $build_dir/hillas_tile/clock_spread.txt]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line corner earliest mean latest
        dict set spread $corner [list [expr {$earliest * 1e-9}] [expr {$latest * 1e-9}]]
    }
    close $file
    lassign [dict get $spread slow] tile_earliest tile_latest

    lassign [::clock_arrival::measure clk] name pins means
    set times {}
    set fixed {}
    dict for {pin corners} $pins {
        lappend times [list [dict get $corners slow] [get_full_name $pin]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_* $master]} {
            set time [clock_pin_arrival [$inst findITerm A_CLK]]
            lappend times [list $time "[$inst getName]/A_CLK"]
            lappend fixed [list $time "[$inst getName]/A_CLK"]
        } elseif {$master eq "hillas_tile"} {
            set time [clock_pin_arrival [$inst findITerm clk]]
            lappend times [list [expr {$time + $tile_earliest}] "[$inst getName] earliest flop"]
            lappend fixed [list [expr {$time + $tile_earliest}] "[$inst getName] earliest flop"]
            lappend times [list [expr {$time + $tile_latest}] "[$inst getName] latest flop"]
        }
    }
    set times [lsort -real -index 0 $times]
    set fixed [lsort -real -index 0 $fixed]
    return [list [lindex $times 0] [lindex $times end] [dict get $means slow] [lindex $fixed 0]]
}

proc report_block_clock {label} {
    lassign [block_clock_extremes] earliest latest mean fixed
    puts [format "CLOCK block %s slow earliest %.3f ns (%s) latest %.3f ns (%s) skew %.3f ns, strip mean %.3f ns" \
        $label [expr {[lindex $earliest 0] * 1e9}] [lindex $earliest 1] [expr {[lindex $latest 0] * 1e9}] \
        [lindex $latest 1] [expr {([lindex $latest 0] - [lindex $earliest 0]) * 1e9}] [expr {$mean * 1e9}]]
}

# A buffer left driving nothing once the gates below it have moved is taken
# out, and its own driver in turn, since the detailed router stops on a net
# that has no load (DRT-0222).
proc remove_unloaded_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
                continue
            }
            if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
                continue
            }
            [$inst findITerm A] disconnect
            [$inst findITerm X] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
    return $removed
}

# A gated branch is late when its mean is more than the tolerance after the
# strip's mean, or its latest register more than the skew target after the
# earliest fixed pin, an SRAM clock or a tile's earliest flop. It moves to
# the input of its feeding buffer where that buffer's driver is in reach,
# else to the tap in reach whose arrival cancels the lateness, by at most
# 0.4 ns. A branch early by more than the tolerance, or earlier than the
# earliest fixed pin, gets one pad buffer for each 0.15 ns, up to four.
#
# The limit once counted the strip's own earliest register, an early gated
# branch at 0.85 ns before the mean, which put it below the strip's mean:
# 100 gates then moved and one landed near the root (2.03 ns of skew).
proc balance_gated_taps {pattern tolerance skew_target {reach_um 250}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
    lassign [block_clock_extremes] earliest latest mean fixed
    set floor [lindex $fixed 0]
    set limit [expr {max($floor + $skew_target, $mean + $tolerance)}]
    lassign [::clock_arrival::measure clk] name pins means
    set arrival {}
    dict for {pin corners} $pins {
        dict set arrival [get_full_name $pin] [dict get $corners slow]
    }
    set taps [clock_tap_nets]
    set promoted 0
    set padded 0
    set stuck 0
    set nested 0
    # Nets taken out during the pass, skipped wherever the tap list names them
    set removed {}
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match $pattern [$inst getName]]} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        set root [[$gate findITerm GCLK] getNet]
        set feed [[$gate findITerm CLK] getNet]
        if {$root eq "NULL" || $feed eq "NULL"} {
            continue
        }
        lassign [clock_sinks_below $root] sinks buffers
        set times {}
        foreach iterm $sinks {
            set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[dict exists $arrival $pin]} {
                lappend times [dict get $arrival $pin]
            }
        }
        if {![llength $times]} {
            continue
        }
        set branch_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set branch_latest [tcl::mathfunc::max {*}$times]
        set late [expr {min(0.4e-9, max($branch_mean - $mean - $tolerance, $branch_latest - $limit))}]
        set early [expr {max($mean - $tolerance - $branch_mean, $floor - [tcl::mathfunc::min {*}$times])}]
        set clock_input [$gate findITerm CLK]
        if {$late > 0 && ![dict exists $::free_clock_nets [$feed getName]]} {
            # A gate behind another gate keeps its place, since moving it
            # would drop the outer enable.
            incr nested
        } elseif {$late > 0} {
            set driver [$feed getFirstOutput]
            set feed_arrival [clock_pin_arrival $driver]
            if {$feed_arrival eq ""} {
                incr stuck
                continue
            }
            set target [expr {$feed_arrival - $late - $tolerance / 2}]
            lassign [$gate getLocation] gate_x gate_y
            set best ""
            set best_error 0
            # The input of the feeding buffer comes first, where its driver
            # is in reach and has room.
            if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set upper [[[$driver getInst] findITerm A] getNet]
                if {$upper ne "NULL" && [dict exists $::free_clock_nets [$upper getName]] && [llength [$upper getITerms]] <= 8} {
                    set upper_driver [$upper getFirstOutput]
                    if {$upper_driver ne "NULL"} {
                        lassign [[$upper_driver getInst] getLocation] x y
                        set upper_arrival [clock_pin_arrival $upper_driver]
                        if {abs($x - $gate_x) + abs($y - $gate_y) <= $reach && $upper_arrival ne ""
                            && $upper_arrival >= $target - $tolerance} {
                            set best $upper
                        }
                    }
                }
            }
            foreach tap [expr {$best eq "" ? $taps : {}}] {
                lassign $tap net x y time
                if {[dict exists $removed $net] || $net eq $feed || $net eq $root || [llength [$net getITerms]] > 7} {
                    continue
                }
                if {abs($x - $gate_x) + abs($y - $gate_y) > $reach || $time > $feed_arrival - $late
                    || $time < $target - $tolerance} {
                    continue
                }
                set error [expr {abs($time - $target)}]
                if {$best eq "" || $error < $best_error} {
                    set best $net
                    set best_error $error
                }
            }
            if {$best eq ""} {
                incr stuck
                continue
            }
            $clock_input disconnect
            $clock_input connect $best
            if {[llength [$feed getITerms]] == 1 && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set buffer [$driver getInst]
                [$buffer findITerm A] disconnect
                [$buffer findITerm X] disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $feed
                dict set removed $feed 1
            }
            incr promoted
        } elseif {$early > 0} {
            # A second pass can pad the same gate again, under new names.
            set pads [expr {min(4, max(1, round($early / 0.15e-9)))}]
            set base [string map {\\ {} . _ [ _ ] _} [$gate getName]]_pad
            set net $feed
            for {set step 0} {$step < $pads} {incr step} {
                set name $base
                for {set index 2} {[$block findInst $name] ne "NULL"} {incr index} {
                    set name ${base}_$index
                }
                set pad [odb::dbInst_create $block $pad_master $name]
                lassign [$gate getLocation] x y
                $pad setLocation $x $y
                $pad setPlacementStatus PLACED
                set pad_net [odb::dbNet_create $block ${name}_net]
                $pad_net setSigType CLOCK
                [$pad findITerm A] connect $net
                [$pad findITerm X] connect $pad_net
                set net $pad_net
            }
            $clock_input disconnect
            $clock_input connect $net
            incr padded $pads
        }
    }
    set unloaded [remove_unloaded_clock_buffers]
    puts [format "CLOCK gated branches against the mean of %.3f ns, a latest of %.3f ns and a floor of %.3f ns (%s): %d moved to earlier taps, %d pads added, %d late with no tap in reach, %d late behind another gate, %d buffers left without loads removed" \
        [expr {$mean * 1e9}] [expr {$limit * 1e9}] [expr {$floor * 1e9}] [lindex $fixed 1] $promoted $padded $stuck $nested $unloaded]
}
