# Slice clock taps
# Each slice's clk pin and its root gate's clock pin are the top tree's taps into the
# slice. Delay buffers in front of the taps that come in early bring every slice's clk
# and clk_gated pins in with the latest one, after the tree at the estimates of
# placement, and again in the ECO round at SS on the extracted wires.

proc spine_arrival {pin} {
    set scene {}
    if {[llength [sta::scenes]] > 1} { set scene {-scene SS} }
    with_output_to_variable text [list report_arrival {*}$scene -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "spine: no arrival at $pin" }
    return $late
}

# Each tap: the pin that a delay goes in front of, the pin whose arrival counts, and the
# root gate's place in the channel beside both
proc spine_taps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set taps {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set slice [$inst getName]
        set gate [[[[$inst findITerm clk_gated] getNet] getFirstOutput] getInst]
        set box [$gate getBBox]
        set x [expr {[$box xMin] / double($dbu)}]
        set y [expr {[$box yMin] / double($dbu)}]
        lappend taps [list $slice/clk $slice/clk [expr {$x - 4.0}] $y] \
            [list [$gate getName]/CLK $slice/clk_gated [expr {$x + 4.0}] $y]
    }
    return $taps
}

# Delay buffers in front of each tap that comes in over half a step before the latest
# one, in up to three passes. The latest is taken once: chasing each pass's latest let
# the taps creep later. Returns the buffers added.
proc spine_balance {half refresh} {
    set taps [spine_taps]
    set latest [tcl::mathfunc::max {*}[lmap tap $taps { spine_arrival [lindex $tap 1] }]]
    set added {}
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach tap $taps {
            lassign $tap pin measure x y
            for {set count 0} {[spine_arrival $measure] < $latest - $half && $count < 24} {incr count} {
                lappend added [insert_buffer -buffer_cell $::env(SPINE_DELAY_CELL) -load_pins [get_pins $pin] \
                    -location [list $x $y] -buffer_name spine_delay -net_name spine_delay]
                uplevel #0 $refresh
            }
        }
    }
    return $added
}

proc spine_report {} {
    set report [lmap tap [spine_taps] { format "%s %.1f" [lindex $tap 1] [spine_arrival [lindex $tap 1]] }]
    puts "slice clocks: arrivals at SS [join $report {, }]"
}

# The taps' own tree, from a root buffer beside the clock port, then the mean arrival of
# the top's registers brought TOP_CLOCK_LEAD_PS ahead of the slices' registers at SS. A
# slice clocks its registers SLICE_CLOCK_MEAN_PS after its clk_gated pin on average.
proc build_slice_clocks {taps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm clk]
    set box [$port getBBox]
    set x [expr {[$box xMax] / double($dbu) + 12.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set tree_root [lmap iterm [[$port getNet] getITerms] { $iterm getName }]
    if {[llength $tree_root] != 1} { error "slice clocks: the clock port drives [llength $tree_root] tree roots" }

    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] slice_clock_root]
    $root setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $block slice_clock]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    foreach iterm $taps { $iterm connect $net }
    global_connect
    clock_tree_synthesis -clk_nets slice_clock -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
        {*}$::cts_options
    global_connect
    hold_clock_trunks
    estimate_parasitics -placement
    spine_report
    set half [expr {$::env(SPINE_STEP_PS) / 2.0}]
    set balance [llength [spine_balance $half {estimate_parasitics -placement}]]
    puts "slice clocks: $balance delays in front of the taps"
    spine_report

    # Registers of both trees to one mean arrival
    set gated [lmap tap [spine_taps] { if {![string match */clk_gated [lindex $tap 1]]} continue; spine_arrival [lindex $tap 1] }]
    set slices [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] + $::env(SLICE_CLOCK_MEAN_PS)}]
    set location [list [expr {$x - 6.0}] $y]
    set delays 0
    set lead $::env(TOP_CLOCK_LEAD_PS)
    while {[mean_clock_arrival clk SS] < $slices - $lead - $half && $delays < 24} {
        insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [get_pins [lindex $tree_root 0]] \
            -location $location -buffer_name clock_delay -net_name clock_delay
        estimate_parasitics -placement
        incr delays
    }
    set tap_delays 0
    while {[mean_clock_arrival clk SS] > $slices - $lead + $half && $tap_delays < 24} {
        insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [get_pins slice_clock_root/A] \
            -location $location -buffer_name clock_delay -net_name clock_delay
        estimate_parasitics -placement
        set gated [lmap tap [spine_taps] { if {![string match */clk_gated [lindex $tap 1]]} continue; spine_arrival [lindex $tap 1] }]
        set slices [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] + $::env(SLICE_CLOCK_MEAN_PS)}]
        incr tap_delays
    }
    hold_clock_trunks
    puts [format "slice clocks: registers' mean %.1f ps, slices' %.1f ps; %d delays on the register tree, %d on the taps' tree" \
        [mean_clock_arrival clk SS] $slices $delays $tap_delays]
}

# The taps' tree, the root gates' nets and the delays reach no register, and are held to
# the trunk layers as the register tree's upper nets are
proc hold_clock_trunks {} {
    set trunks [clock_trunk_nets]
    hold_to_layers [get_nets $trunks] $::env(CLOCK_TRUNK_LAYERS)
    puts "slice clocks: [llength $trunks] clock nets held to $::env(CLOCK_TRUNK_LAYERS)"
}

proc balance_slice_clocks {} {
    build_slice_clocks $::slice_taps
}

# Whether a cell on the clock port's net leads to the taps' tree, through the delay
# buffers that the clock tree step or an earlier centering step put before its head
proc spine_is_taps {inst} {
    while {[regexp {^clock_(delay|center)} [$inst getName]]} {
        set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
    }
    expr {[$inst getName] eq "slice_clock_root"}
}

# The cell on the clock port's net that heads the register tree or the taps' tree
proc spine_head {side} {
    foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[spine_is_taps [$iterm getInst]] == ($side eq "taps")} { return [$iterm getInst] }
    }
    error "spine: no head of the $side tree on the clock port's net"
}

# Hold at FF on the extracted wires: the top's input budgets count from its registers
# and its output budgets too, so hold into the slices and hold out of them move
# opposite ways when the register tree comes in later or earlier than the taps' tree.
# A delay buffer goes in front of the head of one tree while that raises the worst
# hold; each is tried, timed and taken out again if it does not.
proc spine_center_hold {steps} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(SPINE_DELAY_CELL)]
    set added {}
    for {set step 0} {$step < $steps} {incr step} {
        set before [sta::worst_slack_cmd min]
        set best {}
        foreach side {registers taps} {
            set head [spine_head $side]
            set inst [spine_delay_before $head $master]
            set after [sta::worst_slack_cmd min]
            spine_delay_remove $inst
            if {$after > $before + 0.5e-12 && (![llength $best] || $after > [lindex $best 1])} { set best [list $side $after] }
        }
        if {![llength $best]} break
        lassign $best side after
        set head [spine_head $side]
        lassign [$head getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        lappend added [insert_buffer -buffer_cell $::env(SPINE_DELAY_CELL) -load_pins [get_pins [$head getName]/A] \
            -location [list [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_center -net_name clock_center]
        puts [format "spine: a delay before the %s tree, worst hold at FF %.1f ps to %.1f ps" $side [expr {$before * 1e12}] [expr {$after * 1e12}]]
    }
    return $added
}

proc spine_delay_before {head master} {
    set block [ord::get_db_block]
    set input [$head findITerm A]
    set net [$input getNet]
    set count [llength [$block getInsts]]
    set inst [odb::dbInst_create $block $master clock_trial_$count]
    lassign [$head getLocation] x y
    $inst setLocation [expr {$x - 2 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block clock_trial_net_$count]
    $out setSigType CLOCK
    $input disconnect
    $input connect $out
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    global_connect
    return $inst
}

proc spine_delay_remove {inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
