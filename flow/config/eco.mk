# ECO rounds on the routed database (flow/eco.tcl). Kept apart from the level's settings,
# so that a change here reruns the ECO rounds alone.
#
# Port registers are brought within 27 ps of their clock's mean arrival, 10 ps inside
# sign-off's port skew bar (5% of the period, 37 ps), by moving each outlier's clock pin
# to a leaf net of its own branch at most 40 um away that has room for one more register
# (the tree's leaf clusters hold up to 16).
export ECO_PORT_SKEW_PS = 27
export ECO_PORT_BUFFERS ?= 1
export ECO_PORT_OUTPUTS ?= 0
export ECO_PORT_BUFFER ?= $(PORT_BUFFER)
# The setup round gives a port buffer on an output that misses setup at SS this faster twin
export ECO_PORT_BUFFER_FAST ?=
export ECO_PORT_INPUTS_FAST ?= 0
export ECO_LEAF_FANOUT = 18
export ECO_LEAF_DISTANCE = 40
# Endpoints with under 6 ps of hold at FF get a delay buffer: flat timing across the
# hierarchy reads hold inside a block a few ps worse than the block alone. A buffer goes
# in only where the endpoint has 150 ps of setup at FF.
export ECO_HOLD_MARGIN ?= 6
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_SETUP_ROOM = 150
export ECO_HOLD_BLOCK_PINS ?= 1

# The slice's egress inputs keep 46 ps of hold at FF, not 6: the top reads their hold up
# to 44 ps below the slice's own figure, since the top's port budgets count from its own
# registers, whose clock path shares nothing with the slices' (OCV on both whole paths);
# at 40 ps the top missed hold at FF by 4.0 ps on the egress inputs of the slices whose
# clock pins come in latest (layout of commit 89d3a07).
# Each endpoint gets the smallest delay cell that covers its shortfall, where it keeps 20
# ps of setup at SS. Each cell's hold gained at FF and setup lost at SS, in ps, are as
# measured on this slice's endpoints (the tenth percentile of the gain and the ninetieth
# of the loss; see the ECO record).
ifeq ($(LEVEL),mactx_slice)
export ECO_HOLD_PORTS = egr_data* egr_port* egr_bytes* egr_sop* egr_eop* egr_tsreq* egr_valid
endif
# At the top with its port buffers (TOP_PORT_BUFFERS), the egress inputs into the slices
# keep 6 ps of hold at FF, since flat timing read hold at FF up to 4.5 ps below the
# flow's own figure in the trials: a delay cell goes before the slice pin, in the margin's rows,
# where the pin keeps 10 ps of setup at SS. The slice pins load a cell with 11 fF or
# more, so the cells and their figures are the top's own, measured on four of the
# tightest egress pins in the port buffer trial (the least hold gained at FF, the most
# setup lost at SS; see the port buffer record).
ifeq ($(LEVEL)$(TOP_PORT_BUFFERS),mactx_top1)
export ECO_HOLD_PORTS = egr_data* egr_port* egr_bytes* egr_sop* egr_eop* egr_tsreq* egr_valid*
export ECO_HOLD_PORT_MARGIN = 6
export ECO_HOLD_SS_ROOM = 10
export ECO_HOLD_PORT_CELLS = BUFx6f_ASAP7_75t_R 7 18 BUFx4f_ASAP7_75t_R 11 30 BUFx3_ASAP7_75t_R 14 43 BUFx2_ASAP7_75t_R 20 68
endif
# A slice for a top with port buffers keeps 20 ps of hold at its egress inputs, since
# the top's port buffer adds its own and the top can put delay cells in its margins' rows
# where its frame reads less: in the trial the slice's ECO round then added 162 delay
# cells, against 2,825 at 40 ps. Its egress paths with under 45 ps of setup at SS take
# SLVT cells in the setup round (24 cells in the trial).
ifeq ($(LEVEL)$(TOP_PORT_BUFFERS),mactx_slice1)
export ECO_HOLD_PORT_MARGIN = 20
export ECO_PORT_SLVT_ROOM = 45
endif
# Without the port buffers, the slice's egress paths with under 15 ps of setup at SS take
# SLVT cells too (ECO_SETUP_ROOM gives the reason for 15 ps): on the RTL with the unsettled
# ports, four write buffer entries missed by up to 9.4 ps behind their delay cells, on
# wires that the repairs before the tree had given plain R buffers.
ifeq ($(LEVEL),mactx_slice)
ifneq ($(TOP_PORT_BUFFERS),1)
export ECO_PORT_SLVT_ROOM = 15
endif
endif
export ECO_PORT_SLVT_ROOM ?=

# At the top, every path with under 10 ps of setup at SS takes SLVT logic cells in the
# setup round: sign-off read the top's setup up to 4 ps below the flow's own figure, and
# on the layout of the RTL with the unsettled ports the repairs left the timestamp unit's
# longest paths in R and L cells, 52 ps short.
ifeq ($(LEVEL),mactx_top)
export ECO_SETUP_SLVT_ROOM = 10
endif
export ECO_SETUP_SLVT_ROOM ?=
export ECO_HOLD_PORTS ?=
export ECO_HOLD_PORT_MARGIN ?= 46
export ECO_HOLD_PORT_CELLS ?= BUFx2_ASAP7_75t_R 12 45 HB2xp67_ASAP7_75t_R 22 71 HB3xp67_ASAP7_75t_R 34 94 HB4xp67_ASAP7_75t_R 42 117
export ECO_HOLD_SS_ROOM ?= 20

# The setup round turns a delay cell into the plain buffer where its endpoint keeps less
# than 15 ps of setup at SS: the top reads some egress pins' setup 7 ps below the slice's
# own figure.
export ECO_SETUP_ROOM = 15

# At the top, the setup round also puts repeaters (BUFx16f) on nets whose load stands
# over 178 um from its driver and whose slew at SS is over ECO_SLEW_LIMIT in the flow's own
# extraction, which read 227 ps where sign-off read 344. They stand in the channels'
# rows. The top routes over a slice on M7 alone, and the channels repeat every 182.8 um,
# so a chain puts a repeater at each edge of a channel and a hop over a slice is at least
# 175.7 um. The slice's own repairs meet the limit, and its rows are everywhere.
#
# Every hop of such a net, a direct one between two channels included, is routed again
# with twice the spacing on M7 (ECO_SLEW_NDR), which lowers its coupling capacitance:
# in the port buffer trial it took sign-off's slew misses at the chains' far ends from
# 365 and 338 ps to under the limit. The limit to take a net is 180 ps, since a direct
# hop read 207 ps in the flow's final report and 324.5 ps in sign-off after its
# neighbours were routed again.
ifeq ($(LEVEL),mactx_top)
export ECO_SLEW_LIMIT = 180
export ECO_SLEW_NDR = M7 *2
endif
export ECO_SLEW_NDR ?=
export ECO_SLEW_LIMIT ?=
export ECO_SLEW_STEP = 178
export ECO_SLEW_BUFFER = BUFx16f_ASAP7_75t_R
