# ============================================================================
# pin_table.tcl
# Outline and pin tables of one routed level for the integration notes
# ============================================================================

set check_name PIN_TABLE
source [file join [file dirname [info script]] handoff_open.tcl]

set level  [choice PIN_LEVEL hillas_top {hillas_tile hillas_top}]
set output [setting PIN_OUT doc/integration_$level.rst]
set_thread_count [setting THREADS 1]

# PIN_INPUT names a DEF instead of the routed database, for the failing case.
set database [need [setting PIN_INPUT $flow_build/$level/6_final.odb]]
if {[file extension $database] eq ".def"} {
    read_lef [need $platform_dir/lef/sg13g2_tech.lef]
    read_def $database
} else {
    read_db $database
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------
# Edges that a pin box reaches. A box in a corner belongs to the edge that
# it is thinner across, and a strap that runs from one edge to the opposite
# one reaches both.
proc edges_of {box} {
    global die_x die_y
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set vertical {}
    set horizontal {}
    if {[$box yMin] <= 0} {
        lappend vertical south
    }
    if {[$box yMax] >= $die_y} {
        lappend vertical north
    }
    if {[$box xMin] <= 0} {
        lappend horizontal west
    }
    if {[$box xMax] >= $die_x} {
        lappend horizontal east
    }
    if {[llength $vertical] == 1 && [llength $horizontal] == 1} {
        return [expr {$width < $height ? $horizontal : $vertical}]
    }
    if {[llength $vertical] == 2 && [llength $horizontal] == 2} {
        fail "pin box [$box xMin] [$box yMin] [$box xMax] [$box yMax] covers the die"
    }
    return [concat $vertical $horizontal]
}

# Track of a pin centre on its layer: the pitch and the number of pitches
# from the die origin. Pins off their layer's tracks fail.
proc track_of {layer edge centre} {
    global block
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "no tracks on [$layer getName]"
    }
    if {$edge in {south north}} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    if {($centre - $origin) % $step} {
        fail "pin centre [um $centre] um on [$layer getName] is off its tracks (origin [um $origin], pitch [um $step])"
    }
    return [list $step [expr {$centre / $step}]]
}

# Signal pins: name, edge, layer, centre, width, track pitch, track,
# direction. Supply pins: one entry for each net, edge, layer and centre.
set signal_pins {}
set supply_pins {}
set directions {INPUT in OUTPUT out INOUT inout}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set reached [edges_of $box]
            if {!$supply && [llength $reached] != 1} {
                fail "pin $name reaches edges {$reached}"
            }
            foreach edge $reached {
                if {$edge in {south north}} {
                    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                    set width  [expr {[$box xMax] - [$box xMin]}]
                } else {
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                    set width  [expr {[$box yMax] - [$box yMin]}]
                }
                if {$supply} {
                    dict set supply_pins [list $name $edge [$layer getName] $centre] $width
                } else {
                    lassign [track_of $layer $edge $centre] pitch track
                    lappend signal_pins [list $name $edge [$layer getName] $centre $width $pitch $track \
                        [dict get $directions [$bterm getIoType]]]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Runs of pins
# ----------------------------------------------------------------------------
# Consecutive bits of one bus on one layer make one row, whatever their
# spacing. The abstract gives every pin's exact position.
proc bus_split {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name {}]
}

proc pin_runs {pins} {
    set runs {}
    set run {}
    foreach pin $pins {
        lassign [bus_split [lindex $pin 0]] base bit
        if {[llength $run]} {
            lassign [bus_split [lindex $run end 0]] last_base last_bit
            set joins [expr {$base eq $last_base && $bit ne "" && [lindex $pin 2] eq [lindex $run end 2]}]
            if {$joins && [llength $run] > 1} {
                set order [expr {$last_bit - [lindex [bus_split [lindex $run end-1 0]] 1]}]
                set joins [expr {$bit - $last_bit == $order}]
            } elseif {$joins} {
                set joins [expr {abs($bit - $last_bit) == 1}]
            }
            if {!$joins} {
                lappend runs $run
                set run {}
            }
        }
        lappend run $pin
    }
    if {[llength $run]} {
        lappend runs $run
    }
    return $runs
}

proc run_row {run} {
    lassign [lindex $run 0] name edge layer centre width pitch track direction
    if {[llength $run] == 1} {
        return [list "``$name``" $direction $layer [um $centre] "" $track]
    }
    set last [lindex $run end]
    lassign [bus_split $name] base first_bit
    set steps {}
    for {set index 1} {$index < [llength $run]} {incr index} {
        lappend steps [expr {[lindex $run $index 3] - [lindex $run $index-1 3]}]
    }
    set steps [lsort -integer -unique $steps]
    set spacing [um [lindex $steps 0]]
    if {[llength $steps] > 1} {
        set spacing "$spacing to [um [lindex $steps end]]"
    }
    return [list "``$base\[$first_bit:[lindex [bus_split [lindex $last 0]] 1]\]``" $direction $layer \
        "[um $centre] to [um [lindex $last 3]]" $spacing "$track to [lindex $last 6]"]
}

# ----------------------------------------------------------------------------
# Table text
# ----------------------------------------------------------------------------
proc simple_table {heads rows} {
    set widths {}
    foreach head $heads {
        lappend widths [string length $head]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    lappend lines [string trimright [join [lmap head $heads width $widths {format %-*s $width $head}] "  "]]
    lappend lines $rule
    foreach row $rows {
        lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

set text {}
lappend text ".. Generated by scripts/pin_table.tcl from $database"
lappend text ".. (make handoff-doc). Do not edit by hand."
lappend text ""

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set rows [list \
    [list Die "[um $die_x] x [um $die_y]" [format %.0f [expr {double($die_x) * $die_y / $dbu / $dbu}]] \
        [format %.2f [expr {double($die_x) / $die_y}]]] \
    [list Core "[um [expr {[$core xMax] - [$core xMin]}]] x [um [expr {[$core yMax] - [$core yMin]}]]" \
        [format %.0f [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]] ""]]
lappend text "The outline of ``$level`` as routed is listed below (sizes in um, areas in um2)."
lappend text ""
lappend text [simple_table {Outline Size Area Aspect} $rows]
lappend text ""
puts "PIN_TABLE $level die [um $die_x] x [um $die_y] um"

# ----------------------------------------------------------------------------
# Signal pins by edge
# ----------------------------------------------------------------------------
set edges {south east north west}
foreach edge $edges {
    set on_edge [lsort -integer -index 3 [lsearch -exact -all -inline -index 1 $signal_pins $edge]]
    if {![llength $on_edge]} {
        continue
    }
    set rows [lmap run [pin_runs $on_edge] {run_row $run}]
    set along [expr {$edge in {south north} ? "x" : "y"}]
    lappend text "The [llength $on_edge] signal pins of the $edge edge are listed below from the die origin,"
    lappend text "with the pin centre's $along as offset and its track number (offset / track pitch)."
    lappend text ""
    lappend text [simple_table [list Pins Dir Layer "Offset $along (um)" "Spacing (um)" Track] $rows]
    lappend text ""
    puts "PIN_TABLE $level $edge [llength $on_edge] signal pins in [llength $rows] rows"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set rows {}
foreach net {VDD VSS} {
    foreach edge $edges {
        set positions [dict filter $supply_pins script {key width} {
            expr {[lindex $key 0] eq $net && [lindex $key 1] eq $edge}
        }]
        foreach layer [lsort -unique [lmap key [dict keys $positions] {lindex $key 2}]] {
            set centres {}
            set widths {}
            dict for {key width} $positions {
                if {[lindex $key 2] eq $layer} {
                    lappend centres [lindex $key 3]
                    lappend widths [um $width]
                }
            }
            set centres [lsort -integer $centres]
            set steps {}
            for {set index 1} {$index < [llength $centres]} {incr index} {
                dict incr steps [expr {[lindex $centres $index] - [lindex $centres $index-1]}]
            }
            set pitch ""
            if {[dict size $steps]} {
                set pitch [um [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]]
            }
            lappend rows [list $net $edge $layer [llength $centres] [join [lsort -unique -real $widths] ", "] \
                "[um [lindex $centres 0]] to [um [lindex $centres end]]" $pitch]
        }
    }
}
if {[llength $rows]} {
    lappend text "The supply pins are listed below by the edge that they reach. A strap that runs"
    lappend text "across the die reaches both its edges. Widths and offsets are along the edge, and"
    lappend text "the pitch is the most common spacing between neighbouring pins of one net."
    lappend text ""
    lappend text [simple_table {Net Edge Layer Pins "Width (um)" "Offsets (um)" "Pitch (um)"} $rows]
    lappend text ""
}

# ----------------------------------------------------------------------------
# Array rule
# ----------------------------------------------------------------------------
# East pin of each pair named from its west partner, as the tile floorplan
# pairs them.
if {$level eq "hillas_tile"} {
    set pairs 0
    foreach pin [lsearch -exact -all -inline -index 1 $signal_pins west] {
        lassign $pin name edge layer centre
        set partner [string map {west_in east_out west_out east_in chain_in chain_out} $name]
        set match [lsearch -exact -inline -index 0 [lsearch -exact -all -inline -index 1 $signal_pins east] $partner]
        if {$match eq ""} {
            fail "west pin $name has no east partner $partner"
        }
        if {[lindex $match 2] ne $layer || [lindex $match 3] != $centre} {
            fail "west pin $name ($layer at [um $centre]) and $partner ([lindex $match 2] at [um [lindex $match 3]]) differ"
        }
        incr pairs
    }
    set east_count [llength [lsearch -exact -all -index 1 $signal_pins east]]
    if {$east_count != $pairs} {
        fail "$east_count east pins for $pairs west pins"
    }
    lappend text "Each of the $pairs west pins has its east partner on the same layer at the same y, read"
    lappend text "from the routed tile (``west_in`` meets ``east_out``, ``west_out`` meets ``east_in`` and"
    lappend text "``chain_in`` meets ``chain_out`` of the next tile)."
    lappend text ""
    puts "PIN_TABLE $level $pairs east-west pairs aligned"
}

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file [join $text "\n"]
close $file
puts "PIN_TABLE wrote $output"
