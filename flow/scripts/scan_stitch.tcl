# ============================================================================
# scan_stitch.tcl
# Scan chain stitching by clock domain and location
# ============================================================================

# Chains are built per clock, so no chain mixes clocks. A flop whose output
# feeds exactly one other flop's D pin is followed by that flop in the chain,
# which keeps every synchronizer's stages together and never ends a chain on
# a first stage. These runs are then ordered in east-west bands and cut into
# chains of about equal length.

proc scan_flop_order {flops} {
    set block [ord::get_db_block]
    set member {}
    foreach inst $flops {
        dict set member [$inst getName] $inst
    }

    # Runs of single-fanout flop pairs
    set next {}
    set has_previous {}
    foreach inst $flops {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lappend loads $iterm
        }
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        set target [[$load getInst] getName]
        if {[[$load getMTerm] getName] ne "D" || ![dict exists $member $target]} {
            continue
        }
        if {[dict exists $has_previous $target] || $target eq [$inst getName]} {
            continue
        }
        dict set next [$inst getName] $target
        dict set has_previous $target 1
    }

    # Runs by location, in bands of about 50 um, alternating direction
    set runs {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $has_previous $name]} {
            continue
        }
        set run [list $inst]
        set visited [list $name]
        while {[dict exists $next $name]} {
            set name [dict get $next $name]
            if {$name in $visited} {
                break
            }
            lappend visited $name
            lappend run [dict get $member $name]
        }
        lassign [$inst getLocation] x y
        set band [expr {int($y / 50000)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend runs [list $band $key $run]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $runs]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc connect_net {iterm_or_bterm net} {
    if {[$iterm_or_bterm getNet] ne "NULL"} {
        $iterm_or_bterm disconnect
    }
    $iterm_or_bterm connect $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# domains: a dictionary from clock name to the list of chain numbers
proc stitch_scan_chains {domains} {
    set block [ord::get_db_block]

    # Scan flops by clock
    set by_clock {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
        if {[llength $clock] != 1 || ![dict exists $domains $clock]} {
            error "scan flop [$inst getName] is clocked by '$clock', which has no chain"
        }
        dict lappend by_clock $clock $inst
    }

    set enable_net [port_net scan_en]
    dict for {clock chains} $domains {
        if {![dict exists $by_clock $clock]} {
            continue
        }
        set flops [dict get $by_clock $clock]
        set runs [scan_flop_order $flops]

        # Cut at run boundaries into chains of about equal length
        set target [expr {double([llength $flops]) / [llength $chains]}]
        set chain_flops {}
        set current {}
        foreach run $runs {
            lappend current {*}$run
            if {[llength $current] >= $target && [llength $chain_flops] < [llength $chains] - 1} {
                lappend chain_flops $current
                set current {}
            }
        }
        lappend chain_flops $current

        foreach chain $chains flops_of_chain $chain_flops {
            if {$chain eq ""} {
                continue
            }
            # The RTL ties the scan output low; the tie is cut off here.
            set out_bterm [$block findBTerm "scan_out\[$chain\]"]
            set tie_net [$out_bterm getNet]
            $out_bterm disconnect
            if {$tie_net ne "NULL"} {
                foreach iterm [$tie_net getITerms] {
                    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] \
                        && [llength [$tie_net getITerms]] == 1} {
                        odb::dbInst_destroy [$iterm getInst]
                    }
                }
                if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
                    odb::dbNet_destroy $tie_net
                }
            }

            set previous [port_net "scan_in\[$chain\]"]
            foreach inst $flops_of_chain {
                connect_net [$inst findITerm SCD] $previous
                connect_net [$inst findITerm SCE] $enable_net
                set previous [[$inst findITerm Q] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                    [$inst findITerm Q] connect $previous
                }
            }
            $out_bterm connect $previous
            puts [format "SCAN chain %d clock %s flops %d" $chain $clock [llength $flops_of_chain]]
        }
    }
}
