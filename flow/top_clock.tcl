# Root gates and port nets of the top, ahead of its clock tree

# Root gates
# The RTL's gate is the smallest one, and at the top it drives a slice's clk_gated pin
# from the end of a 700 um trunk: it took 84 ps at the slow corner, and a buffer after
# it 20 ps more, which put the gated registers of the far slices 95 ps over the insertion
# budget. The root gates take the strongest gate of the kit in SLVT.
set root_gate ICGx5_ASAP7_75t_SL
set master [[ord::get_db] findMaster $root_gate]
if {$master eq "NULL"} { error "top clock: no cell $root_gate" }
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            $inst swapMaster $master
            incr sized
            break
        }
    }
}
if {$sized != $::env(SLICE_COUNT)} { error "top clock: $sized root gates found, expected $::env(SLICE_COUNT)" }
puts "top clock: $sized root gates are $root_gate"

# Straight port nets
# A net from a port straight to a slice pin gets no hold buffer at the top. The slice
# keeps 20 ps of hold in hand at every pin for the top's trunk, and the top has no rows
# beside the slices: buffers placed in the channels drew 1,458 such nets along the
# 5 um margins, and global routing overflowed there.
set straight_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {![llength [$net getBTerms]]} continue
    set block_pin 0
    set other 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set block_pin 1 } else { set other 1 }
    }
    if {$block_pin && !$other} { lappend straight_nets [$net getName] }
}
set_dont_touch [get_nets $straight_nets]
puts "top clock: [llength $straight_nets] straight port nets left as they are"


# Slice clock taps
# Each slice's clk pin and its root gate's clock pin are the taps into the slice. Left on
# the register tree, they came in from 290 to 373 ps at SS and flat timing read 180 ps of
# skew. They are taken off the clock here and get a tree of their own after the register
# tree is built (flow/spine.tcl).
set slice_taps {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [[[[$inst findITerm clk_gated] getNet] getFirstOutput] getInst]
    foreach iterm [list [$inst findITerm clk] [$gate findITerm CLK]] {
        lappend slice_taps $iterm
        $iterm disconnect
    }
}
puts "top clock: [llength $slice_taps] slice clock taps taken off the clock"
