# ============================================================================
# strip_guides.tcl
# Placement regions of the strip's modules in data-flow order
# ============================================================================

# The committed place.tcl does not source this. It was sourced ahead of
# global_placement in the experiment of the run record Module regions for
# the top's strip, which found no variant better than the unguided placement.
foreach {name value} {guide_core 0 guide_utilization 0.60 guide_channel_rows 3} {
    if {![info exists $name]} {
        set $name $value
    }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc guide_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}
proc guide_um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc snap_rows {value} {
    global row_height
    return [expr {ceil($value / $row_height - 1e-6) * $row_height}]
}
proc snap_sites {value} {
    global site_width
    return [expr {round($value / $site_width) * $site_width}]
}

# ----------------------------------------------------------------------------
# Module of every strip cell
# ----------------------------------------------------------------------------
# Named cells take the module of their instance path. The core reset
# synchronizer goes with the register file to the clock pins, the
# configuration side of the register port to the west edge.
proc guide_module {name} {
    if {[regexp {^u_(feeder|collector)_(\d+)\.} $name -> kind index]} {
        return ${kind}_$index
    }
    if {[regexp {^u_results\.u_solve\.} $name]} {
        return solve
    }
    if {[regexp {^u_(results|framer)\.} $name]} {
        return results
    }
    if {[regexp {^u_outbuf\.} $name]} {
        return outbuf
    }
    if {[regexp {^u_(regport_cfg|regport_core|reset_cfg)\.} $name]} {
        return port
    }
    if {[regexp {^u_(regfile|reset_core|reset_core_sync)\.} $name]} {
        return regfile
    }
    if {[regexp {^u_sram_cal_(\d+)\.} $name -> index]} {
        return calibration_$index
    }
    return ""
}

set movable {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    lappend movable $inst
    set module($inst) [guide_module [$inst getName]]
}

# Synthesis leaves most gates unnamed. Each one joins the module that most
# of its neighbours on nets of at most 40 pins belong to, pass by pass, so
# a module grows outwards from its registers. Wide nets (clocks, resets,
# scan enable) would pull every gate to one module and are skipped.
set net_limit 40
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $net_limit} {
        continue
    }
    set members {}
    foreach iterm $iterms {
        lappend members [$iterm getInst]
    }
    set members [lsort -unique $members]
    set net_members($net) $members
    foreach inst $members {
        lappend inst_nets($inst) $net
    }
}

set pending {}
foreach inst $movable {
    if {$module($inst) eq ""} {
        lappend pending $inst
    }
}
for {set pass 0} {$pass < 30 && [llength $pending] > 0} {incr pass} {
    set found {}
    set waiting {}
    foreach inst $pending {
        array unset votes
        if {[info exists inst_nets($inst)]} {
            foreach net $inst_nets($inst) {
                set weight [expr {1.0 / ([llength $net_members($net)] - 1)}]
                foreach other $net_members($net) {
                    if {[info exists module($other)] && $module($other) ne ""} {
                        set label $module($other)
                        set votes($label) [expr {([info exists votes($label)] ? $votes($label) : 0) + $weight}]
                    }
                }
            }
        }
        set best ""
        set best_weight 0
        foreach {label weight} [array get votes] {
            if {$weight > $best_weight || ($weight == $best_weight && [string compare $label $best] < 0)} {
                set best $label
                set best_weight $weight
            }
        }
        if {$best eq ""} {
            lappend waiting $inst
        } else {
            lappend found $inst $best
        }
    }
    foreach {inst label} $found {
        set module($inst) $label
    }
    if {[llength $found] == 0} {
        break
    }
    set pending $waiting
}

# Tie cells of a tile's pins join the collector stage under that tile,
# those of an SRAM's pins the SRAM's wrapper and those of the top's ports
# the region at that port's edge. Gates left over follow their neighbours
# on any net.
set free {}
foreach inst $pending {
    array unset votes
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[regexp {^u_tile_(\d+)$} [$neighbour getName] -> index]} {
                set label collector_$index
            } elseif {[[$neighbour getMaster] isBlock] && [guide_module [$neighbour getName]] ne ""} {
                set label [guide_module [$neighbour getName]]
            } elseif {[info exists module($neighbour)] && $module($neighbour) ne ""} {
                set label $module($neighbour)
            } else {
                continue
            }
            set votes($label) [expr {([info exists votes($label)] ? $votes($label) : 0) + 1}]
        }
    }
    set best ""
    set best_count 0
    foreach {label tally} [array get votes] {
        if {$tally > $best_count} {
            set best $label
            set best_count $tally
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$best ne "" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach bterm [$net getBTerms] {
            set best [expr {[guide_um [[$bterm getBBox] xCenter]] < $top_width / 2 ? "port" : "results"}]
        }
    }
    if {$best eq ""} {
        lappend free $inst
        set module($inst) free
    } else {
        set module($inst) $best
    }
}

set modules {}
foreach inst $movable {
    set label $module($inst)
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![info exists module_area($label)]} {
        set module_area($label) 0.0
        set module_cells($label) 0
        lappend modules $label
    }
    set module_area($label) [expr {$module_area($label) + $area}]
    incr module_cells($label)
}
puts [format "GUIDE assignment passes %d, cells by any net %d, cells left free %d" \
    $pass [llength $pending] [llength $free]]

# ----------------------------------------------------------------------------
# Floorplan objects
# ----------------------------------------------------------------------------
# Tiles and SRAMs are read from the database and sorted west to east, the
# order in which the floorplan numbers them.
set tile_boxes {}
set cal_boxes {}
set out_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set entry [list [guide_um [$box xMin]] [guide_um [$box yMin]] [guide_um [$box xMax]] [guide_um [$box yMax]]]
    if {$master eq "hillas_tile"} {
        lappend tile_boxes $entry
    } elseif {$master eq $sram_master} {
        if {[string match *sram_cal_* [$inst getName]]} {
            lappend cal_boxes $entry
        } else {
            lappend out_boxes $entry
        }
    }
}
set tile_boxes [lsort -real -index 0 $tile_boxes]
set cal_boxes  [lsort -real -index 0 $cal_boxes]
set sram_boxes [lsort -real -index 0 [concat $cal_boxes $out_boxes]]
set out_boxes  [lsort -real -index 0 $out_boxes]
if {[llength $tile_boxes] != $tile_count || [llength $sram_boxes] != $sram_count} {
    error "strip guides found [llength $tile_boxes] tiles and [llength $sram_boxes] SRAMs"
}

# The logic band runs from the SRAMs' halo to the free row under the tiles.
set sram_top  [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]
set band_low  [snap_rows [expr {$sram_top + $sram_halo}]]
set band_high [expr {[lindex $tile_boxes 0 1] - $row_height}]
set channel   [expr {$guide_channel_rows * $row_height}]

# Each stripe's wave pins, and the clock pins, sit in one SRAM gap. The
# gap's pocket runs between the halos of the two SRAMs around the pins'
# mean position.
proc pins_center {names} {
    global block
    set sum 0.0
    foreach name $names {
        set pin [[$block findBTerm $name] getBBox]
        set sum [expr {$sum + [guide_um [$pin xCenter]]}]
    }
    return [expr {$sum / [llength $names]}]
}
proc gap_pocket {center} {
    global sram_boxes sram_halo band_low
    set west 0.0
    set east 1e9
    foreach box $sram_boxes {
        if {[lindex $box 2] <= $center} {
            set west [expr {max($west, [lindex $box 2] + $sram_halo)}]
        }
        if {[lindex $box 0] >= $center} {
            set east [expr {min($east, [lindex $box 0] - $sram_halo)}]
        }
    }
    return [list [snap_sites $west] 0.0 [snap_sites $east] $band_low]
}

# ----------------------------------------------------------------------------
# Region shapes
# ----------------------------------------------------------------------------
# Every region is one rectangle, because global placement spreads a group
# over the bounding box of its region's boundaries. Each is sized for its
# cells at the guide utilization, and the regions are kept apart by
# channels. Global placement keeps every other cell out of a region, so
# the channels and the rest of the strip hold the free cells.
set guides {}
proc add_guide {label box} {
    global guides guide_box
    lappend guides $label
    set guide_box($label) $box
}
proc box_area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0) * ($y1 - $y0)}]
}
proc needed_area {label} {
    global module_area guide_utilization
    return [expr {$module_area($label) / $guide_utilization}]
}

# Feeders in the SRAM gap of their wave pins, under their tiles, and the
# register file beside the clock pins in the middle of the strip
for {set stripe 0} {$stripe < $tile_count} {incr stripe} {
    set names {}
    for {set bit [expr {72 * $stripe}]} {$bit < 72 * ($stripe + 1)} {incr bit} {
        lappend names "wave_tdata\[$bit\]"
    }
    add_guide feeder_$stripe [gap_pocket [pins_center $names]]
}
add_guide regfile [gap_pocket [pins_center {clk rst_n}]]

# Calibration SRAM wrappers along the pins of their SRAMs, because every
# read is captured there
set middle_low $band_low
for {set stripe 0} {$stripe < $tile_count} {incr stripe} {
    lassign [lindex $cal_boxes $stripe] x0 - x1 -
    set height [snap_rows [expr {[needed_area calibration_$stripe] / ($x1 - $x0)}]]
    add_guide calibration_$stripe [list $x0 $band_low $x1 [expr {$band_low + $height}]]
    set middle_low [expr {max($middle_low, $band_low + $height + $channel)}]
}

# Register port and reset synchronizers at the west end, beside their
# pins, up to the first collector stage where that stage is guided
set port_high $band_high
if {$guide_core} {
    lassign [lindex $tile_boxes 0] x0 - x1 -
    set port_high [expr {$band_high - [snap_rows [expr {[needed_area collector_0] / ($x1 - $x0)}]] - $channel}]
}
set port_width [snap_sites [expr {[needed_area port] / ($port_high - $middle_low)}]]
add_guide port [list 0.0 $middle_low $port_width $port_high]

# ----------------------------------------------------------------------------
# Core logic
# ----------------------------------------------------------------------------
# By default the collector stages, the output buffer control, the sums
# register and the solve share one region over the rest of the band, and
# the placer arranges them. With guide_core set each gets its own region,
# which leaves the solve only a thin band below the collector stages.
# Global placement diverged whenever cells were left outside every region,
# so none is.
if {!$guide_core} {
    set core_area 0.0
    foreach label $modules {
        if {$label ni $guides} {
            set core_area [expr {$core_area + $module_area($label)}]
            set guide_of($label) core
        }
    }
    set module_area(core) $core_area
    set module_cells(core) 0
    foreach label [array names guide_of] {
        incr module_cells(core) $module_cells($label)
    }
    add_guide core [list [snap_sites [expr {$port_width + $channel}]] $middle_low $top_width $band_high]
} else {
    # Output buffer control along the pins of the two survivor SRAMs
    set outbuf_west [snap_sites [expr {[lindex $out_boxes 0 0] - $sram_halo}]]
    set outbuf_high [expr {$band_low + [snap_rows [expr {[needed_area outbuf] / ($top_width - $outbuf_west)}]]}]
    add_guide outbuf [list $outbuf_west $band_low $top_width $outbuf_high]

    # The last collector stage and the sums register with the record framer
    # share the band above the output buffer, the framer at the east edge
    # where the chain comes down from tile 5 and the records leave.
    set east_west  [lindex $tile_boxes end 0]
    set east_low   [expr {$outbuf_high + $channel}]
    set east_width [expr {$top_width - $east_west - $channel}]
    set last       [expr {$tile_count - 1}]
    set collector_width [snap_sites [expr {$east_width * $module_area(collector_$last)
        / ($module_area(collector_$last) + $module_area(results))}]]
    set collector_low($last) $east_low
    add_guide collector_$last [list $east_west $east_low [expr {$east_west + $collector_width}] $band_high]
    add_guide results [list [expr {$east_west + $collector_width + $channel}] $east_low $top_width $band_high]

    # The other collector stages under the survivor pins of their tiles, from
    # the top of the band
    for {set stripe 0} {$stripe < $last} {incr stripe} {
        lassign [lindex $tile_boxes $stripe] x0 - x1 -
        set height [snap_rows [expr {[needed_area collector_$stripe] / ($x1 - $x0)}]]
        set collector_low($stripe) [expr {$band_high - $height}]
        add_guide collector_$stripe [list $x0 $collector_low($stripe) $x1 $band_high]
    }

    # The solve sits below the collector stages, west of the output buffer,
    # and grows west until its cells fit under the lowest stage it spans.
    set solve_east [expr {$outbuf_west - $channel}]
    set solve_low  $middle_low
    set solve_high $band_high
    set solve_west $solve_east
    for {set stripe [expr {$last - 1}]} {$stripe >= 0} {incr stripe -1} {
        lassign [lindex $tile_boxes $stripe] x0 - x1 -
        if {$x0 >= $solve_east} {
            continue
        }
        set solve_high [expr {min($solve_high, $collector_low($stripe) - $channel)}]
        set solve_west [snap_sites [expr {$solve_east - [needed_area solve] / ($solve_high - $solve_low)}]]
        if {$solve_west >= $x0 - $channel} {
            break
        }
    }
    if {$solve_west < $port_width + $channel} {
        error "strip guides leave no room for the solve"
    }
    add_guide solve [list $solve_west $solve_low $solve_east $solve_high]
}

# ----------------------------------------------------------------------------
# Regions and groups
# ----------------------------------------------------------------------------
# A region created by odb is INCLUSIVE. Each has exactly one group, because
# global placement gives every group the whole area of its region.
foreach label $guides {
    set region [odb::dbRegion_create $block guide_$label]
    lassign $guide_box($label) x0 y0 x1 y1
    odb::dbBox_create $region [guide_dbu $x0] [guide_dbu $y0] [guide_dbu $x1] [guide_dbu $y1]
    set group [odb::dbGroup_create $block guide_$label]
    $region addGroup $group
    set guide_group($label) $group
    set region_area [box_area $guide_box($label)]
    puts [format "GUIDE %-12s cells %6d area %8.0f um2 region %8.0f um2 utilization %.2f (%.1f %.1f %.1f %.1f)" \
        $label $module_cells($label) $module_area($label) $region_area \
        [expr {$module_area($label) / max($region_area, 1.0)}] {*}$guide_box($label)]
}

# Group members
foreach label $guides {
    set guide_of($label) $label
}
set unguided 0
foreach inst $movable {
    set label $module($inst)
    if {[info exists guide_of($label)]} {
        $guide_group($guide_of($label)) addInst $inst
    } else {
        incr unguided
    }
}
if {$unguided} {
    error "strip guides left $unguided cells outside every region"
}

# Timing-driven global placement does not support regions: its buffers
# go to the unguided area only, and its repair stopped on a net of the
# guided strip in both its virtual and its kept passes (RSZ-2008, wire
# step options empty). The guided placement is driven by wirelength, and
# the repair after it works on the guided placement as usual.
set guide_placement_options {}

# Global placement subtracts every placement blockage of the die from each
# region's own area, which made the regions' target densities negative and
# the placement diverge (GPL-0305). The blockages are lifted while the
# regions exist and put back unchanged before any legalization.
set lifted_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        continue
    }
    set box [$blockage getBBox]
    lappend lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$blockage isSoft] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
}
puts "GUIDE placement blockages lifted: [llength $lifted_blockages]"

# ----------------------------------------------------------------------------
# Removal after global placement
# ----------------------------------------------------------------------------
# Repair buffers, the clock tree and later legalization see no regions, so
# no cell is pushed out of a module's area on its way to a legal site.
proc remove_strip_guides {} {
    global lifted_blockages
    set block [ord::get_db_block]
    foreach entry $lifted_blockages {
        lassign $entry x0 y0 x1 y1 soft density
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        if {$soft} {
            $blockage setSoft
        }
        $blockage setMaxDensity $density
    }
    foreach group [$block getGroups] {
        if {[string match guide_* [$group getName]]} {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
    }
    foreach region [$block getRegions] {
        if {[string match guide_* [$region getName]]} {
            odb::dbRegion_destroy $region
        }
    }
    set grouped 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} {
            incr grouped
        }
    }
    if {$grouped} {
        error "$grouped cells still belong to a strip guide"
    }
    puts "GUIDE regions removed and [llength $lifted_blockages] blockages restored after global placement"
}
