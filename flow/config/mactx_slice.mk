# mactx_slice settings, by stage

export DESIGN = mactx_slice
export SDC = constraints/mactx_slice.sdc
export BLOCKS =

# Floorplan: cells and macros fill 50% of the core; the core is about twice as wide as tall.
# At the plan's 57% the router's estimate after placement put 15% of the die over what
# detailed routing fills, and the route did not close; at 50% it put 5% there.
export CORE_UTILIZATION = 50
export ASPECT_RATIO = 0.49
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.0
export ROW_HALO_X = 2.0
export MACRO_PIN_CHANNEL = 18.0
export PIN_CHANNEL_DENSITY = 40

# Pins: egress west and PCS east on M4 and M6 in turn, the rest on M5
export PIN_LAYERS_SIDE = M4 M6
export PIN_LAYERS_END = M5

# Routing and power
export ROUTING_LAYERS = M2-M6
export CLOCK_TRUNK_LAYERS = M5-M6
export TOP_LAYER = M6
export POWER_PIN_LAYER = M6
export RESERVED_LAYER =

# Scan
export SCAN_CHAINS = 16
export SCAN_FIRST_BIT = 0

# Placement: the cells swell where global routes crowd, up to 85% of the tracks, which
# leaves the detailed router room at the mouths of the memory channels
export PLACE_DENSITY = 0.64
export PLACE_OPTIONS = -routability_driven -routability_target_rc_metric 0.85

# Views for the top: from the final, routed and extracted database
export VIEWS_FROM = 6_final
