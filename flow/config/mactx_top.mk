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
# Port buffers at the top (flow/margins.tcl): with TOP_PORT_BUFFERS = 1, the margins beside
# the slices get rows for the port buffers alone, made at the floorplan for their rails,
# out through placement, the clock tree and routing, and back in the first ECO round,
# which puts a buffer on each port there. Its trial met sign-off's setup and hold and
# its port buffer check, but flat timing across the hierarchy missed setup by 19.3 ps on
# the egress inputs, which the buffer makes 21 ps slower, and clock insertion by 12.3
# ps, so it stays off (see the port buffer record).
export TOP_PORT_BUFFERS ?= 0

# Trim of the slices' clock taps by the threshold voltage of their delay cells, after the
# trunk mend (flow/taps.tcl): with TAP_TRIM = 1 it brings each tap nearest the latest.
# On one layout it took the final report from -0.1 to +7.7 ps of setup and from -6.0 to
# -3.6 ps of hold; on the next (the slice's late clock gates made SLVT) from +1.2 to
# +0.3 ps of setup and from -0.5 to -2.9 ps of hold at SS, since the taps it made later
# capture the pcs_ready inputs later. The latest tap is no slack target, so it is off
# (see the top clock record).
export TAP_TRIM ?= 0

# Without them, the thin margins beside the slices get no rows: they hold the pins'
# straight wires, and cells there would draw the long north-south links into them.
ifeq ($(TOP_PORT_BUFFERS),1)
export ROW_HALO_X = 0.8
export MARGIN_ROWS = 1
else
export ROW_HALO_X = 6.0
endif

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
# 40 ps ahead of the slices' at SS. With the port buffers, which add their delay to the
# ports' paths both ways, a lead of 40 ps left the slices' egress space outputs 10.5 ps
# short of setup at SS and their egress data inputs 9.6 ps short of hold at FF; at 28 ps
# both came within 8 ps, and the ECO rounds closed them, but the clock tree step then put
# a delay before the taps' tree (the register tree's delays step by about 15 ps), which
# made the slices' clocks 18 ps later. With the port buffers on the outputs, whose hold
# at FF then stood 20 ps or more above zero in the top's frame, the lead is 15 ps: in the
# trials the tree step ended 18 to 21 ps ahead, with no delay before the taps' tree.
ifeq ($(TOP_PORT_BUFFERS),1)
export TOP_CLOCK_LEAD_PS = 15
else
export TOP_CLOCK_LEAD_PS = 40
endif

# ECO rounds
ifeq ($(TOP_PORT_BUFFERS),1)
# The ports run straight to the slices' pins until the ECO clock round, which puts a
# buffer on each, inputs and outputs, in the margins' rows level with its port; an output
# that misses setup at SS gets the buffer's SLVT twin in the setup round, and so does an
# input whose path misses setup at SS. Endpoints under
# 2 ps of hold at FF get a delay buffer, and so may slice pins, beside which the margins
# have rows: sign-off read the top's own input registers 1.5 ps below the flow's figure
# in the trial.
export ECO_PORT_BUFFERS = 1
export ECO_PORT_OUTPUTS = 1
export ECO_PORT_BUFFER = BUFx4f_ASAP7_75t_L
export ECO_PORT_BUFFER_FAST = BUFx4f_ASAP7_75t_SL
export ECO_PORT_INPUTS_FAST = 1
export ECO_HOLD_MARGIN = 2
export ECO_HOLD_BLOCK_PINS = 1
else
# The ports run straight to the slices' pins with no port buffer, and no hold buffer can
# stand beside those pins, where there are no rows.
export ECO_PORT_BUFFERS = 0
export ECO_HOLD_MARGIN = 0
export ECO_HOLD_BLOCK_PINS = 0
endif

# Delay buffers that the ECO hold round may put before the head of the register tree or
# of the taps' tree, to center hold into and out of the slices at FF
export SPINE_CENTER_STEPS = 3
