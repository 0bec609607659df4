# Memory clock pins: taken off the clock before the tree is built and joined to the
# tree near the nearest leaf net afterwards. The hardened slices at the top stay on
# the tree, which balances them by their timing models.
#
# The tree builder balances the memories as sinks of their own, and at the fast
# corner it clocked them about 60 ps after the write buffer registers that drive
# their inputs, which asked for some 2,000 hold buffers in front of their 50 ps
# hold time.

proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] in $::env(BLOCKS)} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    puts "macro clocks: [llength $detached] memory clock pins taken off the clock"
    return $detached
}

# Leaf nets of a clock net: nets below it, through the tree's buffers, that drive
# no further buffer. Clock gates end the search, since a memory must not hang on a
# gated branch.
proc leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            set inputs 0
            set output ""
            foreach other [$inst getITerms] {
                set type [[$other getMTerm] getSigType]
                if {$type in {POWER GROUND}} continue
                if {[$other isOutputSignal]} { set output [$other getNet] } else { incr inputs }
            }
            if {$inputs == 1 && $output ne "" && $output ne "NULL"} {
                set leaf 0
                lappend queue $output
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

# Each memory gets a clock buffer of its own beside its clock pin, fed from the tree two
# levels above the nearest leaf net, so that its clock comes with the registers' clock.
# Hung straight on the nearest leaf net, a memory took that net 35 to 57 um into its
# channel, and its clock came 150 ps after the registers' at the slow corner.
# The net into the buffer or inverter that drives a net; none past a gate
proc net_into_driver {net} {
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inputs {}
        foreach input [[$driver getInst] getITerms] {
            if {[[$input getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$input isInputSignal]} { lappend inputs [$input getNet] }
        }
        if {[llength $inputs] == 1 && [lindex $inputs 0] ne "NULL"} { return [lindex $inputs 0] }
    }
    return ""
}

proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [lindex $::env(CTS_BUFFERS) end]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "macro clocks: no cell $cell" }
    set index 0
    set ::macro_clock_nets {}
    foreach entry $detached {
        lassign $entry iterm name
        set root [$block findNet $name]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set best ""
        set best_distance 1e18
        foreach leaf [leaf_nets $root] {
            if {[$leaf getName] in $::macro_clock_nets} continue
            set at [net_driver_location $leaf]
            if {$at eq ""} continue
            set distance [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "macro clocks: no leaf net under $name for [[$iterm getInst] getName]" }

        # The net two levels above the leaf: the buffer and its long wire to the pin take
        # the place of a level of the tree
        set feed $best
        foreach level {1 2} {
            set upper [net_into_driver $feed]
            if {$upper eq "" || [$upper getBTerms] ne ""} break
            set feed $upper
        }
        if {$feed eq $best} { error "macro clocks: no net above [$best getName]" }

        # The buffer stands outside the memory, on its pin edge
        set memory [$iterm getInst]
        set box [$memory getBBox]
        set bx [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 3 * $dbu : [$box xMax] + 3 * $dbu}]
        set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
        $buffer setLocation $bx $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "macro_clock_net_$index"]
        $net setSigType CLOCK
        foreach buffer_pin [$buffer getITerms] {
            set mterm [$buffer_pin getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "OUTPUT"} { $buffer_pin connect $net } else { $buffer_pin connect $feed }
        }
        $iterm connect $net
        lappend ::macro_clock_nets [$net getName]
        puts [format "macro clocks: %s on its own buffer from %s, beside leaf %s %.1f um away" \
            [$memory getName] [$feed getName] [$best getName] [expr {$best_distance / double($dbu)}]]
        incr index
    }
}
