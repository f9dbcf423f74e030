# ============================================================================
# flat_compare.tcl
# Tile models against flat timing on tile pins
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flat_dir [setting FLAT_DIR build/flat]
set corners  [setting FLAT_CORNERS {slow fast}]
set detail   $flat_dir/flat_compare.txt

# Specification limit between the model and flat slack (ns)
set limit 0.100

proc read_table {path} {
    if {![file readable $path]} {
        puts "FLAT FAIL missing $path"
        exit 1
    }
    set rows {}
    set file [open $path r]
    while {[gets $file line] >= 0} {
        lassign $line pin direction setup hold
        dict set rows $pin [list $setup $hold]
    }
    close $file
    if {![dict size $rows]} {
        puts "FLAT FAIL $path is empty"
        exit 1
    }
    return $rows
}

proc show {value} {
    if {$value eq "INF"} {
        return "none"
    }
    return [format "%.3f" $value]
}

# ----------------------------------------------------------------------------
# Pairing
# ----------------------------------------------------------------------------
# Every tile pin that either view times is paired, for setup and hold at
# each corner. A pin that only one view times counts as a failure, and so
# does a flat slack below zero on a tile crossing.
set compared 0
set over {}
set unmatched {}
set negative {}
set worst_difference 0.0
set worst_label "none"
set lines {}

foreach corner $corners {
    set flat  [read_table $flat_dir/flat_$corner.txt]
    set model [read_table $flat_dir/model_$corner.txt]
    foreach check {setup hold} index {0 1} {
        set count 0
        set largest 0.0
        set largest_pin none
        set least INF
        set least_pin none
        foreach pin [lsort [dict keys $flat]] {
            set flat_slack [lindex [dict get $flat $pin] $index]
            set model_slack INF
            if {[dict exists $model $pin]} {
                set model_slack [lindex [dict get $model $pin] $index]
            }
            if {$flat_slack eq "INF" && $model_slack eq "INF"} {
                continue
            }
            set label "$check $corner $pin flat [show $flat_slack] model [show $model_slack]"
            if {$flat_slack eq "INF" || $model_slack eq "INF"} {
                lappend unmatched $label
                continue
            }
            incr count
            set difference [expr {$model_slack - $flat_slack}]
            lappend lines [list $difference $label]
            if {abs($difference) > $limit} {
                lappend over $label
            }
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set largest_pin $pin
            }
            if {abs($difference) > abs($worst_difference)} {
                set worst_difference $difference
                set worst_label $label
            }
            if {$least eq "INF" || $flat_slack < $least} {
                set least $flat_slack
                set least_pin $pin
            }
        }
        foreach pin [dict keys $model] {
            if {![dict exists $flat $pin] && [lindex [dict get $model $pin] $index] ne "INF"} {
                lappend unmatched "$check $corner $pin flat none model [show [lindex [dict get $model $pin] $index]]"
            }
        }
        if {$least ne "INF" && $least < 0} {
            lappend negative "$check $corner [show $least] ns at $least_pin"
        }
        incr compared $count
        puts [format "FLAT %-5s %-4s paths %5d  worst difference %+.3f ns at %s  worst flat slack %s ns at %s" \
            $check $corner $count $largest $largest_pin [show $least] $least_pin]
    }
}

# ----------------------------------------------------------------------------
# Detail and verdict
# ----------------------------------------------------------------------------
set file [open $detail w]
puts $file "# model minus flat slack (ns), largest first"
foreach entry [lsort -real -decreasing -index 0 [lmap entry $lines {list [expr {abs([lindex $entry 0])}] {*}$entry}]] {
    lassign $entry size difference label
    puts $file [format "%+8.3f  %s" $difference $label]
}
foreach label $unmatched {
    puts $file "unmatched  $label"
}
close $file

puts [format "FLAT compared %d paths, worst difference %+.3f ns (%s), %d over %.3f ns, %d timed in one view only" \
    $compared $worst_difference $worst_label [llength $over] $limit [llength $unmatched]]
foreach entry $negative {
    puts "FLAT flat slack below zero on a tile crossing: $entry"
}
if {$compared == 0} {
    puts "FLAT FAIL no path compared"
    exit 1
}
if {[llength $over] || [llength $unmatched] || [llength $negative]} {
    puts [format "FLAT FAIL %d of %d paths over %.3f ns, worst %+.3f ns, %d in one view only, %d flat slack misses; see %s" \
        [llength $over] $compared $limit $worst_difference [llength $unmatched] [llength $negative] $detail]
    exit 1
}
puts [format "FLAT PASS %d paths within %.3f ns, worst %+.3f ns" $compared $limit $worst_difference]
