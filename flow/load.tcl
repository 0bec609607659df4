# Views of the kit and the blocks, for every stage

# One corner, or the slow and the fast one together for the repairs after the clock
# tree, where hold at the fast corner counts as much as setup at the slow one
set corners $::env(FLOW_CORNER)
if {[info exists ::env(FLOW_CORNERS)]} { set corners $::env(FLOW_CORNERS) }
if {[info exists ::env(SIGNOFF_CORNER)]} { set corners $::env(SIGNOFF_CORNER) }
set corner [lindex $corners 0]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }

proc corner_libs {corner} {
    switch -- $corner {
        FF { set libs $::env(FAST_LIBS) }
        TT { set libs $::env(TYPICAL_LIBS) }
        default { set libs $::env(SLOW_LIBS) }
    }
    concat $libs $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$corner)
}

if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach each $corners {
        foreach lib [corner_libs $each] { read_liberty -corner $each $lib }
    }
} else {
    foreach lib [corner_libs $corner] { read_liberty $lib }
}

set_thread_count $::env(THREADS)
