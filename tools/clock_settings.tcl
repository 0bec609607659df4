# Router settings for the clock tree

# The tree is held to 60 ps of skew, half of the specification's 120 ps through both
# levels, so that the top's trunk can spend the rest. The slew limit at the registers
# keeps the typical corner's clock pins under sign-off's 60 ps. Clock gates may be
# copied, one copy for each leaf cluster, so that a gate sits near its registers and its
# enable is not timed against a clock edge 200 ps ahead of theirs.
set cts_options {-max_skew 60 -max_sink_slew 75 -clone_clock_gates}
