# Timing of the final database at one corner, in a session of its own
#
# With the slow and the fast corner loaded together, the final stage's report read the
# top's port paths 42 to 50 ps worse than a session with one corner did on the same
# database, and the slice's hold 62 ps worse; sign-off times one corner at a time. The
# routed result (signoff/scripts/routed_result.py) takes its slack from these reports.

source flow/load.tcl
set out $::env(LEVEL_DIR)
read_db $out/6_final.odb
source flow/settings.tcl
read_spef $out/final/$::env(DESIGN).spef

# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read: they are read on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set name $out/6_final_timing_$corner
set report [open $name.txt w]
puts $report "$::env(DESIGN), routed, corner $corner, extracted"
close $report
foreach command {
    report_wns
    report_tns
    {report_worst_slack -max}
    {report_worst_slack -min}
    {report_check_types -max_slew -max_capacitance -max_fanout}
} {
    tee -file $name.txt -append $command
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > ${name}_paths.txt
report_checks -path_delay min -group_path_count 5 > ${name}_hold.txt
