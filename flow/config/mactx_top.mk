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

# Clock: a slice's mean clock arrival at its registers after its clk_gated pin at SS (the
# slice's ECO round reads 279.2 ps), and the cell and its delay at SS that balance the
# slices' clock taps
export SLICE_CLOCK_MEAN_PS = 280
export SPINE_DELAY_CELL = BUFx2_ASAP7_75t_SL
export SPINE_STEP_PS = 14
# The top's registers' tree, with its long wires, is relatively slower at FF than the
# slices' trees: aligned at SS, the top's registers came 79 ps after the slices' at FF,
# and the outputs from the slices missed hold by 41 ps there. At 50 ps ahead at SS, the
# slices' inputs missed hold by up to 18 ps at FF instead. The registers' mean is set
# 40 ps ahead of the slices' at SS.
export TOP_CLOCK_LEAD_PS = 40

# ECO rounds
# The top's ports run straight to the slices' pins and get no port buffer yet, and no hold
# buffer can stand beside those pins, where there are no rows.
export ECO_PORT_BUFFERS = 0
export ECO_HOLD_MARGIN = 0
export ECO_HOLD_BLOCK_PINS = 0

# Delay buffers that the ECO hold round may put before the head of the register tree or
# of the taps' tree, to center hold into and out of the slices at FF
export SPINE_CENTER_STEPS = 3
