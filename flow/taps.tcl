# Slice clock taps trimmed on the routed top
#
# The balance of the ECO clock round works in whole delay cells at SS, before the last
# routing and the trunk mend, and leaves the slices' clock pins up to 15 ps apart. Here
# each delay cell in front of a tap takes the threshold voltage (SL, L or R) that brings
# its tap nearest the latest tap at both corners. A cell keeps its footprint and pins,
# so no wire changes. The delay of each choice is measured on the extracted wires and
# the choices of a tap are taken to add up.

source flow/load.tcl
set out $::env(LEVEL_DIR)
read_db $out/5_6_trunks.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/settings.tcl
source $::env(EXTRACT_SETTINGS)
source flow/spine.tcl

# Each corner reads the extracted wires for itself
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_options
set spef $out/5_7_taps.spef
write_spef $spef
foreach corner {SS FF} { read_spef -corner $corner $spef }

proc tap_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "taps: no arrival at $pin" }
    return $late
}

proc tap_arrivals {pin} {
    list [tap_arrival $pin SS] [tap_arrival $pin FF]
}

# The delay cells that serve one tap alone, from the tap back to the tree
proc tap_cells {pin} {
    set block [ord::get_db_block]
    set cells {}
    set iterm [$block findITerm $pin]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match spine_delay* [$inst getName]]} break
        lappend cells $inst
        set iterm [$inst findITerm A]
    }
    return $cells
}

proc twin {inst vt} {
    set master [[$inst getMaster] getName]
    if {![regsub {_75t_(SL|L|R)$} $master "_75t_$vt" name]} { error "taps: [$inst getName] is $master" }
    [ord::get_db] findMaster $name
}

set vts {SL L R}
set taps [spine_taps]
set latest_ss 0
set latest_ff 0
foreach tap $taps {
    lassign [tap_arrivals [lindex $tap 1]] ss ff
    dict set base [lindex $tap 1] [list $ss $ff]
    set latest_ss [expr {max($latest_ss, $ss)}]
    set latest_ff [expr {max($latest_ff, $ff)}]
}
puts [format "taps: latest %.1f ps at SS, %.1f ps at FF" $latest_ss $latest_ff]

set swapped 0
foreach tap $taps {
    lassign $tap pin measure
    lassign [dict get $base $measure] ss ff
    set cells [tap_cells $pin]

    # Each cell's change of arrival at each threshold voltage, against the cells as they are
    set steps {}
    foreach inst $cells {
        set own [$inst getMaster]
        set choices {}
        foreach vt $vts {
            $inst swapMaster [twin $inst $vt]
            lassign [tap_arrivals $measure] vss vff
            lappend choices [list $vt [expr {$vss - $ss}] [expr {$vff - $ff}]]
        }
        $inst swapMaster $own
        lappend steps $choices
    }

    # Every combination: none may pass the latest tap at either corner by over 1 ps, and
    # the best leaves the smallest shortfall at the worse corner, then in both together
    set best [list [expr {max($latest_ss - $ss, $latest_ff - $ff)}] [expr {$latest_ss - $ss + $latest_ff - $ff}] {}]
    set combos {{}}
    foreach choices $steps {
        set next {}
        foreach combo $combos { foreach choice $choices { lappend next [concat $combo [list $choice]] } }
        set combos $next
    }
    foreach combo $combos {
        set dss 0.0
        set dff 0.0
        foreach choice $combo {
            set dss [expr {$dss + [lindex $choice 1]}]
            set dff [expr {$dff + [lindex $choice 2]}]
        }
        set short_ss [expr {$latest_ss - $ss - $dss}]
        set short_ff [expr {$latest_ff - $ff - $dff}]
        if {$short_ss < -1.0 || $short_ff < -1.0} continue
        set cost [list [expr {max($short_ss, $short_ff)}] [expr {$short_ss + $short_ff}]]
        if {[lindex $cost 0] < [lindex $best 0] - 0.05
                || (abs([lindex $cost 0] - [lindex $best 0]) <= 0.05 && [lindex $cost 1] < [lindex $best 1])} {
            set best [concat $cost [list [lmap choice $combo { lindex $choice 0 }]]]
        }
    }
    foreach inst $cells vt [lindex $best 2] {
        if {$vt eq ""} continue
        set master [twin $inst $vt]
        if {$master ne [$inst getMaster]} {
            $inst swapMaster $master
            incr swapped
        }
    }
    lassign [tap_arrivals $measure] nss nff
    puts [format "taps: %s %.1f / %.1f ps before, %.1f / %.1f ps after (%s)" $measure $ss $ff $nss $nff \
        [join [lmap inst $cells {[$inst getMaster] getName}] {, }]]
}
puts "taps: delay cells given another threshold voltage: $swapped"

file delete $spef
write_db $out/5_7_taps.odb
