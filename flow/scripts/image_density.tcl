# ============================================================================
# image_density.tcl
# Placement density picture of the top's strip
# ============================================================================

source flow/scripts/hillas_sizes.tcl
set level hillas_top
set stage $::env(STAGE)
set build [expr {[info exists ::env(IMAGE_BUILD)] ? $::env(IMAGE_BUILD) : "build/flow"}]
read_db $build/$level/$stage.odb
set ::image_file [file normalize runs/${level}_strip_density.png]

# The heat map bins are 20 um, about five rows, so that single rows of
# crowded cells show without the picture turning to noise.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 20
    gui::set_heatmap Placement GridY 20
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    gui::zoom_to 0 0 $top_width [expr {$strip_height + 20}]
    save_image -width 1600 -area [list 0 0 $top_width [expr {$strip_height + 20}]] $::image_file
} false
