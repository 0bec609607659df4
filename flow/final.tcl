# Final database: fillers, extraction at both corners, reports, and the files of the
# hand-off and sign-off

source flow/load.tcl
set out $::env(LEVEL_DIR)
set final $out/final
file mkdir $final
read_db $out/$::env(FINAL_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/settings.tcl
source $::env(EXTRACT_SETTINGS)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Wiring and rule checks of the router
set report [open $out/6_final_report.txt w]
puts $report "$::env(DESIGN), routed, corners $corners, extracted"
puts $report "wiring faults [check_wiring]"
puts $report "antenna violations [check_antennas -report_file $out/6_final_antenna.txt]"
close $report
detailed_route -check_only -output_drc $out/6_final_drc.rpt

# Timing on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_options
write_spef $final/$::env(DESIGN).spef

# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read: they are read again on the extracted wires. Read
# before extraction, they kept a register from placement's estimate, and the report
# showed port hold misses of up to 74 ps that sign-off did not see.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach command {
    report_wns
    report_tns
    {report_worst_slack -max}
    {report_worst_slack -min}
    report_design_area
    report_clock_skew
    report_clock_latency
    {report_check_types -max_slew -max_capacitance -max_fanout}
} {
    tee -file $out/6_final_report.txt -append $command
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/6_final_paths.txt
report_checks -path_delay min -group_path_count 5 > $out/6_final_hold.txt
set report [open $out/6_final_report.txt a]
puts $report [format "SLVT %.1f%% of cells" [slvt_share]]
close $report

write_db $out/6_final.odb
write_def $final/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $final/$::env(DESIGN).v
write_sdc $final/$::env(DESIGN).sdc
source $::env(GDS_WRITER)
