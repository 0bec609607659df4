# mactx_top, in ps and fF

set mode func
if {[info exists ::env(FLOW_MODE)]} { set mode $::env(FLOW_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# Clocks
set period 740.7
set tod_period 3200.0
if {$mode eq "shift"} {
    set period 10000.0
    set tod_period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name tod_clk -period $tod_period [get_ports tod_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift runs with scan_en held high, which also holds the root gates open, and the
# functional mode with it held low. The flow's own mode leaves it free, so that its
# repairs see the hold of the shift paths too.
if {$mode ne "flow"} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# On-chip variation. The slices come with a timing model for each corner.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Environment
if {![info exists ::env(SDC_FOR_MODEL)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_tod [at_mean_arrival tod_clk]

# Egress and pause requests, 300 ps each way
set egress_in [get_ports {egr_valid* egr_data* egr_sop* egr_eop* egr_bytes* egr_tsreq* egr_port* egr_pfc_valid egr_pfc_port* egr_pfc_class* egr_pfc_xoff*}]
set_input_delay {*}$on_clk -max 300 $egress_in
set_input_delay {*}$on_clk -min 0 $egress_in
set egress_out [get_ports {egr_ready* egr_space* egr_pfc_ready}]
set_output_delay {*}$on_clk -max 300 $egress_out
set_output_delay {*}$on_clk -min 0 $egress_out

# PCS, 370 ps each way
set_input_delay {*}$on_clk -max 370 [get_ports pcs_ready*]
set_input_delay {*}$on_clk -min 0 [get_ports pcs_ready*]
set_output_delay {*}$on_clk -max 370 [get_ports {pcs_valid* pcs_port* pcs_data* pcs_ctrl*}]
set_output_delay {*}$on_clk -min 0 [get_ports {pcs_valid* pcs_port* pcs_data* pcs_ctrl*}]

# Configuration stream, 260 ps each way
set_input_delay {*}$on_clk -max 260 [get_ports {cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
set_input_delay {*}$on_clk -min 0 [get_ports {cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
set_output_delay {*}$on_clk -max 260 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last}]
set_output_delay {*}$on_clk -min 0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last}]

# Time of day, 1.3 ns against tod_clk
set_input_delay {*}$on_tod -max 1300 [get_ports tod_time*]
set_input_delay {*}$on_tod -min 0 [get_ports tod_time*]

# Scan chains, 300 ps each way. They run straight to the slices' pins, which keep 40 ps
# of their budget for the top's wire, as the egress does. The top's last chain holds the
# tod_clk registers, so its ports count against tod_clk.
set scan_in {}
set scan_out {}
for {set bit 0} {$bit < 135} {incr bit} {
    lappend scan_in "scan_in\[$bit\]"
    lappend scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$on_clk -max 300 [get_ports $scan_in]
set_input_delay {*}$on_clk -min 0 [get_ports $scan_in]
set_output_delay {*}$on_clk -max 300 [get_ports $scan_out]
set_output_delay {*}$on_clk -min 0 [get_ports $scan_out]
set_input_delay {*}$on_tod -max 300 [get_ports {scan_in[135]}]
set_input_delay {*}$on_tod -min 0 [get_ports {scan_in[135]}]
set_output_delay {*}$on_tod -max 300 [get_ports {scan_out[135]}]
set_output_delay {*}$on_tod -min 0 [get_ports {scan_out[135]}]

# Scan data in the functional mode
if {$mode eq "func"} {
    # scan_en is held low, so every scan flop takes D and no SI pin is read: what the scan
    # inputs carry reaches no register. In shift mode these paths run up to 1.3 mm to the
    # south slices and are timed against 10 ns.
    set_false_path -from [get_ports scan_in*]
    # The scan outputs are read by the tester in shift mode alone, so their value in the
    # functional mode is never used.
    set_false_path -to [get_ports scan_out*]
}
if {$mode eq "flow"} {
    # As in the functional mode for setup: the flow's repairs time the long scan links to
    # the slices for hold alone, and shift mode times them for setup at sign-off.
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# Asynchronous resets
# rst_n has no clock outside and only feeds the first stage of the core reset synchronizer.
# Its wire is held within one period of clk, so that an edge reaches the synchronizer in
# the cycle in which it arrives at the pin.
set_max_delay -ignore_clock_latency 740.7 -from [get_ports rst_n]
# A bound on an asynchronous input has no hold side.
set_false_path -hold -from [get_ports rst_n]
# tod_rst_n has no clock outside and feeds the first stages of its synchronizers on tod_clk
# and on clk, held within one period of the faster clock as rst_n is.
set_max_delay -ignore_clock_latency 740.7 -from [get_ports tod_rst_n]
# A bound on an asynchronous input has no hold side.
set_false_path -hold -from [get_ports tod_rst_n]

# Crossings between tod_clk and clk
# The handshake request enters a two-register synchronizer on clk. Its wire is held within
# one period of clk, so the synchronizer sees a change in the cycle in which it comes.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks tod_clk] -to [get_pins {u_ts_unit.u_request_sync.meta*/D}]
# Hold between unrelated clocks means nothing at a synchronizer.
set_false_path -hold -from [get_clocks tod_clk] -to [get_pins {u_ts_unit.u_request_sync.meta*/D}]
# The acknowledge enters a two-register synchronizer on tod_clk, bounded as the request is.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks clk] -to [get_pins {u_ts_unit.u_acknowledge_sync.meta*/D}]
# Hold between unrelated clocks means nothing at a synchronizer.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ts_unit.u_acknowledge_sync.meta*/D}]
# The snapshot is held from the edge that raises the request until the request falls, and
# clk loads it two or more cycles after the request rises. Its wires get one period of clk,
# less than the request's two register stages.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks tod_clk] -to [get_pins {u_ts_unit.snapshot_clk*/D}]
# The snapshot is stable while clk loads it, so it has no hold check against tod_clk.
set_false_path -hold -from [get_clocks tod_clk] -to [get_pins {u_ts_unit.snapshot_clk*/D}]
