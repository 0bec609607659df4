# Share of SLVT cells, held under the limit after each repair
#
# Setup repair reaches for SLVT first. Where that takes the share over the limit, the
# SLVT cells with the most setup slack go back to LVT, which has the same footprint and
# pins, until the share is at the limit. None with less than 30 ps of slack is touched.
proc limit_slvt_share {stage} {
    set share [slvt_share]
    puts [format "%s: SLVT %.1f%% of cells after repair" $stage $share]
    if {$share <= $::env(SLVT_LIMIT)} return
    set cells 0
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {![string match *_SL [$master getName]]} continue
        set twin [[ord::get_db] findMaster [string range [$master getName] 0 end-2]L]
        if {$twin eq "NULL"} continue
        set slack 1e9
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
            set value [get_property $pin slack_max]
            if {$value ne "" && $value < $slack} { set slack $value }
        }
        if {$slack >= 30} { lappend candidates [list $slack $inst $twin] }
    }
    set excess [expr {int(ceil(($share - $::env(SLVT_LIMIT)) / 100.0 * $cells))}]
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        if {$excess <= 0} break
        [lindex $candidate 1] swapMaster [lindex $candidate 2]
        incr excess -1
    }
    puts [format "%s: SLVT %.1f%% of cells after the swap to LVT" $stage [slvt_share]]
}
