# ============================================================================
# register_slack.tcl
# Placed setup slack into and out of each register group
# ============================================================================

source flow/scripts/hillas_open.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
open_stage $level $stage
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

# Registers are grouped by name with bit and slot indices taken out, so
# that one line stands for one pipeline register of the RTL.
proc group_name {name} {
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    regsub -all {\\} $name {} name
    regsub {_reg$} $name {} name
    regsub {\$.*$} $name {} name
    return $name
}

set count 0
foreach cell [all_registers -edge_triggered] {
    set name [get_full_name $cell]
    set group [group_name $name]
    set slack_in  inf
    set slack_out inf
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {$port ne "D"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $slack_in} {
            set slack_in $slack
        }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $slack_out} {
            set slack_out $slack
        }
    }
    if {![info exists bits($group)]} {
        set bits($group) 0
        set worst_in($group) inf
        set worst_out($group) inf
    }
    incr bits($group)
    if {$slack_in < $worst_in($group)} {
        set worst_in($group) $slack_in
    }
    if {$slack_out < $worst_out($group)} {
        set worst_out($group) $slack_out
    }
    incr count
}
if {$count == 0} {
    puts "REGISTER_SLACK FAIL: no registers"
    exit 1
}

set period [get_property [get_clocks clk] period]
puts [format "%-56s %6s %9s %9s %9s" Register Bits "In (ns)" "Out (ns)" "Sum (ns)"]
foreach group [lsort [array names bits]] {
    set in  $worst_in($group)
    set out $worst_out($group)
    if {$in eq "inf" || $out eq "inf"} {
        set sum "-"
    } else {
        set sum [format %.3f [expr {$in + $out - $period}]]
    }
    set in_text  [expr {$in eq "inf" ? "-" : [format %.3f $in]}]
    set out_text [expr {$out eq "inf" ? "-" : [format %.3f $out]}]
    puts [format "%-56s %6d %9s %9s %9s" $group $bits($group) $in_text $out_text $sum]
}
puts "REGISTER_SLACK PASS $level $stage: $count registers"
