# ============================================================================
# flat_parasitics.tcl
# Both levels' parasitics at sign-off's corner scaling
# ============================================================================

# Sign-off's own extraction is taken where it is newer than the routed
# database. Otherwise the database is extracted here with the flow's rules,
# and the capacitance is scaled as sign-off scales it (C_UNIT 1.12 PF at
# slow, 0.88 PF at fast, resistance unchanged).

source flow/scripts/hillas_open.tcl
set check_name FLAT
source [file join [file dirname [info script]] flat_open.tcl]
set build_dir $flow_build
file mkdir $flat_dir

set signoff_dir(hillas_tile) [setting SIGNOFF_TILE $flow_build/signoff_tile]
set signoff_dir(hillas_top)  [setting SIGNOFF_TOP [file dirname $flow_build]/signoff/hillas_top]
set extraction(slow) slow_1p08V_125C
set extraction(fast) fast_1p32V_m40C
set scale(slow)      1.12
set scale(fast)      0.88

proc scaled_copy {source target factor} {
    set in [open $source r]
    set out [open $target w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
            puts $out "*C_UNIT $factor PF"
            break
        }
        puts $out $line
    }
    if {[eof $in]} {
        error "$source has no C_UNIT 1 PF line"
    }
    fcopy $in $out
    close $in
    close $out
}

set level    [setting FLAT_LEVEL hillas_top]
set database [need $flow_build/$level/6_final.odb]

# Sign-off's extraction where it is fresh
set fresh 1
foreach corner {slow fast} {
    set spef $signoff_dir($level)/parasitics/$extraction($corner).spef
    if {![file readable $spef] || [file mtime $spef] < [file mtime $database]} {
        set fresh 0
    }
}
if {$fresh} {
    foreach corner {slow fast} {
        set target $flat_dir/${level}_$corner.spef
        file delete $target
        file link -symbolic $target [file normalize $signoff_dir($level)/parasitics/$extraction($corner).spef]
    }
    puts "FLAT PARASITICS $level sign-off $signoff_dir($level)/parasitics"
    exit 0
}

# Own extraction
read_physical_views $level
read_db $database
set nominal $flat_dir/$level.spef
extract_routed $nominal
foreach corner {slow fast} {
    set target $flat_dir/${level}_$corner.spef
    file delete $target
    scaled_copy $nominal $target $scale($corner)
}
puts "FLAT PARASITICS $level extracted from $database"
