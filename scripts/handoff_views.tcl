# ============================================================================
# handoff_views.tcl
# Supply-pin netlist and abstract of one routed level
# ============================================================================

set check_name HANDOFF_VIEWS
source [file join [file dirname [info script]] handoff_open.tcl]

set level  [choice HANDOFF_LEVEL hillas_top {hillas_tile hillas_top}]
set outdir [setting HANDOFF_OUT build/flow/handoff/$level]
set_thread_count [setting THREADS 1]

read_db [need $flow_build/$level/6_final.odb]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "database holds [$block getName], not $level"
}
file mkdir $outdir

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------
write_verilog -include_pwr_gnd $outdir/${level}_pg.v
puts "HANDOFF_VIEWS $level netlist with supply pins"

if {$level ne "hillas_top"} {
    exit 0
}

# ----------------------------------------------------------------------------
# Macro abstracts against their LEF
# ----------------------------------------------------------------------------
# The top database keeps the masters that it was built on. Each must match
# the tile's current LEF and the kit's SRAM LEF, shape for shape, or the top
# and its abstract rest on an outdated tile.
proc master_shapes {master} {
    set shapes {}
    lappend shapes [list size [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list pin [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        lappend shapes [list obstruction [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

set reference [odb::dbDatabase_create]
odb::read_lef $reference [need $platform_dir/lef/sg13g2_tech.lef]
set lef_files [list [need $flow_build/hillas_tile/hillas_tile.lef] [need $sram_dir/lef/$sram_master.lef]]
foreach {name file} [list hillas_tile [lindex $lef_files 0] $sram_master [lindex $lef_files 1]] {
    set library [odb::read_lef $reference $file]
    if {$library eq "NULL" || [set master [$library findMaster $name]] eq "NULL"} {
        fail "$file holds no macro $name"
    }
    set built [[ord::get_db] findMaster $name]
    if {$built eq "NULL"} {
        fail "the top database has no master $name"
    }
    set expected [master_shapes $master]
    set found    [master_shapes $built]
    if {$expected ne $found} {
        set missing 0
        foreach shape $expected {
            if {$shape ni $found} {
                incr missing
            }
        }
        set extra [expr {[llength $found] - [llength $expected] + $missing}]
        fail "master $name in the top database differs from $file ($missing shapes missing, $extra extra)"
    }
    puts "HANDOFF_VIEWS master $name matches $file ([llength $found] shapes)"
}

# ----------------------------------------------------------------------------
# Top abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $outdir/$level.lef
puts "HANDOFF_VIEWS $level abstract"
