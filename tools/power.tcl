# Cell power of a netlist over one simulated window, at the typical corner

foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# The constraints' driving cell is set again below on data inputs only
set ::env(SIGNOFF_CORNER) TT
set ::env(SDC_FOR_MODEL) 1
read_sdc $::env(POWER_SDC)
set data_inputs [all_inputs -no_clocks]
set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[get_property $clock sources] }

# The clocks are deleted, or their pins would toggle at the clock's rate even while the
# gated clock stands still. Their ports then keep the ideal clock's zero slew, because
# the netlist has no clock tree yet and one port drives every register.
delete_clock -all
set_input_transition 0 $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs

# The budgeted 5 fF at each output lies outside the block
set_load 0 [all_outputs]

# Activity of every pin from the simulation, under the bench's instance of the design
read_saif -scope $::env(POWER_BENCH)/$::env(POWER_INSTANCE) $::env(POWER_ACTIVITY)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
if {![regexp -line {^unannotated\s+0$} $annotation]} {
    puts "power: pins without simulated activity, no report written"
    exit 1
}

report_power -digits 4 > $::env(POWER_OUT)
report_power -digits 4
