# Placement: global placement, scan stitch, repair and legalization

source flow/load.tcl
set out $::env(LEVEL_DIR)
read_db $out/2_floorplan.odb
read_sdc $::env(SDC)
source flow/settings.tcl
source flow/scan.tcl
source flow/padding.tcl
source $::env(PLACE_SETTINGS)

# Each root gate goes into the channel just north of the slice that it clocks, under the
# slice's clk_gated pin, and legalization later takes it to the nearest free site.
# The gates and the link stages are placed ahead of global placement and held there.
if {$::env(DESIGN) eq "mactx_top"} {
    set block [ord::get_db_block]
    set root_gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] ne "clk_gated"} continue
            set slice [$iterm getInst]
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set top [[$slice getBBox] yMax]
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] \
                [expr {$top + int($::env(MACRO_HALO) * [$block getDbUnitsPerMicron]) + 540}]
            $inst setPlacementStatus FIRM
            lappend root_gates $inst
            puts "root gate [$inst getName] beside [$slice getName]"
        }
    }
    source flow/links.tcl
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$::env(PLACE_OPTIONS)

stitch_scan_chains $::env(SCAN_CHAINS) $out/scan_chains.txt

# The stage flops, root gates and gate enables that sat in the channels during global
# placement go back to the legalizer, and the channels open again
if {$::env(DESIGN) eq "mactx_top"} {
    foreach inst $column_cells { $inst setPlacementStatus PLACED }
    foreach gate $root_gates { $gate setPlacementStatus PLACED }
    foreach blockage $column_blockages { odb::dbBlockage_destroy $blockage }
}

# Port buffers
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# At the top, a port that runs straight to a slice's pin already meets the slice's own port
# buffer, so the top's buffer on it only crowds the edge: it is taken out again
set straight {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(PORT_BUFFER) [[$inst getMaster] getName]]} continue
    set port 0
    set block_pin 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]]} { set port 1 }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} { set block_pin 1 }
        }
    }
    if {$port && $block_pin} { lappend straight [$inst getName] }
}
if {[llength $straight]} {
    remove_buffers [get_cells $straight]
    puts "place: [llength $straight] port buffers between ports and slice pins taken out"
}

# The nets from a port straight to a slice pin are left as they are from here on (and
# again at the clock tree, flow/top_clock.tcl). Left to the repairs, two of them
# (egr_data[7754] and [7787], into slice pins of about 20 fF) got buffers placed in the
# channel 107 um north, since the margins beside the slices have no rows, and
# egr_data[7787] then missed setup at SS by 6.3 ps.
if {$::env(DESIGN) eq "mactx_top"} {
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
    puts "place: [llength $straight_nets] straight port nets left as they are"
}

# Slew, capacitance and fanout; scan_en and the other wide nets get their buffer trees here
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement

# Setup at the slow corner on legal places, then legalize what the repair moved or added
estimate_parasitics -placement
repair_timing -setup

# SLVT share
source flow/slvt.tcl
limit_slvt_share place
detailed_placement
optimize_mirroring
check_placement

write_db $out/3_place.odb
write_def $out/3_place.def
