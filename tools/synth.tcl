# Synthesis of one level at the slow corner, driven by the variables of the make flow

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
foreach lib $::env(BLOCK_LIBS_SLOW) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] { read_lef $lef }
set_dont_use $::env(DONT_USE)

# Registers keep their names and kinds, so the gate netlist pairs with the RTL register
# for register, and none is merged because it equals another from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set blackboxes {}
foreach block $::env(BLOCKS) { lappend blackboxes -blackbox $block }
read_rtl -top $top -include $::env(RTL_INCLUDE) {*}$blackboxes {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC)

# Port budgets count from the registers' mean clock arrival, so the clock tree's depth
# must not shift them: the clocks are taken as ideal at the registers.
set_clock_latency 0 [all_clocks]

# The inner stages guide the equivalence checker and leave the netlist as it is
file delete -force $out/1_synth_stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/1_synth_stages

# Results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
