# Router settings for the clock tree

# Skew is held to 35 ps, so that the registers on port paths stay within sign-off's
# window of 37 ps (5% of the period) around their mean arrival, and the slices use a
# third of the 120 ps allowed through both levels. The slew limit of 60 ps at the
# registers holds at every corner, the typical one included. Clock gates may be copied,
# one copy for each leaf cluster, so that a gate sits near its registers and its enable
# is not timed against a clock edge 200 ps ahead of theirs.
set cts_options {-max_skew 35 -max_sink_slew 60 -clone_clock_gates -latency_for_inputs trees}

# Nets held to a range of layers, which the routers and repairs keep to
proc hold_to_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
