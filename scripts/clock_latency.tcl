# ============================================================================
# clock_latency.tcl
# Clock latency and skew, flat and tile alone
# ============================================================================

set check_name CLOCKS
source [file join [file dirname [info script]] flat_open.tcl]

set scope  [setting CLOCK_SCOPE flat]
set corner [setting CLOCK_CORNER slow]
if {$scope ni {flat tile} || $corner ni {slow fast}} {
    fail "scope $scope corner $corner"
}

# Specification limits (ns)
set root_latency_limit 4.6
set root_skew_limit    0.8
set tile_latency_limit 2.0
set tile_skew_limit    0.5

if {$scope eq "flat"} {
    set tiles [open_top flat $corner]
} else {
    open_tile $corner
}

# A bad input, such as a slowed clock buffer, is applied here.
set extra [setting CLOCK_EXTRA ""]
if {$extra ne ""} {
    source [need $extra]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Latency is the clock arrival at each register's active edge, midway
# between early and late, as ::clock_arrival::measure gives it. It counts
# the clock pin of every flip-flop and SRAM of the top and of all six tiles,
# and no clock gate. In the flat view a tile's own latency counts from the
# driver of its clock pin, so the top's wire to the pin is included. Alone,
# the tile counts from its clock port, which has no driver.
proc arrival {pin clock} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock]} {
        fail "no clock $clock at [get_full_name $pin]"
    }
    return [expr {[lindex [dict values [dict get $found $clock]] 0] * 1e9}]
}

set srams 0
proc latencies {clock} {
    global srams
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        fail "clock $clock reaches no register"
    }
    set times {}
    set srams 0
    dict for {pin corners} $pins {
        dict set times [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e9}]
        if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
            incr srams
        }
    }
    return $times
}

set misses {}
proc judge {label times offset latency_limit skew_limit} {
    global misses scope corner
    set values [lmap {pin time} $times {expr {$time - $offset}}]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set skew [expr {$latest - $earliest}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set last_pin ""
    set first_pin ""
    foreach {pin time} $times {
        if {$time - $offset == $latest} {
            set last_pin $pin
        }
        if {$time - $offset == $earliest} {
            set first_pin $pin
        }
    }
    puts [format "CLOCKS %s %s %-10s pins %6d  latency %.3f to %.3f ns (mean %.3f)  skew %.3f ns  latest %s" \
        $scope $corner $label [llength $values] $earliest $latest $mean $skew $last_pin]
    if {$latest > $latency_limit} {
        lappend misses [format "%s latency %.3f ns over %.1f" $label $latest $latency_limit]
    }
    if {$skew > $skew_limit} {
        lappend misses [format "%s skew %.3f ns over %.1f" $label $skew $skew_limit]
    }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
if {$scope eq "flat"} {
    foreach clock [lsort [lmap object [get_clocks *] {get_name $object}]] {
        set times [latencies $clock]
        puts "CLOCKS $scope $corner $clock SRAM clock pins $srams"
        judge $clock $times 0.0 $root_latency_limit $root_skew_limit

        foreach tile $tiles {
            set name [get_full_name $tile]
            set inside [dict filter $times key $name/*]
            if {![dict size $inside]} {
                continue
            }
            set driver {}
            foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]]] {
                if {[$pin is_driver]} {
                    set driver $pin
                }
            }
            if {$driver eq ""} {
                fail "no driver on $name/clk"
            }
            judge $name $inside [arrival $driver $clock] $tile_latency_limit $tile_skew_limit
        }
    }
} else {
    set port [sta::get_port_pin [get_ports clk]]
    judge hillas_tile [latencies clk] [arrival $port clk] $tile_latency_limit $tile_skew_limit
}

if {[llength $misses]} {
    fail "$scope $corner: [join $misses {, }]"
}
puts "CLOCKS PASS $scope $corner"
