# ECO rounds on the routed database (flow/eco.tcl). Kept apart from the level's settings,
# so that a change here reruns the ECO rounds alone.
#
# Port registers are brought within 27 ps of their clock's mean arrival, 10 ps inside
# sign-off's port skew bar (5% of the period, 37 ps), by moving each outlier's clock pin
# to a leaf net of its own branch at most 40 um away that has room for one more register
# (the tree's leaf clusters hold up to 16).
export ECO_PORT_SKEW_PS = 27
export ECO_PORT_BUFFERS ?= 1
export ECO_LEAF_FANOUT = 18
export ECO_LEAF_DISTANCE = 40
# Endpoints with under 6 ps of hold at FF get a delay buffer: flat timing across the
# hierarchy reads hold inside a block a few ps worse than the block alone. A buffer goes
# in only where the endpoint has 150 ps of setup at FF.
export ECO_HOLD_MARGIN ?= 6
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_SETUP_ROOM = 150
export ECO_HOLD_BLOCK_PINS ?= 1
