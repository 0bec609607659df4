# Floorplan: outline, scan flops, macros, pins, taps and power grid

source flow/load.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
source flow/scan.tcl

set out $::env(LEVEL_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Design facts for the outline and pin plan
set cells_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        lappend macros [format "\{\"name\": \"%s\", \"master\": \"%s\", \"width\": %.3f, \"height\": %.3f\}" \
            [$inst getName] [$master getName] $width $height]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
        set width [expr {[$master getWidth] / double($dbu)}]
    }
    set cells_area [expr {$cells_area + $width * $height}]
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [format "\{\"name\": \"%s\", \"direction\": \"%s\"\}" [$bterm getName] [$bterm getIoType]]
}
set tap [[ord::get_db] findMaster $::env(TAP_CELL)]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(SITE)]
set facts [open $out/floorplan_facts.json w]
puts $facts "\{\"design\": \"$::env(DESIGN)\","
puts $facts [format { "cells_area": %.3f, "site_width": %.3f, "row_height": %.3f, "tap_width": %.3f,} \
    $cells_area [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}] \
    [expr {[$tap getWidth] / double($dbu)}]]
puts $facts " \"macros\": \[[join $macros {, }]\],"
puts $facts " \"ports\": \[[join $ports ",\n  "]\]\}"
close $facts

# Outline and pin plan
exec python3 flow/floorplan.py $out/floorplan_facts.json $out >@ stdout
source $out/outline.tcl
source $::env(TRACKS_FILE)
source flow/settings.tcl

swap_scan_flops
read_sdc $::env(SDC)

source flow/macros.tcl
suppress_message PPL 70
source $out/pins.tcl

# Taps, with rows cut around the macros
# The rows stop one row further from a macro's top and bottom than the halo. With rows
# right at the halo, the first supply rail beside a memory row lay on the ends of the M5
# straps and got no via, so it was fed along 200 um of M1 and M2 and dropped 10.7 mV
# (1.5% of the supply).
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(ROW_HALO_X) -halo_width_y [expr {$::env(MACRO_HALO) + 0.27}]

source flow/pdn.tcl
if {$::env(RESERVED_LAYER) ne ""} { source flow/tracks.tcl }
if {[info exists ::env(MARGIN_ROWS)] && $::env(MARGIN_ROWS)} {
    source flow/margins.tcl
    margin_rows_stash
}

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
