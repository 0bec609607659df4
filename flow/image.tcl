# Picture of a placed or routed level, about 1,400 pixels on its longer side

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] { read_lef $lef }
set routed [expr {$::env(IMAGE_STAGE) eq "6_final"}]
if {$routed} {
    read_def $::env(LEVEL_DIR)/final/$::env(DESIGN).def
} else {
    read_def $::env(LEVEL_DIR)/3_place.def
}
set block [ord::get_db_block]
set die [$block getDieArea]
set longest [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
set picture [file normalize $::env(LEVEL_DIR)/$::env(IMAGE_STAGE).png]

# Cells and macros, and on a routed level the signal wiring without the power grid; the
# display controls need the GUI's own session
gui::show [list apply {{resolution picture routed} {
    gui::fit
    gui::set_display_controls "Layers/*" visible $routed
    gui::set_display_controls "Nets/*" visible $routed
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -resolution $resolution $picture
}} [expr {$longest / 1400.0}] $picture $routed] false
