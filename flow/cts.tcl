# Clock trees: the trees of every clock port, port budgets against the built tree, then
# setup and hold repair at the slow and the fast corner together

source flow/load.tcl
set out $::env(LEVEL_DIR)
read_db $out/3_place.odb
read_sdc $::env(SDC)
source flow/settings.tcl
source flow/padding.tcl
source $::env(PLACE_SETTINGS)
source $::env(CLOCK_SETTINGS)

# Block clock pins
# A block's timing model must come from a database with its own clock tree. Taken from
# placement, the model puts every register of the block on its clock pins (6.5 pF on a
# slice's clk_gated) and no insertion delay. The root gate then drives that load, and the
# tree balances the top's registers against it with a hundred levels of buffers, so the
# stage stops here instead.
if {$::env(DESIGN) eq "mactx_top"} {
    set block_pin_limit 50
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {![get_property $pin is_register_clock]} continue
            set load [get_property [get_property $pin liberty_port] capacitance]
            if {$load > $block_pin_limit} {
                error "cts: [get_full_name $pin] loads its clock with $load fF, over $block_pin_limit fF:\
                    the block's views were written before its clock tree"
            }
        }
    }
}

# Tree
source flow/macro_clock.tcl
set macro_clocks [detach_macro_clocks]

# Clock wires are estimated on the trunk's lower layer: the platform's default value is
# that of the thin layers, about 2.7 times the resistance of M5.
set_wire_rc -clock -layer [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    {*}$cts_options
attach_macro_clocks $macro_clocks

# Port budgets now count from the registers' mean arrival through the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/4_cts_skew.txt
report_clock_latency > $out/4_cts_latency.txt

# Repair
repair_design {*}$repair_design_options
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max > $out/4_cts_slack.txt
report_worst_slack -min >> $out/4_cts_slack.txt
report_tns >> $out/4_cts_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/4_cts_paths.txt
report_checks -path_delay min -group_path_count 5 > $out/4_cts_hold.txt

write_db $out/4_cts.odb
