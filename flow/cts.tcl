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
if {$::env(DESIGN) eq "mactx_top"} { source flow/top_clock.tcl }
source flow/macro_clock.tcl
set macro_clocks [detach_macro_clocks]

# Clock wires are estimated on the trunk's lower layer: the platform's default value is
# that of the thin layers, about 2.7 times the resistance of M5.
set_wire_rc -clock -layer [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    {*}$cts_options
attach_macro_clocks $macro_clocks
global_connect

# Trunk layers
# The router keeps the clock layer range only for nets that reach no register, and a
# clock gate's clock pin counts as one. Every net of the tree that drives a further
# stage of the tree (buffer, inverter or gate with loads) is given the trunk layers.
proc clock_trunk_nets {} {
    set trunks {}
    set visited {}
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [[ord::get_db_block] findNet [get_full_name $source]]
            if {$net ne "NULL"} { lappend queue $net }
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                set trunk 1
                continue
            }
            set outputs {}
            set inputs 0
            foreach other [[$iterm getInst] getITerms] {
                if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
                if {[$other isOutputSignal]} { lappend outputs $other } else { incr inputs }
            }
            set gate [string match ICG* [$master getName]]
            if {[llength $outputs] != 1 || !($inputs == 1 || $gate)} continue
            set next [[lindex $outputs 0] getNet]
            if {$next eq "NULL" || [llength [$next getITerms]] < 2} continue
            set trunk 1
            lappend queue $next
        }
        if {$trunk} { lappend trunks [$net getName] }
    }
    return $trunks
}
set trunk_nets [clock_trunk_nets]
hold_to_layers [get_nets $trunk_nets] $::env(CLOCK_TRUNK_LAYERS)
puts "trunk layers: [llength $trunk_nets] clock nets held to $::env(CLOCK_TRUNK_LAYERS)"

# The memories' clock nets run up to 55 um into the channels, so they go on the trunk
# layers too
if {[llength $macro_clock_nets]} { hold_to_layers [get_nets $macro_clock_nets] $::env(CLOCK_TRUNK_LAYERS) }

# Port budgets now count from the registers' mean arrival through the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance of clk against clk_gated
# The tree builder balances each clock port on its own, and a slice's clk tree, with a
# twentieth of the registers, came out about 85 ps shorter than the clk_gated tree at the
# slow corner. Paths between the two then missed hold by up to 150 ps. Buffers after the
# clk port delay its whole tree until the two mean arrivals meet, so that the top only
# has to bring both pins in at the same time.
if {$::env(DESIGN) eq "mactx_slice"} {
    proc clock_gap {} {
        expr {[mean_clock_arrival clk_gated SS] - [mean_clock_arrival clk SS]}
    }
    set port [[ord::get_db_block] findBTerm clk]
    set box [$port getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 3.0}]]
    set gap [clock_gap]
    set step 0.0
    set delays 0
    while {$gap > $step / 2 && $delays < 16} {
        insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net [get_nets -of_objects [get_ports clk]] \
            -location $location -buffer_name clk_delay -net_name clk_delay
        estimate_parasitics -placement
        set next [clock_gap]
        set step [expr {$gap - $next}]
        set gap $next
        incr delays
    }
    puts [format "clock balance: %d buffers after the clk port, clk_gated now %.1f ps after clk at SS" $delays $gap]
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
if {$::env(DESIGN) eq "mactx_top"} {
    source flow/spine.tcl
    balance_slice_clocks
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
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
