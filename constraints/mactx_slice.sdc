# mactx_slice, in ps and fF

set mode func
if {[info exists ::env(FLOW_MODE)]} { set mode $::env(FLOW_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set corner SS
if {[info exists ::env(SIGNOFF_CORNER)]} { set corner $::env(SIGNOFF_CORNER) }
if {[info exists ::env(FLOW_CORNERS)] && [llength $::env(FLOW_CORNERS)] > 1} { set corner both }

# Clocks
set period 740.7
if {$mode eq "shift"} { set period 10000.0 }
create_clock -name clk -period $period [get_ports clk]
create_clock -name clk_gated -period $period [get_ports clk_gated]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift runs with scan_en held high and the functional mode with it held low. The
# flow's own mode leaves it free, so that its repairs see the hold of the shift paths too.
if {$mode ne "flow"} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only. The kit's flops are 1.35 to 1.50 times slower at SS
# than at TT and 0.71 to 0.79 times as slow at FF, so the macros' arcs are scaled by 1.4
# late at the slow corner and by 0.71 early at the fast one, and their other side keeps
# the 10% floor. Their setup and hold checks grow by 1.4 at the slow corner and by 10%
# elsewhere, never shrink.
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
switch -glob -- $corner {
    FF* - BC* {
        set macro_early 0.71
        set macro_late 1.10
        set macro_check 1.10
    }
    TT* - TC* {
        set macro_early 0.90
        set macro_late 1.10
        set macro_check 1.10
    }
    both {
        # The flow's repairs see the slow and the fast corner in one session and take the
        # harder factor of each side.
        set macro_early 0.71
        set macro_late 1.40
        set macro_check 1.40
    }
    default {
        set macro_early 0.90
        set macro_late 1.40
        set macro_check 1.40
    }
}
set_timing_derate -early -cell_delay $macro_early $macro_cells
set_timing_derate -late -cell_delay $macro_late $macro_cells
set_timing_derate -early -cell_check 1.10 $macro_cells
set_timing_derate -late -cell_check $macro_check $macro_cells

# Environment
if {![info exists ::env(SDC_FOR_MODEL)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_gated [at_mean_arrival clk_gated]

# Hold in hand at every port. In the top's timing the slice's registers are clocked
# through the top's trunk as well, about 300 ps at the slow corner, and its 5% OCV moves
# each port path's hold by up to 20 ps that the slice's own timing doesn't see. The
# slice pays it, since it has rows beside its pins and the top's margins have none.
set top_hold -20

# Egress, 340 ps each way: the top's 300 ps plus 40 ps for the top's port buffer and wire
set egress_in [get_ports {egr_valid egr_data* egr_sop* egr_eop* egr_bytes* egr_tsreq* egr_port*}]
set_input_delay {*}$on_gated -max 340 $egress_in
set_input_delay {*}$on_gated -min $top_hold $egress_in
set egress_out [get_ports {egr_ready egr_space*}]
set_output_delay {*}$on_clk -max 340 $egress_out
set_output_delay {*}$on_clk -min $top_hold $egress_out

# PCS, 410 ps each way: the top's 370 ps plus 40 ps
set_input_delay {*}$on_clk -max 410 [get_ports pcs_ready]
set_input_delay {*}$on_clk -min $top_hold [get_ports pcs_ready]
set_output_delay {*}$on_clk -max 410 [get_ports {pcs_valid pcs_port*}]
set_output_delay {*}$on_clk -min $top_hold [get_ports {pcs_valid pcs_port*}]
set_output_delay {*}$on_gated -max 410 [get_ports {pcs_data* pcs_ctrl*}]
set_output_delay {*}$on_gated -min $top_hold [get_ports {pcs_data* pcs_ctrl*}]

# Ring, control frames, reset and slice number, 370 ps each way: the links are registered
# at both ends, so each side gets half the period
set north_in [get_ports {ring_req_in_* ring_rsp_in_* rst_n slice_id*}]
set_input_delay {*}$on_clk -max 370 $north_in
set_input_delay {*}$on_clk -min $top_hold $north_in

# Control beats, 300 ps in: the top's last link stage stands in the channel just north of
# the slice, so its part is a clock-to-output and a short wire. The slice keeps the rest,
# since ctl_valid enables the clock gates of the beat registers, whose clock arrives at
# the gates about 100 ps ahead of the registers.
set control_in [get_ports {ctl_valid ctl_port* ctl_data* ctl_last}]
set_input_delay {*}$on_clk -max 300 $control_in
set_input_delay {*}$on_clk -min $top_hold $control_in
set north_out [get_ports {ring_req_out_* ring_rsp_out_* ctl_ready}]
set_output_delay {*}$on_clk -max 370 $north_out
set_output_delay {*}$on_clk -min $top_hold $north_out

# Timestamp events, 370 ps, as the other registered links
set_output_delay {*}$on_gated -max 370 [get_ports ts_*]
set_output_delay {*}$on_gated -min $top_hold [get_ports ts_*]

# Scan chains, 340 ps each way: the top's 300 ps plus 40 ps, as the egress
set_input_delay {*}$on_gated -max 340 [get_ports scan_in*]
set_input_delay {*}$on_gated -min $top_hold [get_ports scan_in*]
set_output_delay {*}$on_gated -max 340 [get_ports scan_out*]
set_output_delay {*}$on_gated -min $top_hold [get_ports scan_out*]

# Root gate enable, 400 ps: the gate's latch is clocked about 280 ps before the slice's
# registers, so of 740.7 ps less 25 ps uncertainty, 30 ps gate setup and 60 ps of top wire,
# about 345 ps remain after the slice's clock arrival.
set_output_delay {*}$on_clk -max 400 [get_ports clk_req]
set_output_delay {*}$on_clk -min $top_hold [get_ports clk_req]
