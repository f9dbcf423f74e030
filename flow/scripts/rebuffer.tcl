# ============================================================================
# rebuffer.tcl
# Removal of long rebuffer chains after repair
# ============================================================================

# Rebuffering strings dozens of buffers at one spot on single paths, which
# cost nothing there and several nanoseconds once legalization spreads them.
# Chains of four or more are removed, and the caller repairs the paths by
# sizing only.
proc rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set run {}
        set current $inst
        while {[string match rebuffer* [$current getName]] && [llength $run] < 1000} {
            set net [[$current findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                break
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            lappend run [$current getName]
            if {[llength $loads] != 1} {
                break
            }
            set current [[lindex $loads 0] getInst]
        }
        if {[llength $run] >= 4} {
            lappend names {*}$run
        }
    }
    return [lsort -unique $names]
}
proc remove_rebuffer_chains {} {
    set chained [rebuffer_chains]
    puts "REPAIR rebuffer chain cells removed: [llength $chained]"
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
    }
}
