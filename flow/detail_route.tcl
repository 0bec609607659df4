# Detailed routing on the global routes' guides

source flow/load.tcl
set out $::env(LEVEL_DIR)
read_db $out/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/settings.tcl
source $::env(ROUTE_SETTINGS)

detailed_route -output_drc $out/5_2_route_drc.rpt {*}$detailed_route_options
write_db $out/5_2_route.odb
