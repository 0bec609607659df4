# Clock trunks down to their pins, after the last ECO round (see flow/trunk_access.tcl)

source flow/load.tcl
set out $::env(LEVEL_DIR)
read_db $out/5_5_eco_setup.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/settings.tcl
source flow/padding.tcl
source $::env(PLACE_SETTINGS)
source $::env(ROUTE_SETTINGS)
source flow/trunk_access.tcl

set result [trunk_access_repair $::env(TRUNK_CLOCK_PORTS) $::env(CLOCK_TRUNK_LAYERS) $::env(TRUNK_ACCESS_TRIES) \
    $::env(TRUNK_ACCESS_REACH) $::env(TRUNK_PIN_ACCESS) $out/5_6_trunks_drc.rpt]
lassign $result moved routed left
set log [open $out/5_6_trunks.txt w]
puts $log "$::env(DESIGN): trunk access on [join $::env(TRUNK_CLOCK_PORTS) {, }], pins within $::env(TRUNK_PIN_ACCESS) um"
puts $log "cells moved: [llength $moved] [join $moved { }]"
puts $log "nets routed anew: [llength $routed]"
puts $log "trunk nets with pieces left: $left"
close $log

if {![llength $routed]} {
    # Nothing to mend: the database stays as it was, byte for byte
    file copy -force $out/5_5_eco_setup.odb $out/5_6_trunks.odb
    # The copy keeps the input's date, which would leave the stage out of date for make
    file mtime $out/5_6_trunks.odb [clock seconds]
} else {
    check_placement
    write_db $out/5_6_trunks.odb
}
