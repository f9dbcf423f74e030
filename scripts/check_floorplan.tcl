# ============================================================================
# check_floorplan.tcl
# Placed layout against the floorplan and scan targets
# ============================================================================

source flow/scripts/hillas_sizes.tcl
set level $::env(LEVEL)
set input $::env(INPUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

proc result {name ok detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
if {[file extension $input] eq ".def"} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc near {a b} {
    return [expr {abs($a - $b) < 0.0015}]
}
proc multiple {value step} {
    set count [expr {$value / $step}]
    return [expr {abs($count - round($count)) < 1e-6}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set width  [um [$die dx]]
set height [um [$die dy]]
if {$level eq "hillas_tile"} {
    set planned [list $tile_width $tile_height]
} else {
    set planned [list $top_width $top_height]
}
result outline [expr {[near $width [lindex $planned 0]] && [near $height [lindex $planned 1]]
    && [multiple $width $site_width] && [multiple $height $row_height]}] \
    [format "%.2f x %.2f um, planned %.2f x %.2f" $width $height {*}$planned]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set tile_area  0.0
set cells      {}
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[$master getName] eq "hillas_tile"} {
            set tile_area [expr {$tile_area + $area}]
        } else {
            set macro_area [expr {$macro_area + $area}]
        }
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set own_area [expr {[um [$core dx]] * [um [$core dy]] - $tile_area}]
set utilization [expr {$own_area > 0 ? 100.0 * ($cell_area + $macro_area) / $own_area : 0}]
set target [expr {$level eq "hillas_tile" ? $tile_utilization : $top_utilization}]
result utilization [expr {abs($utilization - $target) <= 4.0}] \
    [format "%.1f %% of %.0f um2 (target %.0f %% within 4 points)" $utilization $own_area $target]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The flow's signal layers must end where the specification's limits end,
# and every signal pin must lie on them.
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply
set tech [ord::get_db_tech]
set top_signal [lindex $signal_layers($level) 1]
set top_supply [lindex $supply_layers($level) 1]
result layer_settings [expr {$top_signal eq $limit_layer && $top_supply eq $limit_supply}] \
    "signals to $top_signal, grid to $top_supply; limits $limit_layer and $limit_supply"

set top_number [[$tech findLayer $top_signal] getRoutingLevel]
set stray {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$type eq "POWER" || $type eq "GROUND"} {
                if {$level eq "hillas_tile" && [$layer getName] ne "Metal5"} {
                    lappend stray [$bterm getName]
                }
            } elseif {[$layer getRoutingLevel] > $top_number} {
                lappend stray [$bterm getName]
            }
        }
    }
}
result pin_layers [expr {[llength $stray] == 0}] "[llength $stray] pins off their layers [lrange $stray 0 4]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_place {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$box getTechLayer] getName]]
}
proc pin_edge {place} {
    global width height
    lassign $place x y
    if {$y < 1.0} { return south }
    if {$y > $height - 1.0} { return north }
    if {$x < 1.0} { return west }
    if {$x > $width - 1.0} { return east }
    return inside
}

if {$level eq "hillas_tile"} {
    set sides {
        south {clk rst_n tile_index* feed_* thr_* surv_* scan_*}
        west  {west_in_* west_out_* chain_in_*}
        east  {east_in_* east_out_* chain_out_*}
    }
} else {
    set sides {
        south {clk rst_n wave_*}
        east  {hillas_* pix_*}
        west  {cfg_clk cfg_rst_n reg_* scan_* test_mode}
    }
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    incr checked
    set place [pin_place $name]
    if {$wanted eq "" || $place eq "" || [pin_edge $place] ne $wanted} {
        lappend misplaced $name
    }
}
result pin_sides [expr {$checked > 0 && [llength $misplaced] == 0}] \
    "$checked pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

if {$level eq "hillas_tile"} {
    # Each east pin meets the neighbour's west pin at the same y on Metal3
    set pairs {west_in east_out west_out east_in chain_in chain_out}
    set broken {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach {west east} $pairs {
            if {[string match ${west}_* $name]} {
                incr count
                set partner [string map [list $west $east] $name]
                set a [pin_place $name]
                set b [pin_place $partner]
                if {$a eq "" || $b eq "" || ![near [lindex $a 1] [lindex $b 1]]
                    || [lindex $a 2] ne "Metal3" || [lindex $b 2] ne "Metal3"} {
                    lappend broken $name
                }
            }
        }
    }
    result edge_pairs [expr {$count > 0 && [llength $broken] == 0}] \
        "$count pairs, [llength $broken] not on one Metal3 track [lrange $broken 0 3]"
    set clock [pin_place clk]
    result clock_pin [expr {$clock ne "" && abs([lindex $clock 0] - $width / 2) < 0.05 * $width}] \
        "clk at $clock"
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
if {$level eq "hillas_top"} {
    set tile_boxes {}
    set sram_boxes {}
    set wrong {}
    foreach inst $macros {
        set box [$inst getBBox]
        set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {[[$inst getMaster] getName] eq "hillas_tile"} {
            if {[$inst getOrient] ne "R0" || ![near [lindex $rect 3] $height]} {
                lappend wrong [$inst getName]
            }
            lappend tile_boxes $rect
        } else {
            if {[$inst getOrient] ne "MX" || ![near [lindex $rect 1] [um [$core yMin]]]} {
                lappend wrong [$inst getName]
            }
            lappend sram_boxes [list {*}$rect [$inst getName]]
        }
    }
    result macro_orientation [expr {[llength $wrong] == 0 && [llength $tile_boxes] == $tile_count
        && [llength $sram_boxes] == $sram_count}] \
        "[llength $tile_boxes] tiles R0 at the north edge, [llength $sram_boxes] SRAMs MX at the south edge, wrong: $wrong"

    set tile_boxes [lsort -real -index 0 $tile_boxes]
    set channels {}
    set pitches {}
    for {set index 1} {$index < [llength $tile_boxes]} {incr index} {
        lappend channels [expr {[lindex $tile_boxes $index 0] - [lindex $tile_boxes [expr {$index - 1}] 2]}]
        lappend pitches  [expr {[lindex $tile_boxes $index 0] - [lindex $tile_boxes [expr {$index - 1}] 0]}]
    }
    set pitch_ok 1
    foreach pitch $pitches channel $channels {
        if {![multiple $pitch $track_x] || ![multiple $pitch $strap_pitch] || $channel > $channel_limit || $channel < 0} {
            set pitch_ok 0
        }
    }
    set channels [lsort -unique [lmap value $channels {format %.2f $value}]]
set pitches  [lsort -unique [lmap value $pitches {format %.2f $value}]]
result tile_row $pitch_ok "channels $channels um (at most $channel_limit), pitch $pitches um"

    set sram_boxes [lsort -real -index 0 $sram_boxes]
    set order [lmap entry $sram_boxes {lindex $entry 4}]
    set order_ok [expr {[llength $order] == $sram_count}]
    for {set index 0} {$index < 6 && $order_ok} {incr index} {
        if {![string match "*cal_$index*" [lindex $order $index]]} {
            set order_ok 0
        }
    }
    result sram_order $order_ok "west to east: [lmap name $order {lindex [split $name .] 0}]"

    # No cell in a channel, under a tile or inside an SRAM halo
    set keepouts {}
    foreach index [lrange [lsort -integer [lsearch -all $tile_boxes *]] 1 end] {
        set left [lindex $tile_boxes [expr {$index - 1}]]
        set right [lindex $tile_boxes $index]
        lappend keepouts [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $right 3]]
    }
    foreach box $sram_boxes {
        lassign $box x0 y0 x1 y1
        lappend keepouts [list [expr {$x0 - $sram_halo + 0.01}] $y0 [expr {$x1 + $sram_halo - 0.01}] [expr {$y1 + $sram_halo - 0.01}]]
    }
    set intruders 0
    foreach inst $cells {
        set box [$inst getBBox]
        set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        foreach keepout $keepouts {
            if {[overlaps $rect $keepout]} {
                incr intruders
                break
            }
        }
    }
    result keepouts [expr {$intruders == 0}] "$intruders cells in channels or SRAM halos"

    # Stream pins in the SRAM gaps
    set blocked 0
    foreach bterm [$block getBTerms] {
        if {![string match wave_* [$bterm getName]] && [$bterm getName] ni {clk rst_n}} {
            continue
        }
        set place [pin_place [$bterm getName]]
        foreach box $sram_boxes {
            if {[lindex $place 0] > [lindex $box 0] - $sram_halo && [lindex $place 0] < [lindex $box 2] + $sram_halo} {
                incr blocked
            }
        }
    }
    result south_pins_in_gaps [expr {$blocked == 0}] "$blocked south pins behind an SRAM"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through the scan data pins to
# its scan_out port. Clock roots are traced through buffers and gates.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {A CLK} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set next $candidate
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# The next scan data pin or the chain's scan_out port, through the buffers
# that repair placed on the way.
proc scan_successor {net out_name} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $out_name} {
                    return [list "" 1]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list $inst 0]
                }
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend further $output
                    }
                }
            }
        }
        set nets $further
    }
    return [list "" 0]
}

set scan_flops {}
set gates 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        dict set scan_flops [$inst getName] 0
    }
    if {[string match sg13g2_*df* $name] && ![string match sg13g2_sdf* $name]} {
        dict set scan_flops [$inst getName] -1
    }
    if {$name eq "sg13g2_slgcp_1"} {
        incr gates
    }
}
set planned_chains [dict get {hillas_tile {0 1} hillas_top {12 13 14 15}} $level]
set traced 0
set mixed {}
set bad_ends {}
foreach chain $planned_chains {
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
        continue
    }
    set net [$in_bterm getNet]
    set roots {}
    set length 0
    set last ""
    set ended 0
    while {$length <= [dict size $scan_flops]} {
        lassign [scan_successor $net "scan_out\[$chain\]"] next ended
        if {$next eq "" || $ended} {
            break
        }
        dict set scan_flops [$next getName] 1
        lappend roots [clock_root [$next findITerm CLK]]
        set last [$next getName]
        incr length
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {$ended && $length > 0} {
        incr traced
        if {[llength [lsort -unique $roots]] != 1} {
            lappend mixed $chain
        }
        if {[string match *first_stage* $last]} {
            lappend bad_ends $chain
        }
    }
}
set plain 0
set unchained 0
dict for {name state} $scan_flops {
    if {$state == -1} { incr plain }
    if {$state == 0} { incr unchained }
}
result scan_flops [expr {[dict size $scan_flops] > 0 && $plain == 0}] \
    "[dict size $scan_flops] flops, $plain without scan"
result scan_chains [expr {$traced == [llength $planned_chains] && $unchained == 0}] \
    "$traced of [llength $planned_chains] chains traced to scan_out, $unchained scan flops on no chain"
result scan_clocks [expr {$traced > 0 && [llength $mixed] == 0 && [llength $bad_ends] == 0}] \
    "chains mixing clocks: [llength $mixed], ending on a first synchronizer stage: [llength $bad_ends]"

set netlist build/flow/$level/1_2_yosys.v
if {[file exists $netlist]} {
    set synthesized [regexp -all {sg13g2_slgcp_1 } [read [open $netlist]]]
} else {
    set synthesized -1
}
result clock_gates [expr {$synthesized >= 0 && $gates == $synthesized}] "$gates placed, $synthesized synthesized"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "FLOORPLAN FAIL $level: $failures checks failed"
    exit 1
}
puts "FLOORPLAN PASS $level"
