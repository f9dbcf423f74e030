# ============================================================================
# image.tcl
# Small layout picture of a placed level
# ============================================================================

set level $::env(LEVEL)
set stage $::env(STAGE)
read_db build/flow/$level/$stage.odb
set ::image_file [file normalize runs/${level}_[dict get {3_place place 6_final route} $stage].png]

# The viewer starts for the picture only and closes again. The placed
# picture shows cell outlines, the routed one every routing layer with the
# signal wires and the supply grid.
set ::routed [expr {$stage eq "6_final"}]
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible $::routed
    gui::set_display_controls "Layers/Metal1" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Signal" visible $::routed
    gui::set_display_controls "Nets/Power" visible $::routed
    gui::set_display_controls "Nets/Ground" visible $::routed
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::fit
    save_image -width 800 $::image_file
} false
