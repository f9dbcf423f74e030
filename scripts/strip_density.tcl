# ============================================================================
# strip_density.tcl
# Standard-cell density of the top's strip in bins
# ============================================================================

proc fail {message} {
    puts "STRIP_DENSITY FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
if {![info exists ::env(STRIP_DB)]} {
    fail "STRIP_DB is not set"
}
set input $::env(STRIP_DB)
if {![file isfile $input]} {
    fail "no database at $input"
}
if {[catch {read_db $input} message]} {
    fail "cannot read $input: $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "hillas_tile"} {
        lappend tiles $inst
    } else {
        lappend srams [list [[$inst getBBox] xMin] $inst]
    }
}
if {[llength $srams] == 0} {
    fail "no SRAM in $input"
}
if {[llength $tiles] == 0} {
    fail "no tile in $input"
}

# ----------------------------------------------------------------------------
# Strip and bins
# ----------------------------------------------------------------------------
# The strip is the core below the lowest tile. Bins start at its south-west
# corner, so the last column and row are narrower than 20 um.
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
foreach inst $tiles {
    set y1 [expr {min($y1, [[$inst getBBox] yMin])}]
}
set bin     [expr {20 * $dbu}]
set columns [expr {($x1 - $x0 + $bin - 1) / $bin}]
set rows    [expr {($y1 - $y0 + $bin - 1) / $bin}]

proc bin_range {low high origin count} {
    global bin
    set first [expr {max(0, ($low - $origin) / $bin)}]
    set last  [expr {min($count - 1, ($high - $origin - 1) / $bin)}]
    return [list $first $last]
}
proc bin_box {column row} {
    global bin x0 y0 x1 y1
    set left   [expr {$x0 + $column * $bin}]
    set bottom [expr {$y0 + $row * $bin}]
    return [list $left $bottom [expr {min($x1, $left + $bin)}] [expr {min($y1, $bottom + $bin)}]]
}
proc clip {box window} {
    lassign $box xl yl xh yh
    lassign $window wl wb wh wt
    set xl [expr {max($xl, $wl)}]
    set yl [expr {max($yl, $wb)}]
    set xh [expr {min($xh, $wh)}]
    set yh [expr {min($yh, $wt)}]
    if {$xl >= $xh || $yl >= $yh} {
        return {}
    }
    return [list $xl $yl $xh $yh]
}
set strip [list $x0 $y0 $x1 $y1]

# ----------------------------------------------------------------------------
# Blocked area
# ----------------------------------------------------------------------------
# Every SRAM, its instance halo if it has one, and every hard placement
# blockage in the strip are taken off the bins' area. The floorplan draws
# the SRAM halos and the keep-out row under the tiles as such blockages.
set blockers {}
foreach entry $srams {
    set inst [lindex $entry 1]
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend blockers [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $blockers {
    set box [clip $box $strip]
    if {$box eq {}} {
        continue
    }
    lassign $box xl yl xh yh
    lassign [bin_range $xl $xh $x0 $columns] first_column last_column
    lassign [bin_range $yl $yh $y0 $rows] first_row last_row
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            lappend blocked($column,$row) [clip $box [bin_box $column $row]]
        }
    }
}

# Blockers overlap (an SRAM lies inside its own halo), so each bin takes
# the area of their union.
proc union_area {boxes} {
    set edges {}
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set area 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box xl yl xh yh
            if {$xl <= $left && $xh >= $right} {
                lappend spans [list $yl $yh]
            }
        }
        set covered 0
        set top -1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            set low [expr {max($low, $top)}]
            if {$high > $low} {
                incr covered [expr {$high - $low}]
                set top $high
            }
        }
        incr area [expr {$covered * ($right - $left)}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------
# Logic, buffers, clock buffers, clock gates, hold delays and ties are
# counted. Fillers and antenna diodes are not, and the flow places no tap
# or decap cells.
set counted 0
set excluded 0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    if {[$master isFiller] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr excluded
        continue
    }
    set box [$inst getBBox]
    set box [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $strip]
    if {$box eq {}} {
        incr outside
        continue
    }
    incr counted
    lassign $box xl yl xh yh
    lassign [bin_range $xl $xh $x0 $columns] first_column last_column
    lassign [bin_range $yl $yh $y0 $rows] first_row last_row
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            lassign [clip $box [bin_box $column $row]] part_left part_bottom part_right part_top
            if {![info exists cell_area($column,$row)]} {
                set cell_area($column,$row) 0
            }
            incr cell_area($column,$row) [expr {($part_right - $part_left) * ($part_top - $part_bottom)}]
        }
    }
}
if {$counted == 0} {
    fail "no standard cells in the strip of $input"
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# A bin belongs to the region that holds its center. The west quarter is
# taken first, then the SRAM gaps: the columns between neighboring SRAMs,
# up to the SRAMs' north edge.
set west_edge [expr {$x0 + ($x1 - $x0) / 4}]
set gap_top   $y0
set gaps      {}
set previous  {}
foreach entry [lsort -integer -index 0 $srams] {
    set box [[lindex $entry 1] getBBox]
    set gap_top [expr {max($gap_top, [$box yMax])}]
    if {$previous ne {} && [$box xMin] > $previous} {
        lappend gaps [list $previous [$box xMin]]
    }
    set previous [$box xMax]
}

proc region {x y} {
    global west_edge gap_top gaps
    if {$x < $west_edge} {
        return west
    }
    if {$y < $gap_top} {
        foreach gap $gaps {
            if {$x >= [lindex $gap 0] && $x < [lindex $gap 1]} {
                return gaps
            }
        }
    }
    return rest
}

# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------
set regions {strip west gaps rest}
foreach name $regions {
    set bins($name) 0
    set free($name) 0
    set cells($name) 0
    set shares($name) {0 0 0 0 0}
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lassign [bin_box $column $row] left bottom right top
        set area [expr {($right - $left) * ($top - $bottom)}]
        if {[info exists blocked($column,$row)]} {
            set area [expr {$area - [union_area $blocked($column,$row)]}]
        }
        if {$area <= 0} {
            continue
        }
        set used [expr {[info exists cell_area($column,$row)] ? $cell_area($column,$row) : 0}]
        set band [expr {min(4, int(5.0 * $used / $area))}]
        foreach name [list strip [region [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]] {
            incr bins($name)
            incr free($name) $area
            incr cells($name) $used
            lset shares($name) $band [expr {[lindex $shares($name) $band] + $area}]
        }
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set square [expr {double($dbu) * $dbu}]
puts [format "STRIP_DENSITY layout %s strip_um %.2f %.2f %.2f %.2f bin_um 20 srams %d tiles %d" \
    $input [um $x0] [um $y0] [um $x1] [um $y1] [llength $srams] [llength $tiles]]
puts [format "STRIP_DENSITY regions west_below_x_um %.2f gaps %d gap_below_y_um %.2f" \
    [um $west_edge] [llength $gaps] [um $gap_top]]
puts [format "STRIP_DENSITY cells counted %d outside_strip %d excluded %d" $counted $outside $excluded]
foreach name $regions {
    if {$free($name) == 0} {
        fail "no free area in region $name"
    }
    set line [format "STRIP_DENSITY %-5s bins %4d free_um2 %9.0f cell_um2 %9.0f mean %5.1f" \
        $name $bins($name) [expr {$free($name) / $square}] [expr {$cells($name) / $square}] \
        [expr {100.0 * $cells($name) / $free($name)}]]
    foreach label {lt20 20_40 40_60 60_80 ge80} share $shares($name) {
        append line [format " %s %5.1f" $label [expr {100.0 * $share / $free($name)}]]
    }
    puts $line
}
