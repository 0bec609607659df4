# Kit views and placement settings shared by both levels

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# Standard cells in three threshold flavours; the first library read sets ps and fF
VTS = RVT LVT SLVT
corner_libs = $(foreach vt,$(VTS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS := $(call corner_libs,SS)
export TYPICAL_LIBS := $(call corner_libs,TT)
export FAST_LIBS := $(call corner_libs,FF)

export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Memories: typical views only, the same file at every corner
export MACRO_LIBS = $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_64x64.lib
export MACRO_LEFS = $(LEF_DIR)/fakeram7_64x256.lef $(LEF_DIR)/fakeregfile_64x64.lef

# Cells left out: the weakest sizes, as the kit's own flow does; the flop with Q (DFFHQx4
# and its falling twin), which has no scan twin; and the scan flops and clock gates, which
# only the scan swap and the RTL place.
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*

export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Padding rule: cells with this many signal pins or more get one site on each side
export PADDING_MIN_PINS = 5
export PADDING_SITES = 1

# Port buffers in LVT. The placement holds the SLVT share of the cells at 22%, under the
# specification's 25%, to leave room for the repairs of the clock tree and routing.
export PORT_BUFFER = BUFx2_ASAP7_75t_L
export SLVT_LIMIT = 22

# Timing of the flow
export FLOW_CORNER = SS

# Clock tree: SLVT buffers, the strongest at the root, and leaf clusters of at most 16
# registers within 25 um, so that each leaf net stays short and its slew sharp. In LVT the
# slice's tree took 310 to 330 ps at the slow corner, against its 280 ps share of the
# insertion budget; the buffers are about 2% of the cells.
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25

# Repairs after the tree see both corners, in the flow's mode with scan_en free
ROUTE_CORNERS = SS FF
ROUTE_MODE = flow
# The flow times both corners in one session and sign-off one corner a session, and at a
# hold margin of 15 ps three ring ports of the slice still missed hold by up to 2.7 ps at
# FF in sign-off.
export SETUP_MARGIN = 10
export HOLD_MARGIN = 20

# Extraction and GDS
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
