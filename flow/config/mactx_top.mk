# mactx_top settings, by stage

export DESIGN = mactx_top
export SDC = constraints/mactx_top.sdc
export BLOCKS = mactx_slice

# Floorplan: slices stacked north to south, the top's own logic in a strip at the north end
export SLICE_COUNT = 8
export SLICE_CHANNEL = 10.0
export SIDE_MARGIN = 5.0
export STRIP_UTILIZATION = 50
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.0
# The thin margins beside the slices get no rows: they hold the pins' straight wires,
# and cells there would draw the long north-south links into them.
export ROW_HALO_X = 6.0

# Pins: egress west and PCS east beside their slices, the clock west at mid-height
export PIN_LAYERS_SIDE = M4 M6
export PIN_LAYERS_END = M5 M7

# Routing and power: signals up to M7 with one track in four kept free, M8 and M9 for power
export ROUTING_LAYERS = M2-M7
export CLOCK_TRUNK_LAYERS = M6-M7
export TOP_LAYER = M7
export RESERVED_LAYER = M7
export RESERVED_EVERY = 4

# Scan
export SCAN_CHAINS = 8
export SCAN_FIRST_BIT = 128

# Placement
export PLACE_DENSITY = 0.60
export PLACE_OPTIONS =
