# Flat timing of the top: the top's netlist with every slice's netlist, each with its own
# parasitics, at one corner a session (FLAT_CORNER)

set corner $::env(FLAT_CORNER)
switch -- $corner {
    SS { set libs $::env(SLOW_LIBS) }
    FF { set libs $::env(FAST_LIBS) }
    default { error "flat timing: no corner $corner" }
}
foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }

# The slice links as a module, not as its timing model
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mactx_top

read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == mactx_slice" *]
if {[llength $slices] != 8} { error "flat timing: found [llength $slices] slices, expected 8" }
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Memories inside the slices: the same derates as in the slice's own constraints, since
# they have a typical view only
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
if {$corner eq "FF"} {
    set_timing_derate -early -cell_delay 0.71 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
    set_timing_derate -late -cell_check 1.10 $macro_cells
} else {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.40 $macro_cells
    set_timing_derate -late -cell_check 1.40 $macro_cells
}
set_timing_derate -early -cell_check 1.10 $macro_cells

set report $::env(FLAT_REPORT)
set file [open $report w]
puts $file "flat timing of mactx_top, corner $corner, [llength $slices] slices"
close $file
foreach command {
    {report_worst_slack -max}
    {report_worst_slack -min}
    {report_tns}
} {
    tee -file $report -append $command
}
report_checks -path_delay max -group_path_count 5 > [file rootname $report]_setup.txt
report_checks -path_delay min -group_path_count 5 > [file rootname $report]_hold.txt

# Insertion and skew are those of the tree itself, without the OCV derates of the slack
unset_timing_derate
set file [open $report a]
puts $file "clock latency without derates"
close $file
foreach command {
    {report_clock_latency -clock clk}
    {report_clock_skew -clock clk}
} {
    tee -file $report -append $command
}
