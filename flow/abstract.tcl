# Views of a block for the level above: the abstract, and one timing model a session

source flow/load.tcl
set out $::env(LEVEL_DIR)
set stage $::env(VIEWS_FROM)
read_db $out/$stage.odb
set corner $::env(SIGNOFF_CORNER)

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
}

# The model is written without the SDC's driving cells, which would count a port
# buffer into every arc. A block past its clock tree brings the tree's latency, and a
# routed one its extracted wires.
set ::env(SDC_FOR_MODEL) 1
if {$stage eq "3_place"} {
    read_sdc $::env(SDC)
    source flow/settings.tcl
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    source flow/settings.tcl
    switch -- $stage {
        4_cts { estimate_parasitics -placement }
        6_final { read_spef $out/final/$::env(DESIGN).spef }
        default { estimate_parasitics -global_routing }
    }
}
write_timing_model -library_name $::env(DESIGN)_$corner $out/$::env(DESIGN)_$corner.lib
