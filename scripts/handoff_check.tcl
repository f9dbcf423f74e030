# ============================================================================
# handoff_check.tcl
# Timing of one hand-off set in a fresh session
# ============================================================================

set check_name HANDOFF_CHECK
source [file join [file dirname [info script]] handoff_open.tcl]

set handoff [setting HANDOFF_DIR build/flow/handoff]
set level   [choice HANDOFF_LEVEL hillas_top {hillas_tile hillas_top}]
set mode    [choice HANDOFF_MODE func {func shift}]
set corner  [choice HANDOFF_CORNER slow {slow typ fast}]
set label   "$level $mode $corner"
catch {sta::set_thread_count [setting THREADS 1]}

# HANDOFF_SDC names another constraint file, for the failing case.
set folder    $handoff/$level
set netlist   [need $folder/$level.v]
set spef      [need $folder/${level}_$corner.spef]
set sdc       [need [setting HANDOFF_SDC $folder/${level}_${mode}_$corner.sdc]]
set libraries [corner_libraries $level $corner $handoff/hillas_tile/hillas_tile_$corner.lib]

# ----------------------------------------------------------------------------
# Hand-off views only
# ----------------------------------------------------------------------------
foreach library $libraries {
    read_liberty [need $library]
}
read_verilog $netlist
link_design $level

# Every message of the parasitics and the SDC read is kept, and a warning
# fails like an error.
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set messages [string trim [sta::redirect_string_end]]
if {$failed || [regexp -line {^(Warning|Error).*$} $messages line]} {
    puts $messages
    fail "$label: $spef: [expr {$failed ? $message : $line}]"
}

sta::redirect_string_begin
set failed [catch {strict_queries [list read_sdc $sdc]} message]
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
    puts $messages
}
if {$failed} {
    fail "$label: $sdc: $message"
}
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    fail "$label: $sdc: $line"
}
if {![llength [all_clocks]]} {
    fail "$label: $sdc defines no clock"
}

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# A driver whose net reaches no load (the tree's dummy loads) has nothing to
# annotate. Every other unannotated driver is a net without parasitics. A
# port's net is found by the port's name, since the timer gives a top-level
# pin no net; a port without such a net counts as loaded.
proc driven_net {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return [get_nets -quiet -of_objects $pin]
    }
    if {[get_ports -quiet $name] eq ""} {
        fail "$::label: unparsed annotation line '$name'"
    }
    return [get_nets -quiet $name]
}

proc has_loads {name} {
    set net [driven_net $name]
    if {$net eq ""} {
        return [expr {[get_ports -quiet $name] ne ""}]
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] in {input inout}} {
            return 1
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] in {output inout}} {
            return 1
        }
    }
    return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
    fail "$label: unparsed annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    if {[has_loads $name]} {
        lappend unannotated $name
    }
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
    fail "$label: $partial partially unannotated nets"
}
puts "HANDOFF_CHECK $label annotation: $drivers unannotated drivers, [llength $unannotated] of them with loads"
if {[llength $unannotated]} {
    fail "$label: [llength $unannotated] nets without parasitics, first [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------------
# Worst setup and hold
# ----------------------------------------------------------------------------
proc worst_path {side} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc failing_endpoints {side} {
    set ends {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max -1e-6] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    return [llength [lsort -unique $ends]]
}

set setup [worst_path max]
set hold  [worst_path min]
if {$setup eq "" || $hold eq ""} {
    fail "$label: no timed path"
}
puts [format "HANDOFF_CHECK %-22s setup %+.4f ns at %s" $label {*}$setup]
puts [format "HANDOFF_CHECK %-22s hold  %+.4f ns at %s" $label {*}$hold]
puts "HANDOFF_CHECK $label endpoints below zero: [failing_endpoints max] setup, [failing_endpoints min] hold"
puts "HANDOFF_CHECK $label read"
