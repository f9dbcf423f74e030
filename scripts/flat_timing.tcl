# ============================================================================
# flat_timing.tcl
# Tile-port slack of the top at one corner
# ============================================================================

set check_name FLAT
source [file join [file dirname [info script]] flat_open.tcl]

set view   [setting FLAT_VIEW flat]
set corner [setting FLAT_CORNER slow]
if {$view ni {flat model} || $corner ni {slow fast}} {
    fail "view $view corner $corner"
}

# Port budgets count from the register nearest the mean clock arrival. With
# the tiles as their views, as the top's sign-off reads them, that mean is
# over the top's own registers; flat, it would take in every tile register
# and move. The model session writes the registers that it chose, and the
# flat session reads them back, so that both time the same budgets (run
# model before flat at each corner).
set reference_file $flat_dir/model_$corner.reference
if {$view eq "flat"} {
    set file [open [need $reference_file] r]
    set names [read -nonewline $file]
    close $file
    if {[dict size $names] != 2 || ![dict exists $names clk] || ![dict exists $names cfg_clk]} {
        fail "$reference_file does not name the references of clk and cfg_clk"
    }
    dict for {clock name} $names {
        set ::port_reference($clock) $name
    }
} else {
    file delete $reference_file
}
set tiles [open_top $view $corner]
if {$view eq "model"} {
    set names {}
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock label
        if {[dict exists $names $clock]} {
            fail "two port references chosen for $clock"
        }
        dict set names $clock [get_full_name $::clock_arrival::chosen($key)]
    }
    if {[dict size $names] != 2} {
        fail "port references chosen for [dict keys $names], not clk and cfg_clk"
    }
    set file [open $reference_file w]
    puts $file $names
    close $file
}
dict for {clock name} $names {
    puts "FLAT REFERENCE $view $corner $clock $name"
}

# A pin's slack can carry a reconvergence credit taken from another launch,
# up to 0.3 ns at slow, so both views are read without that credit.
sta::set_crpr_enabled 0

# ----------------------------------------------------------------------------
# Slack through each tile pin
# ----------------------------------------------------------------------------
# A pin's own slack is the worst path through it. In the flat view a tile
# pin is hierarchical and has no vertex, so an input takes the worst of its
# loads inside the tile and an output the worst of its loads outside it.
proc worst {pins property} {
    set slack INF
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value ne "INF" && ($slack eq "INF" || $value < $slack)} {
            set slack $value
        }
    }
    return $slack
}

proc far_side {pin tile} {
    set prefix [get_full_name $tile]/
    set inside [expr {[get_property $pin direction] eq "input"}]
    set found {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_load] || !([$other is_leaf] || [$other is_top_level_port])} {
            continue
        }
        if {[string equal -length [string length $prefix] $prefix [get_full_name $other]] == $inside} {
            lappend found $other
        }
    }
    $connected finish
    return $found
}

set table $flat_dir/${view}_$corner.txt
set file [open $table w]
set count 0
set worst_pin(max) {INF {}}
set worst_pin(min) {INF {}}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        if {$view eq "flat"} {
            set ends [far_side $pin $tile]
        } else {
            set ends [list $pin]
        }
        if {![llength $ends] || [sta::is_clock [lindex $ends 0]]} {
            continue
        }
        set slack(max) [worst $ends slack_max]
        set slack(min) [worst $ends slack_min]
        foreach side {max min} {
            set least [lindex $worst_pin($side) 0]
            if {$slack($side) ne "INF" && ($least eq "INF" || $slack($side) < $least)} {
                set worst_pin($side) [list $slack($side) $pin]
            }
        }
        puts $file [format "%-40s %-6s %12s %12s" [get_full_name $pin] [get_property $pin direction] \
            $slack(max) $slack(min)]
        incr count
    }
}
close $file
puts "FLAT TABLE $view $corner pins $count file $table"

# Worst setup and hold path through a tile pin
set report $flat_dir/${view}_$corner.rpt
file delete $report
foreach side {max min} {
    set pin [lindex $worst_pin($side) 1]
    if {$pin ne ""} {
        report_checks -through $pin -path_delay $side -format full_clock_expanded \
            -fields {slew cap} -digits 3 >> $report
    }
}
