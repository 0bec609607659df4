# Clock trunks down to their pins (flow/trunks.tcl, after the ECO rounds). A trunk may
# drop below its layers within TRUNK_PIN_ACCESS um of a pin, as the manufacturability
# rules' check reads the trunk rule. A trunk net with a lower piece further out is routed
# anew with the signal nets whose lower wires stand within TRUNK_ACCESS_REACH um of the
# piece; from the second try, the cell whose pin a supply strap of the lowest trunk layer
# covers moves clear of it.
export TRUNK_PIN_ACCESS = 0.5
export TRUNK_ACCESS_REACH = 0.3
export TRUNK_ACCESS_TRIES = 4
ifeq ($(LEVEL),mactx_top)
export TRUNK_CLOCK_PORTS = clk tod_clk
else
export TRUNK_CLOCK_PORTS = clk clk_gated
endif
