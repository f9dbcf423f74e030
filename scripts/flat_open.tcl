# ============================================================================
# flat_open.tcl
# Views and parasitics for the hierarchy checks
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "$::check_name FAIL $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        fail "missing $path"
    }
    return $path
}

set flow_build   [setting FLOW_BUILD build/flow]
set flat_dir     [setting FLAT_DIR build/flat]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
catch {sta::set_thread_count [setting FLAT_THREADS 1]}

set stdcell(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram(slow)    $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set sram(fast)    $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# flat_parasitics.tcl leaves both levels' parasitics in FLAT_DIR, scaled as
# sign-off scales them. A copy older than its routed database is refused.
proc parasitics {level corner} {
    global flat_dir flow_build
    set spef [need $flat_dir/${level}_$corner.spef]
    if {[file mtime $spef] < [file mtime [need $flow_build/$level/6_final.odb]]} {
        fail "$spef is older than the $level database"
    }
    return $spef
}

# ----------------------------------------------------------------------------
# Top with its tiles
# ----------------------------------------------------------------------------
# The flat view links every tile from the tile's routed netlist and reads
# the tile's parasitics under each instance. The model view reads the tiles
# as their Liberty model (FLAT_TILE_LIB overrides the model's file).
proc open_top {view corner} {
    global flow_build stdcell sram
    read_liberty [need $stdcell($corner)]
    read_liberty [need $sram($corner)]
    if {$view eq "model"} {
        read_liberty [need [setting FLAT_TILE_LIB $flow_build/hillas_tile/hillas_tile_$corner.lib]]
    } else {
        read_verilog [need $flow_build/hillas_tile/6_final.v]
    }
    read_verilog [need $flow_build/hillas_top/6_final.v]
    link_design hillas_top

    read_spef [parasitics hillas_top $corner]
    set tiles [get_cells -filter "ref_name == hillas_tile"]
    if {[llength $tiles] != 6} {
        fail "[llength $tiles] tile instances found"
    }
    if {$view eq "flat"} {
        set tile_spef [parasitics hillas_tile $corner]
        foreach tile $tiles {
            read_spef -path [get_full_name $tile] $tile_spef
        }
    }

    set ::clock_tree_built 1
    read_sdc [need constraints/hillas_top.func.sdc]
    return $tiles
}

# ----------------------------------------------------------------------------
# Tile alone
# ----------------------------------------------------------------------------
# The tile is read as its views are written, without a driver on the clock,
# so that clock arrivals count from the clock pin.
proc open_tile {corner} {
    global flow_build stdcell
    read_liberty [need $stdcell($corner)]
    read_verilog [need $flow_build/hillas_tile/6_final.v]
    link_design hillas_tile
    read_spef [parasitics hillas_tile $corner]
    set ::timing_view 1
    set ::clock_tree_built 1
    read_sdc [need constraints/hillas_tile.func.sdc]
}
