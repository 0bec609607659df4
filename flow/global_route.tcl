# Global routing: routes on the gcell grid, repair on their parasitics, and the routes
# brought up to date with what the repair moved

source flow/load.tcl
set out $::env(LEVEL_DIR)
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/settings.tcl
source flow/padding.tcl
source $::env(PLACE_SETTINGS)
source $::env(ROUTE_SETTINGS)

global_route -guide_file $out/5_1_route.guide -congestion_report_file $out/5_1_congestion.rpt {*}$global_route_options
write_db $out/5_1_grt_first.odb

# Repair on the global routes
estimate_parasitics -global_routing
repair_design {*}$repair_design_options
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
source flow/slvt.tcl
limit_slvt_share grt
detailed_placement
check_placement
global_route -end_incremental -guide_file $out/5_1_route.guide -congestion_report_file $out/5_1_congestion.rpt

estimate_parasitics -global_routing
set report [open $out/5_1_grt_report.txt w]
puts $report "$::env(DESIGN), global routes, corners $corners, propagated clocks"
close $report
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
    tee -file $out/5_1_grt_report.txt -append $command
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 5 > $out/5_1_grt_hold.txt

write_db $out/5_1_grt.odb
