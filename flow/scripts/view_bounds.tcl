# ============================================================================
# view_bounds.tcl
# Early output arcs and input slew tables of the tile view
# ============================================================================

# Sourced by views_tile.tcl once write_timing_model has written model_lib,
# in the same session and corner. The model's output arcs and input checks
# are measured afresh here, and view_lib is the model with them in place.

set clock_slews {0.0 0.1 0.2}
set check_slews {0.02 0.1 0.25 0.5 0.8 1.2 1.7 2.5}
set clock_port  [get_ports clk]

# ----------------------------------------------------------------------------
# Model as written
# ----------------------------------------------------------------------------
# Each pin's direction, timing types and load index are read back, so that
# only the arcs that write_timing_model found are replaced.
set file [open $model_lib r]
set lib_lines [split [read -nonewline $file] "\n"]
close $file

set lib_arcs  {}
set lib_loads {}
set pin ""
foreach line $lib_lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set type ""
    } elseif {$pin ne "" && [regexp {^\s*timing_type : (\w+);} $line -> type]} {
        dict lappend lib_arcs $pin $type
    } elseif {$pin ne "" && $type eq "rising_edge" && ![dict exists $lib_loads $pin]
              && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
        dict set lib_loads $pin [split [string map {" " ""} $index] ,]
    }
}
foreach {pin types} $lib_arcs {
    foreach type $types {
        if {$type ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
            error "view_bounds: $pin has a $type arc, which is not measured here"
        }
    }
}

# ----------------------------------------------------------------------------
# Clock-to-output delays
# ----------------------------------------------------------------------------
# write_timing_model gives each output the late delay only, and the top
# would use it for hold too. Late and early arrivals are measured at every
# load of the model's table and at each clock slew of clock_slews, since
# the view is otherwise written with an ideal slew at the clock pin. The
# timer keeps a port's old load until the parasitics are read again, so
# they are read after each set_load.
set outputs [all_outputs]
set loads [lsort -real -unique [concat {*}[dict values $lib_loads]]]
foreach load $loads {
    set_load $load $outputs
    read_routed_parasitics $view_spef
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_port
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min
        foreach port $outputs {
            set name [get_full_name $port]
            if {![dict exists $lib_loads $name] || $load ni [dict get $lib_loads $name]} {
                continue
            }
            set pin [sta::get_port_pin $port]
            foreach side {max min} {
                foreach edge {rise fall} {
                    lappend output_delay($name,$side,$edge,$clock_slew) [get_property $pin arrival_${side}_$edge]
                    lappend output_slew($name,$side,$edge,$clock_slew)  [get_property $pin slew_${side}_$edge]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Input checks against the input slew
# ----------------------------------------------------------------------------
# The model's checks are scalars at the sharp slew of the SDC's driving
# cell, while the top drives some tile inputs with slews near 2 ns. The
# checks are measured at each slew of check_slews from an ideal launch clock
# of the core period, with the specification's 5 % OCV in place: the top
# derates the model's delay arcs but not its checks, so the checks carry the
# tile's own share. The driving cell can't be taken off a port, so each slew
# is set on the input's loads, widened by the slew the port wire adds there.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_clock_uncertainty -setup 0.0 [get_clocks clk]
set_clock_uncertainty -hold  0.0 [get_clocks clk]
set period [get_property [get_clocks clk] period]

set checked {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $lib_arcs $name] && [lsearch -regexp [dict get $lib_arcs $name] {^(setup|hold)_}] >= 0} {
        lappend checked $port
    }
}

# The SDC's own input delays are out of the way for this measurement only.
# A pin's slack can carry a reconvergence credit taken from another launch,
# and no launch here has a clock path, so that credit is switched off.
create_clock -name view_launch -period $period
sta::set_crpr_enabled 0
set_false_path -from [get_clocks clk] -through $checked
set_input_delay 0.0 -clock view_launch -add_delay $checked
sta::worst_slack_cmd max

set widening {}
foreach port $checked {
    set port_pin [sta::get_port_pin $port]
    set connected [$port_pin connected_pin_iterator]
    while {[$connected has_next]} {
        set pin [$connected next]
        if {![$pin is_load] || ![$pin is_leaf]} {
            continue
        }
        foreach edge {rise fall} {
            set at_port [get_property $port_pin slew_max_$edge]
            set at_load [get_property $pin slew_max_$edge]
            dict set widening [get_full_name $port] $pin $edge \
                [expr {max(0.0, $at_load * $at_load - $at_port * $at_port)}]
        }
    }
    $connected finish
}

foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach slew $check_slews {
        dict for {name pins} $widening {
            dict for {pin edges} $pins {
                foreach edge {rise fall} {
                    set_assigned_transition -$edge [expr {sqrt($slew * $slew + [dict get $edges $edge])}] $pin
                }
            }
        }
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min
        foreach port $checked {
            set name [get_full_name $port]
            set pin [sta::get_port_pin $port]
            foreach edge {rise fall} {
                set setup [get_property $pin slack_max_$edge]
                set hold  [get_property $pin slack_min_$edge]
                lappend input_check($name,setup,$edge,$clock_slew) [expr {$setup eq "INF" ? "INF" : $period - $setup}]
                lappend input_check($name,hold,$edge,$clock_slew)  [expr {$hold  eq "INF" ? "INF" : -$hold}]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Model rewritten
# ----------------------------------------------------------------------------
# Rows run over the clock slews, columns over the loads or input slews.
proc table_text {indent group template columns name} {
    global clock_slews
    upvar 1 $name table
    set rows {}
    foreach clock_slew $clock_slews {
        lappend rows "\"[join [lmap value $table($clock_slew) {format %.5f $value}] ,]\""
    }
    return [list "$indent$group\($template\) \{" \
        "$indent  index_1(\"[join $clock_slews ", "]\");" \
        "$indent  index_2(\"$columns\");" \
        "$indent  values([join $rows ", \\\n$indent         "]);" \
        "${indent}\}"]
}

proc measured {name pin sides {edges {rise fall}}} {
    global clock_slews
    upvar 1 $name table
    foreach side $sides {
        foreach edge $edges {
            foreach clock_slew $clock_slews {
                if {![info exists table($pin,$side,$edge,$clock_slew)]
                        || "INF" in $table($pin,$side,$edge,$clock_slew)} {
                    return 0
                }
            }
        }
    }
    return 1
}

# One measured table, by clock slew
proc clock_rows {name pin side edge} {
    global clock_slews
    upvar 1 $name table
    foreach clock_slew $clock_slews {
        set found($clock_slew) $table($pin,$side,$edge,$clock_slew)
    }
    return [array get found]
}

set check_index [join $check_slews ", "]
set templates   1
set text        {}
set group       {}
set depth       0
set pin         ""
set kept        0
foreach line $lib_lines {
    set opening [regexp -all {\{} $line]
    set closing [regexp -all {\}} $line]

    # Templates ahead of the first bus type or the cell
    if {$templates && [regexp {^  (type|cell) \(} $line]} {
        lappend text "  lu_table_template(clock_load) \{" "    variable_1 : input_net_transition;" \
            "    variable_2 : total_output_net_capacitance;" "    index_1(\"[join $clock_slews ", "]\");" \
            "    index_2(\"[join [lindex [dict values $lib_loads] 0] ", "]\");" "  \}"
        lappend text "  lu_table_template(clock_data_slew) \{" "    variable_1 : related_pin_transition;" \
            "    variable_2 : constrained_pin_transition;" "    index_1(\"[join $clock_slews ", "]\");" \
            "    index_2(\"$check_index\");" "  \}"
        set templates 0
    }

    if {$pin eq "" && [regexp {^(\s*)pin\("([^"]+)"\)} $line -> pin_indent pin]} {
        set pin_depth $depth
    } elseif {$pin ne "" && ![llength $group] && [regexp {^(\s*)timing\(\) \{} $line -> indent]} {
        set group_depth $depth
    }

    if {$pin eq "" || (![llength $group] && ![regexp {^\s*timing\(\) \{} $line])} {
        lappend text $line
        incr depth [expr {$opening - $closing}]
        # The checks hold only over the slews that were measured.
        if {$pin ne "" && [info exists input_check($pin,setup,rise,[lindex $clock_slews 0])]
                && [regexp {^\s*direction : input;} $line]} {
            lappend text "$pin_indent  max_transition : [lindex $check_slews end];"
        }
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
        }
        continue
    }

    lappend group $line
    incr depth [expr {$opening - $closing}]
    if {$depth > $group_depth} {
        continue
    }

    # One timing group of the pin, replaced where it was measured
    set body [join $group "\n"]
    regexp {timing_type : (\w+);} $body -> type
    set check [string map {_rising ""} $type]

    # A reset keeps its single edge, since its assertion has no check.
    set edges [regexp -all -inline {(?:rise|fall)(?=_constraint)} $body]
    set inner "$indent  "
    if {$type eq "rising_edge" && [measured output_delay $pin {max min}]} {
        regexp {cell_rise\(\w+\) \{\s*index_1\("([^"]+)"\)} $body -> load_index
        foreach side {max min} {
            lappend text "${indent}timing() \{" "${inner}related_pin : \"clk\";" "${inner}timing_type : rising_edge;"
            # A second group on the same arc needs a condition of its own, or
            # the reader keeps only one of the two.
            if {$side eq "min"} {
                lappend text "${inner}sdf_cond : \"early\";"
            }
            foreach edge {rise fall} {
                array set values [clock_rows output_delay $pin $side $edge]
                lappend text {*}[table_text $inner cell_$edge clock_load $load_index values]
                array set values [clock_rows output_slew $pin $side $edge]
                lappend text {*}[table_text $inner ${edge}_transition clock_load $load_index values]
            }
            lappend text "${indent}\}"
        }
    } elseif {$type in {setup_rising hold_rising} && [measured input_check $pin $check $edges]} {
        lappend text "${indent}timing() \{" "${inner}related_pin : \"clk\";" "${inner}timing_type : $type;"
        foreach edge $edges {
            array set values [clock_rows input_check $pin $check $edge]
            lappend text {*}[table_text $inner ${edge}_constraint clock_data_slew $check_index values]
        }
        lappend text "${indent}\}"
    } else {
        lappend text {*}$group
        if {$type ni {min_clock_tree_path max_clock_tree_path}} {
            incr kept
        }
    }
    set group {}
    if {$depth <= $pin_depth} {
        set pin ""
    }
}

set file [open $view_lib w]
puts $file [join $text "\n"]
close $file
file delete $model_lib
puts "VIEW bounds $corner outputs [llength [array names output_delay *,max,rise,[lindex $clock_slews 0]]] inputs [llength $checked] arcs kept $kept"
