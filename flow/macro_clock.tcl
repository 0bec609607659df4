# Memory clock pins: taken off the clock before the tree is built and joined to the
# nearest leaf net of their own tree afterwards.
#
# The tree builder balances the memories as sinks of their own, and at the fast
# corner it clocked them about 60 ps after the write buffer registers that drive
# their inputs, which asked for some 2,000 hold buffers in front of their 50 ps
# hold time. On a leaf net they are clocked with the registers beside them.

proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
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

proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    foreach entry $detached {
        lassign $entry iterm name
        set root [$block findNet $name]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set best ""
        set best_distance 1e18
        foreach leaf [leaf_nets $root] {
            set at [net_driver_location $leaf]
            if {$at eq ""} continue
            set distance [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "macro clocks: no leaf net under $name for [[$iterm getInst] getName]" }
        $iterm connect $best
        puts [format "macro clocks: %s on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}
