# ECO rounds on the routed database, one corner a session
#
# Each round reads the routed database, extracts its wires, makes a few edits, places
# only the new cells and routes only the nets that the edits touched. The corner of a
# round is the one that judges its edits, loaded alone: with both corners loaded, the
# flow's port budgets read differently from sign-off's (see the routing record).
#
#   ECO_ROUND=clock, at SS: a buffer after each data input port that lacks one, and port
#     registers whose clock comes in far from the mean arrival moved to a leaf net of the
#     same branch that comes in nearer it, or, for a late register behind a clock gate in
#     R or L, the gate takes its SLVT twin. It also writes the setup at SS of every
#     endpoint and cell input in the fanout of ECO_HOLD_PORTS, for the hold round.
#   ECO_ROUND=hold, at FF: a delay buffer before each endpoint whose hold slack is under
#     ECO_HOLD_MARGIN, or under ECO_HOLD_PORT_MARGIN from ECO_HOLD_PORTS, where its setup
#     slack leaves room for it, or else at the nearest cell input upstream on the path
#     whose setup does.
#   ECO_ROUND=setup, at SS: a delay cell of the hold round whose endpoint has under
#     ECO_SETUP_ROOM of setup becomes the plain buffer; port buffers on paths that miss
#     setup take their SLVT twin (ECO_PORT_BUFFER_FAST, on inputs with
#     ECO_PORT_INPUTS_FAST); the logic cells of paths from ECO_HOLD_PORTS with under
#     ECO_PORT_SLVT_ROOM of setup take theirs, and so do those of any path with under
#     ECO_SETUP_SLVT_ROOM; and where ECO_SLEW_LIMIT is set, long nets with more slew get
#     repeaters in the rows on their way.
#
# Every edit is written to LEVEL_DIR/5_eco_ROUND.txt.

source flow/load.tcl
set out $::env(LEVEL_DIR)
set round $::env(ECO_ROUND)
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/settings.tcl
source flow/padding.tcl
source $::env(PLACE_SETTINGS)
source $::env(ROUTE_SETTINGS)
source $::env(EXTRACT_SETTINGS)

extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_options -for_timing
# The port budgets are read again on the extracted wires, as in the final stage
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $out/5_eco_$round.txt w]
puts $log "$::env(DESIGN): ECO round $round at $corner on [file tail $::env(ECO_IN)]"
set touched {}
set new_insts {}

proc eco_note {text} {
    puts $::log $text
    puts "eco: $text"
}

proc eco_xy {iterm} {
    # A block's pin stands on its edge, far from the block's middle
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [[$iterm getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A name as a pattern that matches only itself
proc eco_escape {name} {
    string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# The database instance of what the buffer command returns
proc eco_inst {inst} {
    if {![catch {$inst getName} name]} { return $inst }
    return [$::block findInst [get_full_name $inst]]
}

# The cell that a clock net comes from through buffers, with the number of inverters on
# the way: a register may move only to a leaf net with the same source and parity, so
# that it keeps its clock gate and its edge
proc eco_clock_source {net} {
    set parity 0
    for {set hops 0} {$hops < 64} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            foreach bterm [$net getBTerms] { return [list port [$bterm getName] $parity] }
            return [list none [$net getName] $parity]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} { incr parity } elseif {![string match BUF* $master]} {
            return [list cell [$inst getName] $parity]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list none [$inst getName] $parity] }
        set net [$input getNet]
    }
    return [list none [$net getName] $parity]
}

# A cell with one input and one output, such as a buffer, an inverter or a delay cell
proc eco_two_pin {inst} {
    set pins 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr pins }
    }
    expr {$pins == 2}
}

# A leaf net that feeds registers alone, and no macro
proc eco_register_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 0 }
    }
    return 1
}

# The new buffer's nets: both get routed anew
proc eco_buffer_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend ::touched [$net getName] }
    }
    lappend ::new_insts [$inst getName]
}

global_route -start_incremental

if {$round eq "clock"} {
    # Data input ports without a port buffer: the repairs at global route can take one out
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set added 0
    set port_buffer $::env(PORT_BUFFER)
    if {[info exists ::env(MARGIN_ROWS)] && $::env(MARGIN_ROWS)} {
        # The margins' rows come back for the port buffers alone: every cell that was
        # placed before stays where it is. The nets from a port straight to a slice pin,
        # held as they were since placement, get their buffers now.
        source flow/margins.tcl
        eco_note "margin rows put back: [margin_rows_restore]"
        set released 0
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                incr released
            }
        }
        eco_note "port nets released for their buffers: $released"
        set port_buffer $::env(ECO_PORT_BUFFER)
    }
    foreach bterm [expr {$::env(ECO_PORT_BUFFERS) ? [$block getBTerms] : {}}] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [eco_two_pin [[lindex $loads 0] getInst]]} continue
        if {![llength $loads]} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend touched [$net getName]
        set inst [eco_inst [insert_buffer -buffer_cell $port_buffer -net [get_nets [eco_escape [$net getName]]] \
            -location [list $x $y] -buffer_name eco_port -net_name eco_port]]
        eco_buffer_nets $inst
        eco_note "port buffer [$inst getName] after [$bterm getName] for [llength $loads] loads"
        incr added
    }
    eco_note "port buffers added: $added"

    # Output ports whose driver is no buffer, such as a slice pin (ECO_PORT_OUTPUTS)
    set added 0
    foreach bterm [expr {$::env(ECO_PORT_BUFFERS) && $::env(ECO_PORT_OUTPUTS) ? [$block getBTerms] : {}}] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        if {[eco_two_pin [$driver getInst]]} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend touched [$net getName]
        set inst [eco_inst [insert_buffer -buffer_cell $port_buffer -net [get_nets [eco_escape [$net getName]]] \
            -location [list $x $y] -buffer_name eco_port -net_name eco_port]]
        eco_buffer_nets $inst
        eco_note "port buffer [$inst getName] before [$bterm getName] from [[$driver getInst] getName]"
        incr added
    }
    eco_note "output port buffers added: $added"

    # Port registers: those that a data input reaches through logic alone, and those that
    # start the paths to the outputs
    set port_regs {}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        lappend inputs $port
    }
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        # Data and scan data: a chain's first register counts, as its scan input is a port
        if {[catch {get_property $pin lib_pin_name} lib_pin] || $lib_pin ni {D SI}} continue
        dict set port_regs [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[catch {get_property $pin lib_pin_name} lib_pin] || $lib_pin ne "CLK"} continue
        dict set port_regs [get_full_name [get_cells -of_objects $pin]] 1
    }
    eco_note "port registers: [dict size $port_regs]"

    # Each register's clock arrival at this corner, and each leaf net's mean arrival, by
    # the same measure as the port budgets of the constraints
    set limit $::env(ECO_PORT_SKEW_PS)
    set moves 0
    set faster_gates {}
    foreach clock [lmap c [all_clocks] { get_name $c }] {
        set found [::clock_arrival::sinks $clock]
        if {![dict size $found]} continue
        set pins [lindex [dict values $found] 0]
        set times [dict values $pins]
        set leaf {}
        dict for {pin t} $pins {
            set iterm [$block findITerm [get_full_name $pin]]
            if {$iterm eq "NULL"} continue
            dict lappend leaf [[$iterm getNet] getName] $t
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        eco_note [format "%s: %d registers, mean arrival %.1f ps" $clock [llength $times] $mean]
        dict for {pin t} $pins {
            set reg [get_full_name [$pin instance]]
            if {![dict exists $port_regs $reg]} continue
            if {abs($t - $mean) <= $limit} continue
            set iterm [$block findITerm [get_full_name $pin]]
            set net [$iterm getNet]
            set branch [eco_clock_source $net]

            # A late register behind a clock gate in R or L: the gate takes its SLVT twin,
            # which has the same footprint and pins and brings the whole branch in about
            # 20 ps earlier at SS. A move to another leaf net adds that net's wire to the
            # register, which sign-off read up to 23 ps later than the leaf's own arrival.
            lassign $branch kind gate
            if {$t > $mean && $kind eq "cell"} {
                if {[dict exists $faster_gates $gate]} continue
                set inst [$block findInst $gate]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master] && [regsub {_75t_(R|L)$} $master {_75t_SL} twin]} {
                    $inst swapMaster [[ord::get_db] findMaster $twin]
                    dict set faster_gates $gate 1
                    eco_note [format "clock gate %s of %s (%.1f ps against %.1f ps) from %s to %s" \
                        $gate $reg $t $mean $master $twin]
                    continue
                }
            }
            lassign [eco_xy $iterm] x y
            set best {}
            dict for {name arrivals} $leaf {
                if {$name eq [$net getName]} continue
                set a [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
                if {abs($a - $mean) > $limit} continue
                set other [$block findNet $name]
                if {[llength [$other getITerms]] > $::env(ECO_LEAF_FANOUT)} continue
                if {[eco_clock_source $other] ne $branch || ![eco_register_leaf $other]} continue
                set driver [$other getFirstOutput]
                if {$driver eq "NULL"} continue
                lassign [eco_xy $driver] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance > $::env(ECO_LEAF_DISTANCE)} continue
                # The smallest move in arrival, then the nearest driver
                set cost [expr {abs($a - $t) + $distance}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $other $a $distance] }
            }
            if {![llength $best]} {
                eco_note [format "no leaf net for %s (%.1f ps against %.1f ps)" $reg $t $mean]
                continue
            }
            lassign $best cost other a distance
            lappend touched [$net getName] [$other getName]
            $iterm disconnect
            $iterm connect $other
            eco_note [format "clock of %s moved from %s (%.1f ps) to %s (%.1f ps, driver %.1f um away); mean %.1f ps" \
                $reg [$net getName] $t [$other getName] $a $distance $mean]
            incr moves
        }
    }
    eco_note "port registers moved: $moves"
    eco_note "clock gates made SLVT: [dict size $faster_gates]"

    # The top's slice clock taps, balanced again on the extracted wires
    if {$::env(DESIGN) eq "mactx_top"} {
        source flow/spine.tcl
        source $::env(CLOCK_SETTINGS)
        set delays [spine_balance [expr {$::env(SPINE_STEP_PS) / 2.0}] {}]
        foreach inst $delays {
            set inst [eco_inst $inst]
            eco_buffer_nets $inst
            set nets [lmap pin {A Y} { [[$inst findITerm $pin] getNet] getName }]
            hold_to_layers [get_nets [lmap net $nets { eco_escape $net }]] $::env(CLOCK_TRUNK_LAYERS)
        }
        eco_note "spine delays added: [llength $delays]"
        foreach tap [spine_taps] { eco_note [format "spine tap %s at %.1f ps" [lindex $tap 1] [spine_arrival [lindex $tap 1]]] }
    }
} elseif {$round eq "hold"} {
    set margin $::env(ECO_HOLD_MARGIN)
    set added 0

    # The top's register tree against the slices' taps, at this corner
    if {$::env(DESIGN) eq "mactx_top"} {
        source flow/spine.tcl
        source $::env(CLOCK_SETTINGS)
        foreach inst [spine_center_hold $::env(SPINE_CENTER_STEPS)] {
            set inst [eco_inst $inst]
            eco_buffer_nets $inst
            set nets [lmap pin {A Y} { [[$inst findITerm $pin] getNet] getName }]
            hold_to_layers [get_nets [lmap net $nets { eco_escape $net }]] $::env(CLOCK_TRUNK_LAYERS)
            eco_note "clock delay [$inst getName] added, driving [[[$inst findITerm Y] getNet] getName]"
        }
    }

    # Endpoints and cell inputs of the held ports: their setup at SS, from the clock round
    set held_ports {}
    set setup_ss {}
    if {$::env(ECO_HOLD_PORTS) ne ""} {
        set held_ports [get_ports $::env(ECO_HOLD_PORTS)]
        set file [open $out/5_eco_setup_ss.txt]
        while {[gets $file line] >= 0} { dict set setup_ss [lindex $line 0] [lindex $line 1] }
        close $file
        eco_note "setup at SS read for [dict size $setup_ss] endpoints and cell inputs of the held ports"
    }

    for {set pass 1} {$pass <= 4} {incr pass} {
        set wanted {}
        if {[llength $held_ports]} {
            foreach path [find_timing_paths -path_delay min -from $held_ports -group_path_count 20000 \
                    -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_PORT_MARGIN)] {
                dict set wanted [get_full_name [get_property $path endpoint]] [list $path $::env(ECO_HOLD_PORT_MARGIN)]
            }
        }
        foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
            set name [get_full_name [get_property $path endpoint]]
            if {![dict exists $wanted $name]} { dict set wanted $name [list $path $margin] }
        }
        if {![dict size $wanted]} break
        dict for {name entry} $wanted {
            lassign $entry path target
            set pin [get_property $path endpoint]
            set slack [get_property $path slack]
            if {[catch {get_property $pin lib_pin_name}]} {
                eco_note [format "pass %d: %s hold %.2f ps at an output port, left" $pass $name $slack]
                continue
            }

            # The delay cell: the smallest that covers the shortfall at FF, where a held
            # port's endpoint still keeps ECO_HOLD_SS_ROOM of setup at SS
            set cell $::env(ECO_HOLD_BUFFER)
            set cost_ss 0.0
            if {[dict exists $setup_ss $name]} {
                foreach {master delay_ff delay_ss} $::env(ECO_HOLD_PORT_CELLS) {
                    set cell $master
                    set cost_ss $delay_ss
                    if {$delay_ff >= $target - $slack} break
                }
                set setup [dict get $setup_ss $name]
                if {$setup - $cost_ss < $::env(ECO_HOLD_SS_ROOM)} {
                    # Upstream, on a branch that the endpoint's slower paths do not take
                    set branch {}
                    foreach point [lreverse [lrange [get_property $path points] 0 end-1]] {
                        set other [get_property $point pin]
                        set other_name [get_full_name $other]
                        if {[get_property $other direction] ne "input" || ![dict exists $setup_ss $other_name]} continue
                        if {[dict get $setup_ss $other_name] - $cost_ss < $::env(ECO_HOLD_SS_ROOM)} continue
                        set branch $other
                        break
                    }
                    if {$branch eq ""} {
                        eco_note [format "pass %d: %s hold %.2f ps, setup %.1f ps at SS: no room, left" $pass $name $slack $setup]
                        continue
                    }
                    eco_note [format "pass %d: %s hold %.2f ps, setup %.1f ps at SS: upstream at %s, setup %.1f ps" \
                        $pass $name $slack $setup $other_name [dict get $setup_ss $other_name]]
                    set pin $branch
                    set name $other_name
                    set setup [dict get $setup_ss $name]
                }
            } else {
                set setup [get_property $pin slack_max]
                if {$setup < $::env(ECO_HOLD_SETUP_ROOM)} {
                    eco_note [format "pass %d: %s hold %.2f ps, setup %.1f ps here: no room, left" $pass $name $slack $setup]
                    continue
                }
            }
            set iterm [$block findITerm [string map {\\ {}} $name]]
            if {$iterm eq "NULL" && [$block findBTerm [string map {\\ {}} $name]] ne "NULL"} {
                eco_note [format "pass %d: %s hold %.2f ps at an output port, left" $pass $name $slack]
                continue
            }
            if {$iterm eq "NULL"} { error "eco: no pin $name in the database" }
            if {[[[$iterm getInst] getMaster] isBlock] && !$::env(ECO_HOLD_BLOCK_PINS)} {
                eco_note [format "pass %d: %s hold %.2f ps at a block pin, left" $pass $name $slack]
                continue
            }
            # A net that the repairs were to leave as it was takes a hold buffer here
            [$iterm getNet] setDoNotTouch 0
            lappend touched [[$iterm getNet] getName]
            set inst [eco_inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [eco_xy $iterm] -buffer_name eco_hold -net_name eco_hold]]
            eco_buffer_nets $inst
            if {[dict exists $setup_ss $name]} { dict set setup_ss $name [expr {$setup - $cost_ss}] }
            eco_note [format "pass %d: %s hold %.2f ps, setup %.1f ps: %s (%s) added" $pass $name $slack $setup \
                [$inst getName] [[$inst getMaster] getName]]
            incr added
        }
    }
    eco_note "hold buffers added: $added"
} elseif {$round eq "setup"} {
    # A delay cell of the hold round that costs its endpoint setup at SS becomes the
    # plain buffer, whose drive does not slow on a long wire
    set faster [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
            -slack_max $::env(ECO_SETUP_ROOM)] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set iterm [$block findITerm [string map {\\ {}} $name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set inst [$driver getInst]
        if {![string match eco_hold* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {$master eq $::env(ECO_HOLD_BUFFER)} {
            eco_note [format "%s setup %.2f ps behind %s (%s): left" $name $slack [$inst getName] $master]
            continue
        }
        $inst swapMaster $faster
        eco_buffer_nets $inst
        eco_note [format "%s setup %.2f ps: %s from %s to %s" $name $slack [$inst getName] $master [$faster getName]]
        incr swapped
    }
    eco_note "delay cells swapped: $swapped"

    # Port buffers of outputs that miss setup take their faster twin (ECO_PORT_BUFFER_FAST)
    set swapped 0
    if {$::env(ECO_PORT_BUFFER_FAST) ne ""} {
        set fast [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER_FAST)]
        foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max 0] {
            set port [get_full_name [get_property $path endpoint]]
            set bterm [$block findBTerm [string map {\\ {}} $port]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
            set driver [[$bterm getNet] getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} continue
            set inst [$driver getInst]
            if {![string match eco_port* [$inst getName]] || [$inst getMaster] eq $fast} continue
            set master [[$inst getMaster] getName]
            $inst swapMaster $fast
            eco_buffer_nets $inst
            eco_note [format "%s setup %.2f ps: %s from %s to %s" $port [get_property $path slack] [$inst getName] $master [$fast getName]]
            incr swapped
        }
    }
    eco_note "port buffers made faster: $swapped"

    # Port buffers of inputs whose paths miss setup take their faster twin too
    set swapped 0
    if {$::env(ECO_PORT_BUFFER_FAST) ne "" && $::env(ECO_PORT_INPUTS_FAST)} {
        set fast [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER_FAST)]
        set seen {}
        foreach path [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max 0] {
            set port [get_full_name [get_property $path startpoint]]
            if {[dict exists $seen $port]} continue
            dict set seen $port 1
            set bterm [$block findBTerm [string map {\\ {}} $port]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {![string match eco_port* [$inst getName]] || [$inst getMaster] eq $fast} continue
                set master [[$inst getMaster] getName]
                $inst swapMaster $fast
                eco_buffer_nets $inst
                eco_note [format "%s setup %.2f ps: %s from %s to %s" $port [get_property $path slack] [$inst getName] $master [$fast getName]]
                incr swapped
            }
        }
    }
    eco_note "input port buffers made faster: $swapped"

    # Paths from the held ports with little setup at SS: their logic cells take the SLVT
    # twin, which has the same footprint and pins (delay cells, registers and memories
    # keep theirs)
    set swapped 0
    if {$::env(ECO_HOLD_PORTS) ne "" && $::env(ECO_PORT_SLVT_ROOM) ne ""} {
        foreach path [find_timing_paths -path_delay max -from [get_ports $::env(ECO_HOLD_PORTS)] -group_path_count 20000 \
                -endpoint_path_count 1 -slack_max $::env(ECO_PORT_SLVT_ROOM)] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set iterm [$block findITerm [string map {\\ {}} [get_full_name $pin]]]
                if {$iterm eq "NULL"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match *hold* [$inst getName]] || [[$inst getMaster] isBlock]} continue
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
                if {![regsub {_75t_(R|L)$} $master {_75t_SL} twin]} continue
                set other [[ord::get_db] findMaster $twin]
                if {$other eq "NULL"} continue
                $inst swapMaster $other
                eco_note [format "%s setup %.2f ps: %s from %s to %s" [get_full_name [get_property $path endpoint]] \
                    [get_property $path slack] [$inst getName] $master $twin]
                incr swapped
            }
        }
    }
    eco_note "cells on held ports' paths made SLVT: $swapped"

    # Paths that still have under ECO_SETUP_SLVT_ROOM of setup at SS: their logic cells
    # take the SLVT twin too, in up to three passes, since each pass shows the next paths.
    # The repairs before routing can leave long logic paths in R and L cells.
    if {$::env(ECO_SETUP_SLVT_ROOM) ne ""} {
        for {set pass 1} {$pass <= 3} {incr pass} {
            set swapped 0
            foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_SETUP_SLVT_ROOM)] {
                set endpoint [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                foreach point [get_property $path points] {
                    set iterm [$block findITerm [string map {\\ {}} [get_full_name [get_property $point pin]]]]
                    if {$iterm eq "NULL"} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match *hold* [$inst getName]] || [[$inst getMaster] isBlock]} continue
                    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
                    if {![regsub {_75t_(R|L)$} $master {_75t_SL} twin]} continue
                    set other [[ord::get_db] findMaster $twin]
                    if {$other eq "NULL"} continue
                    $inst swapMaster $other
                    eco_note [format "pass %d: %s setup %.2f ps: %s from %s to %s" $pass $endpoint $slack \
                        [$inst getName] $master $twin]
                    incr swapped
                }
            }
            eco_note "pass $pass: cells on paths with little setup made SLVT: $swapped"
            if {!$swapped} break
        }
    }

    # Long nets
    # Timing repair can leave a buffer far from its load across a slice, where the top
    # has no rows, so repeaters go in the rows of the channels on the way. Each long net's
    # input pins whose slew at SS is over ECO_SLEW_LIMIT get a chain with hops of at most
    # ECO_SLEW_STEP, from the load back to the driver. A hop shorter than the channels'
    # pitch puts two repeaters in a channel, one at each edge.
    set rows {}
    foreach row [expr {$::env(ECO_SLEW_LIMIT) ne "" ? [$block getRows] : {}}] {
        set box [$row getBBox]
        # Across the channels only: the short rows of the margins beside the slices are
        # for the port buffers
        if {[$box dx] < [[$block getCoreArea] dx] / 2} continue
        lappend rows [list [$box xMin] [$box xMax] [$box yMin]]
    }
    proc eco_row_point {x y} {
        set best {}
        foreach row $::rows {
            lassign $row x0 x1 y0
            set px [expr {min(max($x, $x0), $x1)}]
            set distance [expr {abs($px - $x) + abs($y0 - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $px $y0] }
        }
        lrange $best 1 2
    }
    set step [expr {$::env(ECO_SLEW_STEP) * $dbu}]
    set long {}
    foreach net [expr {$::env(ECO_SLEW_LIMIT) ne "" ? [$block getNets] : {}}] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [string match clknet* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        lassign [eco_xy $driver] dx dy
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [eco_xy $iterm] sx sy
            if {abs($sx - $dx) + abs($sy - $dy) < $::env(ECO_SLEW_STEP)} continue
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set slew [get_property [get_pins [eco_escape $name]] slew_max]
            if {$slew > $::env(ECO_SLEW_LIMIT)} { lappend long [list $net $driver $iterm $slew] }
        }
    }
    set repeaters 0
    # Each long net's hops, a direct one included, take the wider spacing on the top layer
    # of ECO_SLEW_NDR (pairs of layer and spacing), which lowers their coupling
    set hop_rule ""
    if {$::env(ECO_SLEW_NDR) ne "" && [llength $long]} {
        set hop_rule eco_hop
        if {[$block findNonDefaultRule $hop_rule] eq "NULL"} { create_ndr -name $hop_rule -spacing $::env(ECO_SLEW_NDR) }
    }
    set hop_nets {}
    foreach entry $long {
        lassign $entry net driver iterm slew
        lassign [eco_xy $driver] dx dy
        lassign [eco_xy $iterm] sx sy
        set dx [expr {$dx * $dbu}]
        set dy [expr {$dy * $dbu}]
        set sx [expr {$sx * $dbu}]
        set sy [expr {$sy * $dbu}]
        set length [expr {abs($sx - $dx) + abs($sy - $dy)}]

        # Row points along the way, every 10 um, then the farthest one within a step of
        # the last repeater, from the load back to the driver
        set points {}
        set samples [expr {int($length / (10.0 * $dbu))}]
        for {set k 1} {$k < $samples} {incr k} {
            set fraction [expr {double($k) / $samples}]
            set point [eco_row_point [expr {$sx + ($dx - $sx) * $fraction}] [expr {$sy + ($dy - $sy) * $fraction}]]
            if {$point ni $points} { lappend points $point }
        }
        set sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set load $sink
        set last [list $sx $sy]
        set chain {}
        while {abs([lindex $last 0] - $dx) + abs([lindex $last 1] - $dy) > $step} {
            set reach {}
            foreach point $points {
                lassign $point px py
                set from_last [expr {abs($px - [lindex $last 0]) + abs($py - [lindex $last 1])}]
                set to_driver [expr {abs($px - $dx) + abs($py - $dy)}]
                if {$to_driver > abs([lindex $last 0] - $dx) + abs([lindex $last 1] - $dy) - $dbu} continue
                if {$from_last <= $step && (![llength $reach] || $to_driver < [lindex $reach 0])} { set reach [list $to_driver $point] }
            }
            if {![llength $reach]} break
            set point [lindex $reach 1]
            lassign $point px py
            $net setDoNotTouch 0
            set inst [eco_inst [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins [get_pins [eco_escape $load]] \
                -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] -buffer_name eco_slew -net_name eco_slew]]
            eco_buffer_nets $inst
            lappend chain [format "%s (%.1f %.1f)" [$inst getName] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
            set load [$inst getName]/A
            set last $point
            lappend hop_nets [[$inst findITerm Y] getNet]
            set net [[$inst findITerm A] getNet]
            incr repeaters
        }
        lappend hop_nets $net
        eco_note [format "%s slew %.1f ps, %.0f um from %s: %s" $sink $slew [expr {$length / $dbu}] \
            [[$driver getInst] getName] [expr {[llength $chain] ? [join $chain {, }] : "no row on the way, no repeater"}]]
    }
    if {$::env(ECO_SLEW_LIMIT) ne ""} { eco_note "repeaters added: $repeaters" }
    if {$hop_rule ne ""} {
        set hop_nets [lsort -unique $hop_nets]
        foreach net $hop_nets {
            assign_ndr -ndr $hop_rule -net [$net getName]
            lappend touched [$net getName]
        }
        eco_note "hop nets with the rule $hop_rule ($::env(ECO_SLEW_NDR)): [llength $hop_nets]"
    }
} else {
    error "ECO_ROUND must be clock, hold or setup, not $round"
}

# A round without edits leaves the database as it was
if {[llength $new_insts] || [llength $touched]} {
    # The edits' cells are placed; every other cell stays where it is
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $new_insts} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    # The touched nets are routed anew
    set touched [lsort -unique $touched]
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    eco_note "nets routed anew: [llength $touched]"
    global_route -end_incremental
    set drc $out/5_eco_${round}_drc.rpt
    detailed_route -output_drc $drc {*}$detailed_route_options

    # Nets that the router left with violations are routed again, twice at most
    for {set retry 1} {$retry <= 2} {incr retry} {
        set nets {}
        set file [open $drc]
        while {[gets $file line] >= 0} {
            foreach {all name} [regexp -all -inline {net:(\S+)} $line] { dict set nets [string map {\\ {}} $name] 1 }
        }
        close $file
        set nets [lmap name [dict keys $nets] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set name
        }]
        if {![llength $nets]} break
        eco_note "retry $retry: [llength $nets] nets with router violations routed anew"
        global_route -start_incremental
        foreach name $nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -output_drc $drc {*}$detailed_route_options
    }
}

# The round's result at its corner, on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_options -for_timing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The clock round runs at SS: it leaves the setup of the held ports' endpoints to the hold round
if {$round eq "clock" && $::env(ECO_HOLD_PORTS) ne ""} {
    set file [open $out/5_eco_setup_ss.txt w]
    foreach path [find_timing_paths -path_delay max -from [get_ports $::env(ECO_HOLD_PORTS)] -group_path_count 20000 \
            -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        puts $file [format "%s %.2f" [get_full_name $pin] [get_property $pin slack_max]]
    }
    # Cell inputs on the way, for delays upstream of an endpoint without room
    foreach pin [get_fanout -from [get_ports $::env(ECO_HOLD_PORTS)] -flat] {
        if {[get_property $pin direction] ne "input" || [$block findITerm [string map {\\ {}} [get_full_name $pin]]] eq "NULL"} continue
        puts $file [format "%s %.2f" [get_full_name $pin] [get_property $pin slack_max]]
    }
    close $file
}
close $log
tee -file $out/5_eco_$round.txt -append {report_worst_slack -max}
tee -file $out/5_eco_$round.txt -append {report_worst_slack -min}
write_db $::env(ECO_OUT)
