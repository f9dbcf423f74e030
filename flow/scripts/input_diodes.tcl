# ============================================================================
# input_diodes.tcl
# Antenna diodes on the inputs of hardened blocks
# ============================================================================

# The router's antenna check sees neither the wire nor the gates inside a
# hardened block, so an input of one can collect metal above the kit's
# ratio without any check of the flow seeing it. The same holds for a gate
# driven by an output of one, whose driver the route may join only on a
# high metal. Each such pin gets a diode of its own beside it, placed before
# routing whatever the routes become:
#   - both levels, each being a hardened block to the level above: one
#     diode beside each input pin, and one beside each standard-cell input
#     that the pin's net drives;
#   - top: one diode beside each signal input of each SRAM, since the
#     macro's own wire takes up to 41 % of the ratio, and one beside each
#     standard-cell input that an output of a tile drives. The SRAM's view
#     gives its outputs' diffusion and its pins' wire, so the router's
#     check already counts those, and the worst SRAM output already has
#     61.97 of its 64 fF of load (sign-off's electrical group).
# A diode sits beside its target when its centre lies within
# input_diode_reach of the target's pin, measured for a level's own pin
# from the nearest point of the core: the tile's pins lie 4.8 um outside
# its core and their input buffers take the first sites, so that their
# diodes were legalized 15 to 38 um from the pins.

set input_diode_master sg13g2_antennanp
set input_diode_reach  40.0

proc input_diode_is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# Targets of the open level: a list of {label net x y side}, where x and y
# are the pin's centre in database units and side says where a new diode
# goes: "at" the point itself, or away from an SRAM's pin edge. With
# max_gates above zero, nets that drive more gates are left out: before the
# clock tree and the repairs, the clock ports still drive every register.
proc input_diode_targets {level {max_gates 0}} {
    set block [ord::get_db_block]
    set targets {}
    # Before the clock tree, clock nets get no diode: the tree builder's
    # latency balancing at the top stopped (signal 11) on a diode on the
    # clock port's net, which has no output pin. They get theirs at global
    # route, once the tree is built.
    set clock_ports {}
    if {$max_gates > 0} {
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ni {INPUT INOUT} || [$bterm getName] in $clock_ports} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set gates {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [input_diode_is_diode $inst]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "input diode target [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
            }
            lappend gates [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $net $x $y at]
        }
        if {[llength $gates] == 0 || ($max_gates > 0 && [llength $gates] > $max_gates)} {
            continue
        }
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        lappend targets [list "pin [$bterm getName]" $net $x $y at] {*}$gates
    }
    if {$level eq "hillas_top"} {
        set driven {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set sram [string match RM_IHPSG13* [[$inst getMaster] getName]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    if {!$sram} {
                        dict set driven [$net getName] $net
                    }
                    continue
                }
                if {!$sram || ![$iterm isInputSignal]
                        || ($max_gates > 0 && [string match *CLK [[$iterm getMTerm] getName]])} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    error "input diode target [$inst getName]/[[$iterm getMTerm] getName] has no shape"
                }
                lappend targets [list "[$inst getName]/[[$iterm getMTerm] getName]" $net $x $y sram]
            }
        }
        dict for {name net} $driven {
            set gates {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [input_diode_is_diode $inst]} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    error "input diode target [$inst getName]/[[$iterm getMTerm] getName] has no shape"
                }
                lappend gates [list "[$inst getName]/[[$iterm getMTerm] getName]" $net $x $y at]
            }
            if {$max_gates == 0 || [llength $gates] <= $max_gates} {
                lappend targets {*}$gates
            }
        }
    }
    return $targets
}

# The diodes on a net, as a list of centres in database units
proc input_diode_centres {net} {
    set centres {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![input_diode_is_diode $inst] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $centres
}

# The targets with no diode within reach_um of them (input_diode_reach by
# default; a reach across the die asks for nets without any diode)
proc input_diode_missing {level {max_gates 0} {reach_um ""}} {
    global input_diode_reach
    if {$reach_um eq ""} {
        set reach_um $input_diode_reach
    }
    set block [ord::get_db_block]
    set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set missing {}
    foreach target [input_diode_targets $level $max_gates] {
        lassign $target label net x y side
        set covered 0
        foreach centre [input_diode_centres $net] {
            lassign $centre dx dy
            if {abs($dx - $x) + abs($dy - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend missing $target
        }
    }
    return $missing
}

# Adds a diode beside each target that has none and returns how many it
# added; the caller legalizes them. A new diode starts on its pin, clamped
# into the core, and an SRAM's goes past the halo above the macro's pin
# edge, where the nearest free rows are. A diode serves every target of its
# net within reach of where it starts, such as a pin and the input buffer
# beside it.
proc place_input_diodes {level prefix {max_gates 0} {reach_um ""}} {
    global input_diode_master input_diode_reach sram_halo
    if {$reach_um eq ""} {
        set reach_um $input_diode_reach
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set master [[ord::get_db] findMaster $input_diode_master]
    set core [$block getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set added 0
    set planned {}
    foreach target [input_diode_missing $level $max_gates $reach_um] {
        lassign $target label net x y side
        set key [$net getName]
        if {![dict exists $planned $key]} {
            dict set planned $key [input_diode_centres $net]
        }
        set covered 0
        foreach centre [dict get $planned $key] {
            lassign $centre dx dy
            if {abs($dx - $x) + abs($dy - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {$covered} {
            continue
        }
        if {$side eq "sram"} {
            set y [expr {$y + round(($sram_halo + 0.5) * $dbu)}]
        }
        set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        set name "${prefix}_$added"
        while {[$block findInst $name] ne "NULL"} {
            append name _
        }
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        dict lappend planned $key [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
        incr added
    }
    return $added
}

# Prints the check lines and returns the number of targets whose net has no
# diode at all. A target's diode can stand beyond input_diode_reach where
# the rows around it are full: the clock tree stage's hold buffers on the
# tile's input nets lie up to 100 um from the pin, among full rows, and the
# legalizer put their diodes 40 to 130 um away. Such a diode still joins the
# net inside the block, and the strict antenna check of the GDS judges the
# result.
proc check_input_diodes {level {max_gates 0}} {
    set targets [llength [input_diode_targets $level $max_gates]]
    set missing [input_diode_missing $level $max_gates]
    set bare [input_diode_missing $level $max_gates 1e6]
    foreach target [lrange $bare 0 19] {
        puts "CHECK input diode none on the net of [lindex $target 0]"
    }
    puts "CHECK input diodes: [llength $missing] of $targets targets without a diode within reach, [llength $bare] on a net without any"
    return [llength $bare]
}

# Holds every placed diode of this file where it stands (FIRM), so that
# later legalizations move the cells around it and not the diode: the clock
# tree stage's legalization moved diodes up to 70 um from their pins.
proc fix_input_diodes {} {
    set fixed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[input_diode_is_diode $inst] && [string match *input_diode_* [$inst getName]]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    return $fixed
}
