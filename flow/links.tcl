# Link stages and root gate enables along the column of slices

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]

# Slices from north to south
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend slices [list $inst [[$inst getBBox] yMax]] }
}
set slices [lmap entry [lsort -integer -decreasing -index 1 $slices] { lindex $entry 0 }]
if {[llength $slices] != $::env(SLICE_COUNT)} {
    error "links: found [llength $slices] slices, expected $::env(SLICE_COUNT)"
}

# Band of rows north of each slice, in its channel. North of u_slice0 that is the south
# edge of the strip, as high as a channel.
set bands {}
for {set j 0} {$j < [llength $slices]} {incr j} {
    set low [expr {[[[lindex $slices $j] getBBox] yMax] + $halo}]
    if {$j == 0} {
        set high [expr {$low + [[[lindex $slices 0] getBBox] yMin] - [[[lindex $slices 1] getBBox] yMax] - 2 * $halo}]
    } else {
        set high [expr {[[[lindex $slices [expr {$j - 1}]] getBBox] yMin] - $halo}]
    }
    lappend bands [list $low $high]
}
set home [lindex $bands 0 0]

proc band_rows {band} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [lindex $band 0] && [$box yMax] <= [lindex $band 1]} {
            lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
        }
    }
    return [lsort -integer -index 0 $rows]
}

# Width that a cell takes in a row, with its padding
proc footprint {inst} {
    set master [$inst getMaster]
    set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(SITE)]
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr pins }
    }
    set pad [expr {$pins >= $::env(PADDING_MIN_PINS) ? $::env(PADDING_SITES) * [$site getWidth] : 0}]
    list $pad [expr {[$master getWidth] + 2 * $pad}]
}

# Puts a cell at x or east of it in a row, on the site grid, and holds it there through
# global placement. Returns where the next cell of the row may start.
proc put {inst row x} {
    lassign $row y origin right orient
    set site_width [[[lindex [[ord::get_db] getLibs] 0] findSite $::env(SITE)] getWidth]
    lassign [footprint $inst] pad width
    set x [expr {$origin + int(ceil(($x - $origin) / double($site_width))) * $site_width}]
    set x [expr {min($x, $right - $width)}]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $pad}] $y
    $inst setPlacementStatus FIRM
    expr {$x + $width}
}

# Pins and cells on the far side of a pin's net, through inverters and buffers
proc reached {iterm} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach other [$net getITerms] {
        if {[$other getInst] eq [$iterm getInst]} continue
        set inst [$other getInst]
        if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            lappend found {*}[reached [$inst findITerm [expr {[$other isInputSignal] ? "Y" : "A"}]]]
        } else {
            lappend found $other
        }
    }
    return $found
}

# Logic cells that feed a pin, up to depth levels back
proc feeding {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} { return {} }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
        lappend found $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend found {*}[feeding $input [expr {$depth - 1}]] }
        }
    }
    return $found
}

# Cells of each link stage, from their names
set stages {}
set stage_of {}
set stage_count 0
foreach inst [$block getInsts] {
    if {[regexp {^g_link\\\[(\d+)\\\]\.g_stage\\\[(\d+)\\\]\.} [$inst getName] -> link stage]} {
        dict lappend stages "$link $stage" $inst
        dict set stage_of $inst $stage
        set stage_count [expr {max($stage_count, $stage)}]
    }
}
if {$stage_count == 0} { error "links: no link stages found" }

# Each flop's slice pin. The last stage reaches the pins through its inverters, and each
# earlier stage takes the pin of the flop that it feeds or that feeds it.
set pin_of {}
set link_pins {}
for {set stage $stage_count} {$stage >= 1} {incr stage -1} {
    dict for {key cells} $stages {
        if {[lindex $key 1] != $stage} continue
        set link [lindex $key 0]
        foreach inst $cells {
            foreach other [concat [reached [$inst findITerm D]] [reached [$inst findITerm QN]]] {
                set far [$other getInst]
                if {[[$far getMaster] isBlock]} {
                    set box [$other getBBox]
                    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    dict set pin_of $inst $point
                    dict set link_pins $link [$other getName] $point
                } elseif {[dict exists $pin_of $far] && [dict get $stage_of $far] == $stage + 1} {
                    dict set pin_of $inst [dict get $pin_of $far]
                }
            }
        }
    }
}

# Stage k of a link goes to the band nearest to k / (stages + 1) of the way from the strip
# to its slice's pins. Stages that land in the strip are left to the placer.
set in_band {}
set reach {}
dict for {key cells} $stages {
    lassign $key link stage
    if {![dict exists $link_pins $link]} { error "links: link $link reaches no slice pin" }
    set names [lsort -unique [lmap {name point} [dict get $link_pins $link] { lindex [split $name /] 0 }]]
    if {[llength $names] != 1} { error "links: link $link reaches [llength $names] slices" }
    set xs [lmap {name point} [dict get $link_pins $link] { lindex $point 0 }]
    set ys [lmap {name point} [dict get $link_pins $link] { lindex $point 1 }]
    set pin_y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set target [expr {$home - $stage * ($home - $pin_y) / double($stage_count + 1)}]
    set best 0
    for {set j 1} {$j < [llength $bands]} {incr j} {
        set middle [expr {([lindex $bands $j 0] + [lindex $bands $j 1]) / 2.0}]
        set best_middle [expr {$best == 0 ? $home : ([lindex $bands $best 0] + [lindex $bands $best 1]) / 2.0}]
        if {abs($middle - $target) < abs($best_middle - $target)} { set best $j }
    }
    puts [format "links: link %d stage %d, %d flops, %.0f um south of the strip, in band %d" \
        $link $stage [llength $cells] [expr {($home - $target) / double($dbu)}] $best]
    if {$best > 0} {
        dict lappend in_band $best [list $link $stage [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] $cells]
        dict set reach $link [expr {$home - $pin_y}]
    }
}

# Each link that leaves the strip gets a lane of its own across the width of the column, so
# that the wires of the links spread over the M7 tracks above the slices. The links that
# reach furthest get the lanes nearest to the slice pins, where their last and longest
# stretch ends.
set lane_width [expr {([$core xMax] - [$core xMin]) / max([dict size $reach], 1)}]
set free_lanes {}
for {set lane 0} {$lane < [dict size $reach]} {incr lane} {
    lappend free_lanes [expr {[$core xMin] + $lane * $lane_width + $lane_width / 2}]
}
set lane_of {}
foreach {link distance} [lsort -stride 2 -index 1 -integer -decreasing $reach] {
    set xs [lmap {name point} [dict get $link_pins $link] { lindex $point 0 }]
    set pin_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set nearest 0
    for {set i 1} {$i < [llength $free_lanes]} {incr i} {
        if {abs([lindex $free_lanes $i] - $pin_x) < abs([lindex $free_lanes $nearest] - $pin_x)} { set nearest $i }
    }
    dict set lane_of $link [lindex $free_lanes $nearest]
    set free_lanes [lreplace $free_lanes $nearest $nearest]
}

# A logic cell goes with a stage only if it serves nothing but the links and the slice pins.
# Others, such as an inverter that also feeds the generator's own hold path, stay with the
# rest of the logic in the strip.
proc serves_links {cell} {
    foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst eq $cell || [[$inst getMaster] isBlock] || [dict exists $::stage_of $inst]} continue
            if {[$inst findITerm CLK] eq "NULL" && [serves_links $inst]} continue
            return 0
        }
    }
    return 1
}

# Each group runs along its lane in a few rows of its band, in the order of the slice pins,
# with the gates and inverters that feed each flop beside it. The inverter between the last
# stage and a slice pin goes with that stage too. A later stage takes a narrower window in
# the middle of the lane, in rows of its own. The scan chains are stitched in columns, and
# this way a column steps south a band or two at a time instead of jumping from the strip
# to a far band, which the scan input's setup check in the functional mode would see.
set column_cells {}
set claimed {}
dict for {band groups} $in_band {
    set rows [band_rows [lindex $bands $band]]
    if {![llength $rows]} { error "links: no rows north of [[lindex $slices $band] getName]" }
    set next_row {}
    foreach group [lsort -integer -index 1 $groups] {
        lassign $group link stage span cells
        set pin_centre [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
        set span_width [expr {max([lindex $span 1] - [lindex $span 0], $dbu)}]
        set centre [dict get $lane_of $link]
        set window [expr {max($lane_width * ($stage_count + 1 - $stage) / $stage_count, 10 * $dbu)}]
        set items {}
        set length 0
        foreach inst $cells {
            set x $pin_centre
            if {[dict exists $pin_of $inst]} { set x [lindex [dict get $pin_of $inst] 0] }
            set x [expr {$centre + int(($x - $pin_centre) * 0.9 * $window / $span_width)}]
            set item [list $inst]
            set extra [lmap cell [feeding [$inst findITerm D] 2] { expr {[serves_links $cell] ? $cell : [continue]} }]
            if {$stage == $stage_count} {
                foreach term [[[$inst findITerm QN] getNet] getITerms] {
                    set load [$term getInst]
                    if {![regexp {^(INV|BUF)} [[$load getMaster] getName]]} continue
                    foreach far [[[$load findITerm Y] getNet] getITerms] {
                        if {[[[$far getInst] getMaster] isBlock]} { lappend extra $load }
                    }
                }
            }
            foreach cell $extra {
                if {[dict exists $claimed $cell] || [$cell isFixed]} continue
                dict set claimed $cell 1
                lappend item $cell
            }
            foreach cell $item { incr length [lindex [footprint $cell] 1] }
            lappend items [list $x $item]
        }
        set first [expr {[dict exists $next_row $link] ? [dict get $next_row $link] : 0}]
        set count [expr {min([llength $rows] - $first, int(ceil($length / (0.8 * $window))))}]
        if {$count < 1} { error "links: band $band has too few rows for link $link" }
        set cursors [lrepeat $count 0]
        set index 0
        foreach item [lsort -integer -index 0 $items] {
            set slot [expr {$index % $count}]
            set x [expr {max([lindex $item 0], [lindex $cursors $slot])}]
            foreach cell [lindex $item 1] {
                set x [put $cell [lindex $rows [expr {$first + $slot}]] $x]
                lappend column_cells $cell
            }
            lset cursors $slot $x
            incr index
        }
        dict set next_row $link [expr {$first + $count}]
        puts [format "links: link %d stage %d in %d rows of band %d, %.0f um wide about x %.0f um" \
            $link $stage $count $band [expr {$window / double($dbu)}] [expr {$centre / double($dbu)}]]
    }
}

# Root gate enables
# A root gate's enable combines the slice's clk_req with the slice's reset and a copy of it
# one cycle later. The logic goes beside the gate, and the register of the late copy beside
# the cell that feeds it, with the last link stage, where its scan neighbours are. The
# closed channels would otherwise keep both in the strip, a column away.
proc fanin_cells {iterm} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} continue
        lappend found $inst
        if {[$inst findITerm CLK] ne "NULL"} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend found {*}[fanin_cells $input] }
        }
    }
    return $found
}

foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set cells [lsort -unique [lmap inst [fanin_cells [$gate findITerm ENA]] {
        expr {[$inst isFixed] || [dict exists $stage_of $inst] ? [continue] : $inst}
    }]]
    if {[llength $cells] > 8} { error "links: the enable of [$gate getName] has [llength $cells] cells, more than a few gates" }
    set band 0
    for {set j 0} {$j < [llength $bands]} {incr j} {
        set y [lindex [$gate getLocation] 1]
        if {$y >= [lindex $bands $j 0] && $y < [lindex $bands $j 1]} { set band $j }
    }
    set rows [band_rows [lindex $bands $band]]
    set row 0
    foreach inst $cells {
        set feeder ""
        if {[$inst findITerm CLK] ne "NULL"} { set feeder [lindex [feeding [$inst findITerm D] 1] 0] }
        if {$feeder ne "" && [$feeder isFixed]} {
            lassign [$feeder getLocation] x y
            set feeder_row [lsearch -integer -index 0 -inline [band_rows [list $y [expr {$y + [[$feeder getMaster] getHeight]}]]] $y]
            put $inst $feeder_row [expr {$x + [[$feeder getMaster] getWidth]}]
        } else {
            put $inst [lindex $rows $row] [expr {[lindex [$gate getLocation] 0] - 4 * $dbu}]
            incr row
        }
    }
    lappend column_cells {*}$cells
    puts "links: [llength $cells] enable cells for [$gate getName]"
}

# The channels are closed to global placement, so that the top's own logic stays in the
# strip. They open again for the buffers of the repairs.
set column_blockages {}
for {set j 1} {$j < [llength $slices]} {incr j} {
    lappend column_blockages [odb::dbBlockage_create $block [$core xMin] \
        [[[lindex $slices $j] getBBox] yMax] [$core xMax] [[[lindex $slices [expr {$j - 1}]] getBBox] yMin]]
}
puts "links: [llength $column_cells] cells placed along the column, [llength $column_blockages] channels closed"
