# Clock trunks down to their pins
#
# A trunk net runs on the trunk layers and may drop below them only within
# TRUNK_PIN_ACCESS um of one of its pins. Where the tracks of the lowest trunk layer over a
# pin are taken, the router reaches the pin with a jog on a lower layer that can run
# further. On the routed top such jogs stood at the tree's buffers in the channels, under
# the channels' power straps on the lowest trunk layer or where signal wires filled the
# tracks over the pin, and at a slice's clock pin.
#
# After the last ECO round's routing, each trunk net with such a piece is routed anew
# together with the signal nets that have wires on the lower layers within
# TRUNK_ACCESS_REACH um of the piece. Where a piece is still there after that, the
# cell whose pin it reaches moves to the nearest rows whose pin no strap of the lowest
# trunk layer covers, and its nets are routed anew.

# The output of a cell that the tree passes through: a buffer, an inverter or a clock gate
proc trunk_tree_output {inst} {
    set outs {}
    set ins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { lappend outs $iterm } else { incr ins }
    }
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {[llength $outs] == 1 && ($ins == 1 || $gate)} { return [lindex $outs 0] }
    return ""
}

# Nets from the clock ports down to the last level above the leaves: a net is a trunk
# when it feeds a hardened block or a cell of the tree whose output has loads
proc trunk_nets {ports} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "trunk access: no port $port" }
        lappend queue [$bterm getNet]
    }
    set seen {}
    set trunks {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set trunk 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { set trunk 1; continue }
            set out [trunk_tree_output $inst]
            if {$out eq "" || [$out getNet] eq "NULL"} continue
            set next [$out getNet]
            set loads 0
            foreach other [$next getITerms] { if {[$other isInputSignal]} { incr loads } }
            if {$loads} { set trunk 1; lappend queue $next }
        }
        if {$trunk} { lappend trunks $net }
    }
    return $trunks
}

proc trunk_grow {box margin} {
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# The net's wire shapes below routing level low that lie inside no pin's box grown by halo,
# each with the pin (ITerm, or NULL for a port) whose grown box is nearest it
proc trunk_pieces {net low halo} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [list $iterm [trunk_grow [$iterm getBBox] $halo]] }
    foreach bterm [$net getBTerms] { lappend pins [list NULL [trunk_grow [$bterm getBBox] $halo]] }
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set found {}
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set s [odb::dbShape]
    while {[$itr next $s]} {
        if {[$s isVia]} continue
        set layer [$s getTechLayer]
        if {[$layer getRoutingLevel] >= $low} continue
        set inside 0
        set nearest NULL
        set best {}
        foreach pin $pins {
            lassign $pin iterm box
            lassign $box x0 y0 x1 y1
            if {[$s xMin] >= $x0 && [$s yMin] >= $y0 && [$s xMax] <= $x1 && [$s yMax] <= $y1} { set inside 1; break }
            set dx [expr {max(0, max($x0 - [$s xMax], [$s xMin] - $x1))}]
            set dy [expr {max(0, max($y0 - [$s yMax], [$s yMin] - $y1))}]
            set d [expr {$dx + $dy}]
            if {$best eq "" || $d < $best} { set best $d; set nearest $iterm }
        }
        if {!$inside} {
            lappend found [list [$layer getName] [$s xMin] [$s yMin] [$s xMax] [$s yMax] $nearest]
        }
    }
    return $found
}

proc trunk_violations {ports low halo} {
    set result {}
    foreach net [trunk_nets $ports] {
        set pieces [trunk_pieces $net $low $halo]
        if {[llength $pieces]} { dict set result [$net getName] $pieces }
    }
    return $result
}

# Signal nets with a wire shape at or below routing level top inside one of the windows
proc trunk_signal_nets_in {windows top} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set b [$wire getBBox]
        set hit 0
        foreach w $windows {
            lassign $w x0 y0 x1 y1
            if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} { set hit 1; break }
        }
        if {!$hit} continue
        set itr [odb::dbWireShapeItr]
        $itr begin $wire
        set s [odb::dbShape]
        while {[$itr next $s]} {
            if {[$s isVia] || [[$s getTechLayer] getRoutingLevel] > $top} continue
            foreach w $windows {
                lassign $w x0 y0 x1 y1
                if {[$s xMax] >= $x0 && [$s xMin] <= $x1 && [$s yMax] >= $y0 && [$s yMin] <= $y1} { dict set found [$net getName] 1 }
            }
        }
    }
    return [dict keys $found]
}

# Spans {y0 y1 x0 x1} of the supply straps on the lowest trunk layer
proc trunk_straps {layer} {
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                lappend spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
            }
        }
    }
    return $spans
}

proc trunk_pin_covered {iterm straps margin} {
    set b [$iterm getBBox]
    foreach span $straps {
        lassign $span y0 y1 x0 x1
        if {[$b xMax] < $x0 || [$b xMin] > $x1} continue
        if {[$b yMax] + $margin > $y0 && [$b yMin] - $margin < $y1} { return 1 }
    }
    return 0
}

# Moves the cell to the nearest row, up or down, where the pin is clear of the straps,
# legalized with every other cell held. Returns 1 if it moved.
proc trunk_move_clear {inst pin straps margin} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [$inst getLocation] x y
    set locked {}
    foreach other [$block getInsts] {
        if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend locked $other
        }
    }
    set moved 0
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        $inst setLocation $x [expr {$y + $step * $row_height}]
        $inst setPlacementStatus PLACED
        if {[catch {detailed_placement} err]} continue
        if {![trunk_pin_covered [$inst findITerm $pin] $straps $margin]} { set moved 1; break }
    }
    if {!$moved} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    foreach other $locked { $other setPlacementStatus PLACED }
    return $moved
}

# Routes the trunk pieces away; returns the cells moved and the nets routed anew
proc trunk_access_repair {ports layers tries reach halo_um drc} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lowest [lindex [split $layers -] 0]
    set low [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
    set halo [expr {round($halo_um * $dbu)}]
    set reach [expr {round($reach * $dbu)}]
    set straps [trunk_straps $lowest]
    set moved {}
    set routed {}
    set pieces [trunk_violations $ports $low $halo]
    puts "trunk access: [dict size $pieces] trunk nets with pieces below $lowest"
    for {set try 1} {$try <= $tries && [dict size $pieces]} {incr try} {
        set nets [dict keys $pieces]
        set windows {}
        dict for {name list} $pieces {
            foreach piece $list {
                lassign $piece layer x0 y0 x1 y1 iterm
                lappend windows [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
                # From the second try, a cell whose pin a straps covers moves clear of it
                if {$try > 1 && $iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
                    set inst [$iterm getInst]
                    if {[$inst getName] ni $moved && [trunk_pin_covered $iterm $straps [expr {$dbu / 10}]]} {
                        if {[trunk_move_clear $inst [[$iterm getMTerm] getName] $straps [expr {$dbu / 10}]]} {
                            lappend moved [$inst getName]
                            foreach other [$inst getITerms] {
                                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                                    lappend nets [[$other getNet] getName]
                                }
                            }
                        }
                    }
                }
            }
        }
        set nets [lsort -unique [concat $nets [trunk_signal_nets_in $windows $low]]]
        lappend routed {*}$nets
        puts "trunk access: try $try, [dict size $pieces] trunk nets, [llength $moved] cells moved, [llength $nets] nets routed anew"
        global_route -start_incremental
        foreach name $nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -output_drc $drc {*}$::detailed_route_options
        set pieces [trunk_violations $ports $low $halo]
        puts "trunk access: after try $try, [dict size $pieces] trunk nets with pieces"
        dict for {name list} $pieces {
            foreach piece $list { puts "trunk access:   $name [lrange $piece 0 4]" }
        }
    }
    return [list $moved [lsort -unique $routed] [dict size $pieces]]
}
