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
            # Antenna diodes are no fanout, for the kit's limit as for
            # sign-off. Counted, they once pushed the survivor SRAMs' clock
            # net to 9 loads after routing, and its split buffer delayed
            # both SRAM clocks (hold -0.377 ns at their data pins).
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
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

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# The survivor queue's entries are placed bit by bit, so every entry's clock
# gate drives registers spread over the whole queue. The tree builder gives
# such a branch three buffer levels on long wires and underrates their delay,
# and the entries arrived up to 0.4 ns after the other registers. Each wide
# gated branch is rebuilt as the gate and one strong buffer at the centre of
# its registers, feeding one buffer for each group of at most eight
# registers at the group's centre.
proc clock_sinks_below {net} {
    set sinks {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] && [[$inst getMaster] getType] ne "BLOCK"} {
                lappend buffers $inst
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $buffers]
}

proc split_by_position {entries limit} {
    if {[llength $entries] <= $limit} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_position [lrange $sorted $half end] $limit]]
}

proc rebuild_gated_branches {pattern limit} {
    set block [ord::get_db_block]
    set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
    set group_master [[ord::get_db] findMaster sg13g2_buf_8]
    set rebuilt 0
    set added 0
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match $pattern [$inst getName]]} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        set root [[$gate findITerm GCLK] getNet]
        lassign [clock_sinks_below $root] sinks buffers
        if {[llength $sinks] <= $limit} {
            continue
        }

        # Old branch
        # Every pin is disconnected before its buffer and net are destroyed,
        # because the timing graph kept stale pins otherwise and the next
        # repair stopped on them.
        set entries {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend entries [list $x $y $iterm]
            $iterm disconnect
        }
        set nets {}
        foreach buffer $buffers {
            foreach iterm [$buffer getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    if {$net ne $root} {
                        dict set nets [$net getName] $net
                    }
                    $iterm disconnect
                }
            }
        }
        foreach buffer $buffers {
            odb::dbInst_destroy $buffer
        }
        dict for {name net} $nets {
            odb::dbNet_destroy $net
        }

        # Gate and trunk buffer at the registers' centre
        set sum_x 0
        set sum_y 0
        foreach entry $entries {
            incr sum_x [lindex $entry 0]
            incr sum_y [lindex $entry 1]
        }
        set centre_x [expr {$sum_x / [llength $entries]}]
        set centre_y [expr {$sum_y / [llength $entries]}]
        $gate setLocation $centre_x $centre_y
        set name [$gate getName]
        set base [string map {\\ {} . _ [ _ ] _} $name]
        set trunk [odb::dbInst_create $block $trunk_master ${base}_trunk]
        $trunk setLocation $centre_x $centre_y
        $trunk setPlacementStatus PLACED
        [$trunk findITerm A] connect $root
        set trunk_net [odb::dbNet_create $block ${base}_trunk_net]
        $trunk_net setSigType CLOCK
        [$trunk findITerm X] connect $trunk_net
        incr added

        # Group buffers
        set index 0
        foreach group [split_by_position $entries $limit] {
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                incr sum_x [lindex $entry 0]
                incr sum_y [lindex $entry 1]
            }
            incr index
            set buffer [odb::dbInst_create $block $group_master ${base}_group_$index]
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $trunk_net
            set group_net [odb::dbNet_create $block ${base}_group_${index}_net]
            $group_net setSigType CLOCK
            [$buffer findITerm X] connect $group_net
            foreach entry $group {
                [lindex $entry 2] connect $group_net
            }
            incr added
        }
        incr rebuilt
    }
    puts "CLOCK gated branches rebuilt $rebuilt with $added buffers"
}

# Each gate is placed at the centre of its registers before the tree is
# built, so that the tree reaches the gate where its branch will start.
proc place_gates_at_sinks {pattern} {
    set block [ord::get_db_block]
    set moved 0
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || ![string match $pattern [$gate getName]]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count} {
            $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            incr moved
        }
    }
    puts "CLOCK gates placed at their registers $moved"
}

# The tree builder pads some gates' clock inputs with delay buffers. Where
# such a gate's registers already arrive after the mean, the pad goes.
proc remove_gate_pads {pattern margin} {
    set block [ord::get_db_block]
    lassign [::clock_arrival::measure clk] name pins means
    set corner [lindex [dict keys $means] 0]
    set mean [dict get $means $corner]
    set arrival {}
    dict for {pin corners} $pins {
        dict set arrival [get_full_name $pin] [dict get $corners $corner]
    }
    set removed 0
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || ![string match $pattern [$gate getName]]} {
            continue
        }
        lassign [clock_sinks_below [[$gate findITerm GCLK] getNet]] sinks buffers
        set times {}
        foreach iterm $sinks {
            set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[dict exists $arrival $pin]} {
                lappend times [dict get $arrival $pin]
            }
        }
        if {![llength $times] || [tcl::mathop::+ {*}$times] / [llength $times] < $mean + $margin} {
            continue
        }
        set clock_input [$gate findITerm CLK]
        set pad_net [$clock_input getNet]
        set driver [$pad_net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set pad [$driver getInst]
        if {![string match delaybuf_* [$pad getName]] || [llength [$pad_net getITerms]] != 2} {
            continue
        }
        set feed [[$pad findITerm A] getNet]
        $clock_input disconnect
        [$pad findITerm A] disconnect
        [$pad findITerm X] disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        $clock_input connect $feed
        incr removed
    }
    puts "CLOCK gate pads removed $removed"
}

# ----------------------------------------------------------------------------
# Stray sinks
# ----------------------------------------------------------------------------
# The tree builder can leave a register on a net of its upper levels, far
# from that net's buffer: one strip register sat 1.2 mm from its driver with
# 475 ps of clock slew. Such a register is moved to the nearest leaf net
# below the same net that has room, so that it keeps the same clock and
# the same gating. Clock gates stay where the builder hung them, because it
# hangs a gate high to make up for the branch below it (a gate moved to a
# leaf put 44 registers 1.4 ns late).
proc clock_leaves_below {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set buffered 0
        set sinks 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                incr buffered
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                incr sinks
            }
        }
        if {!$buffered && $sinks && $current ne $net} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc reattach_stray_sinks {limit distance_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found 0
    set moved 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set buffered 0
        set strays {}
        lassign [[$driver getInst] getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                incr buffered
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
                lassign [$inst getLocation] x y
                if {abs($x - $driver_x) + abs($y - $driver_y) > $distance_um * $dbu} {
                    lappend strays $iterm
                }
            }
        }
        if {!$buffered || ![llength $strays]} {
            continue
        }
        incr found [llength $strays]
        set leaves [clock_leaves_below $net]
        foreach iterm $strays {
            lassign [[$iterm getInst] getLocation] x y
            set best "NULL"
            set best_distance 0
            foreach leaf $leaves {
                if {[llength [$leaf getITerms]] > $limit} {
                    continue
                }
                lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
                set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best eq "NULL"} {
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
    puts "CLOCK stray sinks found $found, moved $moved"
}

# ----------------------------------------------------------------------------
# Gated branch balance
# ----------------------------------------------------------------------------
# The tree builder balances a gated branch on its own estimate of the wires
# below the gate, which global routing showed up to 0.3 ns short. Once the
# routes exist, a gate whose registers arrive later than the mean of all
# registers by more than the tolerance is moved one buffer up the tree,
# where that buffer's input net has room, and a gate whose registers arrive
# earlier by more than the tolerance gets a buffer in front of it.
proc balance_gated_branches {pattern tolerance} {
    set block [ord::get_db_block]
    set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means slow]
    set arrival {}
    dict for {pin corners} $pins {
        dict set arrival [get_full_name $pin] [dict get $corners slow]
    }
    set promoted 0
    set padded 0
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
        set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
        set clock_input [$gate findITerm CLK]
        if {$offset > $tolerance} {
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set upper [[[$driver getInst] findITerm A] getNet]
            if {$upper eq "NULL" || [llength [$upper getITerms]] > 8} {
                continue
            }
            $clock_input disconnect
            $clock_input connect $upper
            if {[llength [$feed getITerms]] == 1} {
                set buffer [$driver getInst]
                [$buffer findITerm A] disconnect
                [$buffer findITerm X] disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $feed
            }
            incr promoted
        } elseif {$offset < -$tolerance} {
            # A second pass can pad the same gate again, under a new name.
            set base [string map {\\ {} . _ [ _ ] _} [$gate getName]]_pad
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
            $clock_input disconnect
            [$pad findITerm A] connect $feed
            [$pad findITerm X] connect $pad_net
            $clock_input connect $pad_net
            incr padded
        }
    }
    puts [format "CLOCK gated branches against the mean of %.3f ns: %d moved up, %d padded" \
        [expr {$mean * 1e9}] $promoted $padded]
}
