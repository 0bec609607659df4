# Margins beside the slices: rows for the port buffers alone
#
# The floorplan makes short rows between the core's edge and each slice's side, so that
# the power grid gives them rails, and then takes the rows and their end caps out again,
# keeping each row's description in the database. The first ECO round puts them back and
# places a buffer on each top port there, level with the port. Rows there through
# placement drew the repair buffers of the long links between the channels out to the
# east edge of the column (see the port buffer record).

# Rows beside a slice: shorter than half the core's width, and beside a block's side
proc margin_rows {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
    set rows {}
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r dx] >= [$core dx] / 2} continue
        foreach s $slices {
            if {([$r xMax] <= [$s xMin] || [$r xMin] >= [$s xMax]) && [$r yMax] > [$s yMin] - 5000 && [$r yMin] < [$s yMax] + 5000} {
                lappend rows $row
                break
            }
        }
    }
    return $rows
}

# Takes the margins' rows and their end caps out, keeping the rows' description
proc margin_rows_stash {} {
    set block [ord::get_db_block]
    set rows [margin_rows]
    set boxes [lmap row $rows { $row getBBox }]
    set caps 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TAP_CELL)} continue
        set b [$inst getBBox]
        foreach r $boxes {
            if {[$b xMin] >= [$r xMin] && [$b xMax] <= [$r xMax] && [$b yMin] >= [$r yMin] && [$b yMax] <= [$r yMax]} {
                odb::dbInst_destroy $inst
                incr caps
                break
            }
        }
    }
    set stash {}
    foreach row $rows {
        lappend stash [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
            [$row getDirection] [$row getSiteCount] [$row getSpacing]]
        odb::dbRow_destroy $row
    }
    odb::dbStringProperty_create $block margin_rows $stash
    puts "margins: [llength $stash] rows and $caps end caps taken out beside the slices"
}

# Puts the rows back with an end cap at each end; returns the number of rows
proc margin_rows_restore {} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block margin_rows]
    if {$property eq "NULL" || $property eq ""} { error "margins: the database holds no margin rows" }
    set cap [[ord::get_db] findMaster $::env(TAP_CELL)]
    set count 0
    foreach entry [$property getValue] {
        lassign $entry name site_name x y orient direction sites spacing
        set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
        if {$site eq "NULL"} {
            foreach lib [[ord::get_db] getLibs] {
                set site [$lib findSite $site_name]
                if {$site ne "NULL"} break
            }
        }
        set row [odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing]
        set r [$row getBBox]
        foreach {end at} [list L [$r xMin] R [expr {[$r xMax] - [$cap getWidth]}]] {
            set inst [odb::dbInst_create $block $cap PHY_EDGE_MARGIN_${count}_$end]
            $inst setOrient $orient
            $inst setLocation $at $y
            $inst setPlacementStatus FIRM
        }
        incr count
    }
    odb::dbProperty_destroy $property
    return $count
}
