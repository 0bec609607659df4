# Macro placement, from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Macro corners go on a grid of 2.16 um in y, common to the rows (0.27 um) and the M4
# tracks (0.048 um) that the memories' pins stand on, and 0.432 um in x.
proc on_grid {value step} { expr {floor($value / $step + 1e-9) * $step} }

if {$::env(DESIGN) eq "mactx_slice"} {
    set memories [find_macros fakeram7_64x256 {^u_realign\.u_bank[01]_group[0-3]\.u_ram$}]
    if {[llength $memories] != 8} { error "macros: found [llength $memories] buffer memories, expected 8" }
    lassign [size_of [lindex $memories 0]] width height

    # Two rows of four in the middle section. Bank 0 (even words) runs along the north
    # edge and bank 1 along the south, groups 0 to 3 from west to east, as the lanes run.
    # Every memory turns its pin edge west, to a channel of its own: the write data come
    # from the west, and each channel then carries the nets of one lane group alone, half
    # of what a shared channel between a facing pair had to take.
    set channel $::env(MACRO_PIN_CHANNEL)
    set pitch [expr {$width + $channel}]
    set section [expr {4 * $width + 3 * $channel}]
    set section_x [on_grid [expr {($core_lx + $core_ux - $section + $channel) / 2}] 0.432]
    set north_y [expr {$core_ly + [on_grid [expr {$core_uy - $core_ly - $height}] 2.16]}]
    foreach inst $memories {
        regexp {u_bank(\d)_group(\d)} [$inst getName] -> bank group
        set x [on_grid [expr {$section_x + $group * $pitch}] 0.054]
        if {$bank == 0} {
            place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
        } else {
            place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MX
        }
    }

    # Pin channels keep room for the hold buffers on the memories' inputs, but no more.
    # The blockage stops short of the end caps at the row ends.
    for {set group 1} {$group < 4} {incr group} {
        set x2 [expr {$section_x + $group * $pitch - $halo - 0.5}]
        set x1 [expr {$x2 - $channel + 2 * $halo + 1.0}]
        foreach {y1 y2} [list $core_ly [expr {$core_ly + $height}] $north_y [expr {$north_y + $height}]] {
            create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $::env(PIN_CHANNEL_DENSITY)
        }
    }

    # The context memory stands east of the rows at mid-height, beside the read pipeline,
    # with its pins towards the east band
    set context [find_macros fakeregfile_64x64 {^u_read\..*\.u_ram$}]
    if {[llength $context] != 1} { error "macros: found [llength $context] context memories, expected 1" }
    lassign [size_of $context] width height
    set x [on_grid [expr {$section_x + $section + 2 * $halo}] 0.432]
    set y [expr {$core_ly + [on_grid [expr {($core_uy - $core_ly - $height) / 2}] 2.16]}]
    place_macro -macro_name [$context getName] -location [list $x $y] -orientation MY
} else {
    # Slices stacked north to south from u_slice0, where the outline plan put them
    set slices [find_macros mactx_slice {^u_slice[0-7]$}]
    if {[llength $slices] != $::env(SLICE_COUNT)} { error "macros: found [llength $slices] slices" }
    foreach inst $slices {
        regexp {u_slice(\d)} [$inst getName] -> index
        place_macro -macro_name [$inst getName] -location [list $slice_x [lindex $slice_y $index]] -orientation R0
    }

}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
