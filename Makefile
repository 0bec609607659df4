# MAC transmit block: synthesis and physical flow of both levels
#
# Each stage reruns only when the content of one of its inputs has changed: a stage
# depends on stamps under build/hash/ that are rewritten only when a file's sha256
# changes, so a fresh checkout over an old build folder redoes nothing.

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

BUILD = build
HASH = $(BUILD)/hash
THREADS ?= 8
CPUS ?= 7-14
PIN = taskset -c $(CPUS)
export THREADS

include tools/tools.mk
include tools/power.mk
include signoff/scripts/checks.mk
include signoff/scripts/power.mk
include ci.mk

.PHONY: all synth-slice floorplan-slice place-slice report-slice views-slice \
        synth-top floorplan-top place-top report-top check-floorplan check-floorplan-selftest FORCE

all: place-slice place-top

synth-slice floorplan-slice place-slice report-slice cts-slice grt-slice route-slice final-slice views-slice:
	$(MAKE) LEVEL=mactx_slice $(subst -slice,,$@)

synth-top floorplan-top place-top report-top cts-top grt-top route-top final-top:
	$(MAKE) LEVEL=mactx_top $(subst -top,,$@)

# Content stamps
$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

stamps = $(patsubst %,$(HASH)/%.sha,$(1))

# Floorplan check and its own tests on bad floorplans
check-floorplan:
	python3 flow/check_floorplan.py $(BUILD)/mactx_slice/3_place.def flow/config/mactx_slice.mk \
	    --floorplan $(BUILD)/mactx_slice/2_floorplan.def --chains $(BUILD)/mactx_slice/scan_chains.txt --pending $(PENDING)
	python3 flow/check_floorplan.py $(BUILD)/mactx_top/3_place.def flow/config/mactx_top.mk \
	    --chains $(BUILD)/mactx_top/scan_chains.txt --block-lef $(BUILD)/mactx_slice/mactx_slice.lef

# $(call floorplan_case,PERCENT,PENDING) checks the test floorplan at that utilization
# and keeps its utilization lines
floorplan_case = python3 flow/check_floorplan.py tests/cases/floorplan_util$(1).def flow/config/mactx_slice.mk \
    --floorplan tests/cases/floorplan_util$(1).def --chains tests/cases/floorplan_bad_chains.txt --pending $(2) \
    | grep "utilization" | tee $(BUILD)/check_floorplan_util.log

check-floorplan-selftest:
	@mkdir -p $(BUILD)
	@if python3 flow/check_floorplan.py tests/cases/floorplan_bad.def flow/config/mactx_slice.mk \
	    --floorplan tests/cases/floorplan_bad.def --chains tests/cases/floorplan_bad_chains.txt > $(BUILD)/check_floorplan_selftest.log 2>&1; then \
	    cat $(BUILD)/check_floorplan_selftest.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	    cat $(BUILD)/check_floorplan_selftest.log; echo "check_floorplan failed the bad floorplan, as it must"; \
	fi
	@$(call floorplan_case,50,/dev/null); \
	grep -q "^FAIL  utilization at the floorplan 50.0% against the specification's 57%" $(BUILD)/check_floorplan_util.log \
	    || { echo "check_floorplan passed a slice at 50% with no pending row"; exit 1; }
	@$(call floorplan_case,50,tests/cases/floorplan_pending.txt); \
	grep -q "^open  utilization at the floorplan 50.0% .*listed as mactx_slice/start_utilization" $(BUILD)/check_floorplan_util.log \
	    || { echo "check_floorplan did not take the pending row of a slice at 50%"; exit 1; }
	@$(call floorplan_case,57,/dev/null); \
	grep -q "^pass  utilization at the floorplan 57.0% against the specification's 57%" $(BUILD)/check_floorplan_util.log \
	    || { echo "check_floorplan failed a slice at 57%"; exit 1; }
	@$(call floorplan_case,57,tests/cases/floorplan_pending.txt); \
	grep -q "^FAIL  utilization at the floorplan 57.0% .*remove the row" $(BUILD)/check_floorplan_util.log \
	    || { echo "check_floorplan passed a pending row of a slice at 57%"; exit 1; }
	@echo "check_floorplan failed the slice at 50% without a pending row and the stale row at 57%, as it must"

ifdef LEVEL
include flow/config/common.mk
include flow/config/$(LEVEL).mk
include flow/config/eco.mk
include flow/config/trunks.mk

export LEVEL_DIR = $(BUILD)/$(LEVEL)
export SYNTH_DIR = $(LEVEL_DIR)
export SYNTH_NETLIST = $(LEVEL_DIR)/1_synth.v
export SYNTH_EFFORT ?= medium
export SIGNOFF_SDC_DIR = /opt/signoff
export RTL_INCLUDE = rtl
export RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# The top reads each slice as a hardened block, by its placed abstract and timing models
SLICE_DIR = $(BUILD)/mactx_slice
ifeq ($(LEVEL),mactx_top)
export BLOCK_LEFS = $(SLICE_DIR)/mactx_slice.lef
export BLOCK_LIBS_SS = $(SLICE_DIR)/mactx_slice_SS.lib
export BLOCK_LIBS_TT = $(SLICE_DIR)/mactx_slice_TT.lib
export BLOCK_LIBS_FF = $(SLICE_DIR)/mactx_slice_FF.lib
export SLICE_PINS = $(SLICE_DIR)/pins.json

# The top's GDS takes in the slice's own
BLOCK_GDS = $(SLICE_DIR)/final/mactx_slice.gds
CELL_GDS += $(BLOCK_GDS)
BLOCK_VIEWS = $(BLOCK_LEFS) $(BLOCK_LIBS_SS) $(BLOCK_LIBS_TT) $(BLOCK_LIBS_FF) $(SLICE_PINS)

# The slice is made in a clean environment, so that none of the top's settings reach it.
# A VIEWS_FROM given on the command line is passed on by hand, because the clean
# environment drops the MAKEFLAGS that would carry it, and so is TOP_PORT_BUFFERS, on
# which the hold that the slice keeps at its egress inputs depends.
$(BLOCK_VIEWS) &: FORCE
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$$FLOW_HOME" TMPDIR="$${TMPDIR:-/tmp}" \
	    $(MAKE) LEVEL=mactx_slice THREADS=$(THREADS) CPUS=$(CPUS) TOP_PORT_BUFFERS=$(TOP_PORT_BUFFERS) \
	    $(if $(filter command line,$(origin VIEWS_FROM)),VIEWS_FROM=$(VIEWS_FROM)) views
else
export BLOCK_LEFS =
export BLOCK_LIBS_SS =
export BLOCK_LIBS_TT =
export BLOCK_LIBS_FF =
BLOCK_VIEWS =
endif
export BLOCK_LIBS_SLOW = $(BLOCK_LIBS_SS)

CONFIG = flow/config/common.mk flow/config/$(LEVEL).mk tools/tools.mk

# The flow's variant, as a file whose content the stages that it changes depend on: a
# variant given on make's command line changes no committed file, and without it a
# build folder would keep the other variant's results. It holds whether the top buffers
# its ports, which sets the top's floorplan, clock and ECO rounds and the hold that the
# slice keeps at its egress inputs.
VARIANT = $(LEVEL_DIR)/variant.txt
$(VARIANT): FORCE
	@mkdir -p $(@D)
	@echo "TOP_PORT_BUFFERS=$(if $(filter 1,$(TOP_PORT_BUFFERS)),1,0)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
TOP_CLOCK = $(if $(filter mactx_top,$(LEVEL)),flow/top_clock.tcl flow/spine.tcl)
TOP_MARGINS = $(if $(filter mactx_top,$(LEVEL)),flow/margins.tcl)
LOAD = flow/load.tcl flow/settings.tcl $(SDC)

.PHONY: synth floorplan place report cts grt route final views image image-routed run

synth: $(LEVEL_DIR)/1_synth.v
floorplan: $(LEVEL_DIR)/2_floorplan.odb
place: $(LEVEL_DIR)/3_place.odb $(LEVEL_DIR)/3_place_report.txt
report: $(LEVEL_DIR)/3_place_report.txt
cts: $(LEVEL_DIR)/4_cts.odb
grt: $(LEVEL_DIR)/5_1_grt.odb
route: $(LEVEL_DIR)/5_2_route.odb
final: $(LEVEL_DIR)/6_final.odb $(foreach c,SS FF,$(LEVEL_DIR)/6_final_timing_$(c).txt)
views: $(LEVEL_DIR)/$(VIEWS_FROM).odb $(LEVEL_DIR)/$(LEVEL).lef $(foreach c,SS TT FF,$(LEVEL_DIR)/$(LEVEL)_$(c).lib)
image: $(LEVEL_DIR)/3_place.png
image-routed: $(LEVEL_DIR)/6_final.png

$(LEVEL_DIR)/1_synth.v: $(call stamps,$(RTL_FILES) $(SDC) tools/synth.tcl $(CONFIG) $(BLOCK_VIEWS))
	@mkdir -p $(LEVEL_DIR)
	$(PIN) $(SYNTH) 2>&1 | tee $(LEVEL_DIR)/1_synth.log

$(LEVEL_DIR)/2_floorplan.odb: $(call stamps,$(LEVEL_DIR)/1_synth.v $(LOAD) $(CONFIG) $(BLOCK_VIEWS) \
        flow/floorplan.tcl flow/floorplan.py flow/scan.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_top.tcl flow/tracks.tcl $(TOP_MARGINS) \
        $(VARIANT))
	$(PIN) $(PNR) flow/floorplan.tcl 2>&1 | tee $(LEVEL_DIR)/2_floorplan.log

$(LEVEL_DIR)/3_place.odb: $(call stamps,$(LEVEL_DIR)/2_floorplan.odb $(LOAD) $(CONFIG) $(BLOCK_VIEWS) \
        flow/place.tcl flow/links.tcl flow/scan.tcl flow/padding.tcl flow/slvt.tcl tools/place_settings.tcl)
	$(PIN) $(PNR) flow/place.tcl 2>&1 | tee $(LEVEL_DIR)/3_place.log

$(LEVEL_DIR)/3_place_report.txt: $(call stamps,$(LEVEL_DIR)/3_place.odb $(LOAD) $(CONFIG) $(BLOCK_VIEWS) flow/report.tcl tools/congestion.tcl)
	$(PIN) $(PNR) flow/report.tcl 2>&1 | tee $(LEVEL_DIR)/3_report.log

# The router's own settings for extraction
export EXTRACT_SETTINGS = tools/extract_settings.tcl

# Clock tree and routing: the repairs time both corners at once
ROUTED = FLOW_CORNERS="$(ROUTE_CORNERS)" FLOW_MODE=$(ROUTE_MODE)
ROUTE_TOOLS = $(PLACE_SETTINGS) $(CLOCK_SETTINGS) $(ROUTE_SETTINGS)

$(LEVEL_DIR)/4_cts.odb: $(call stamps,$(LEVEL_DIR)/3_place.odb $(LOAD) $(CONFIG) $(BLOCK_VIEWS) \
        flow/cts.tcl flow/macro_clock.tcl flow/padding.tcl $(ROUTE_TOOLS) $(TOP_CLOCK))
	$(ROUTED) $(PIN) $(PNR) flow/cts.tcl 2>&1 | tee $(LEVEL_DIR)/4_cts.log

$(LEVEL_DIR)/5_1_grt.odb: $(call stamps,$(LEVEL_DIR)/4_cts.odb $(LOAD) $(CONFIG) $(BLOCK_VIEWS) \
        flow/global_route.tcl flow/padding.tcl flow/slvt.tcl $(ROUTE_TOOLS))
	$(ROUTED) $(PIN) $(PNR) flow/global_route.tcl 2>&1 | tee $(LEVEL_DIR)/5_1_grt.log

$(LEVEL_DIR)/5_2_route.odb: $(call stamps,$(LEVEL_DIR)/5_1_grt.odb $(LOAD) $(CONFIG) $(BLOCK_VIEWS) \
        flow/detail_route.tcl $(ROUTE_TOOLS))
	$(ROUTED) $(PIN) $(PNR) flow/detail_route.tcl 2>&1 | tee $(LEVEL_DIR)/5_2_route.log

# ECO rounds on the routed database, each at the corner that judges its edits, alone
ECO_TOOLS = $(LOAD) $(CONFIG) $(BLOCK_VIEWS) flow/config/eco.mk flow/eco.tcl $(TOP_MARGINS) flow/padding.tcl $(ROUTE_TOOLS) $(EXTRACT_SETTINGS) $(TOP_CLOCK) \
    $(VARIANT)

$(LEVEL_DIR)/5_3_eco_clock.odb: $(call stamps,$(LEVEL_DIR)/5_2_route.odb $(ECO_TOOLS))
	ECO_ROUND=clock SIGNOFF_CORNER=SS ECO_IN=$(LEVEL_DIR)/5_2_route.odb ECO_OUT=$@ FLOW_MODE=$(ROUTE_MODE) \
	    $(PIN) $(PNR) flow/eco.tcl 2>&1 | tee $(LEVEL_DIR)/5_3_eco_clock.log

$(LEVEL_DIR)/5_4_eco_hold.odb: $(call stamps,$(LEVEL_DIR)/5_3_eco_clock.odb $(ECO_TOOLS))
	ECO_ROUND=hold SIGNOFF_CORNER=FF ECO_IN=$(LEVEL_DIR)/5_3_eco_clock.odb ECO_OUT=$@ FLOW_MODE=$(ROUTE_MODE) \
	    $(PIN) $(PNR) flow/eco.tcl 2>&1 | tee $(LEVEL_DIR)/5_4_eco_hold.log

$(LEVEL_DIR)/5_5_eco_setup.odb: $(call stamps,$(LEVEL_DIR)/5_4_eco_hold.odb $(ECO_TOOLS))
	ECO_ROUND=setup SIGNOFF_CORNER=SS ECO_IN=$(LEVEL_DIR)/5_4_eco_hold.odb ECO_OUT=$@ FLOW_MODE=$(ROUTE_MODE) \
	    $(PIN) $(PNR) flow/eco.tcl 2>&1 | tee $(LEVEL_DIR)/5_5_eco_setup.log

# Clock trunks mended where they drop to a pin further than the rule allows
$(LEVEL_DIR)/5_6_trunks.odb: $(call stamps,$(LEVEL_DIR)/5_5_eco_setup.odb $(LOAD) $(CONFIG) $(BLOCK_VIEWS) \
        flow/config/trunks.mk flow/trunks.tcl flow/trunk_access.tcl flow/padding.tcl $(ROUTE_TOOLS))
	$(PIN) $(PNR) flow/trunks.tcl 2>&1 | tee $(LEVEL_DIR)/5_6_trunks.log

# The top's slice clock taps trimmed on the routed wires by the threshold voltage of their
# delay cells (TAP_TRIM); the slice has no taps
ifeq ($(LEVEL)$(TAP_TRIM),mactx_top1)
export FINAL_FROM = 5_7_taps
else
export FINAL_FROM = 5_6_trunks
endif

$(LEVEL_DIR)/5_7_taps.odb: $(call stamps,$(LEVEL_DIR)/5_6_trunks.odb $(LOAD) $(CONFIG) $(BLOCK_VIEWS) \
        flow/taps.tcl flow/spine.tcl $(EXTRACT_SETTINGS))
	FLOW_CORNERS="SS FF" $(PIN) $(PNR) flow/taps.tcl 2>&1 | tee $(LEVEL_DIR)/5_7_taps.log

$(LEVEL_DIR)/6_final.odb: $(call stamps,$(LEVEL_DIR)/$(FINAL_FROM).odb $(LOAD) $(CONFIG) $(BLOCK_VIEWS) \
        flow/final.tcl $(GDS_WRITER) $(EXTRACT_SETTINGS) $(BLOCK_GDS))
	$(ROUTED) $(PIN) $(PNR) flow/final.tcl 2>&1 | tee $(LEVEL_DIR)/6_final.log

# Timing of the final database, each corner in a session of its own: with both loaded
# together, the final stage's own report reads port paths worse than sign-off does
$(LEVEL_DIR)/6_final_timing_%.txt: $(call stamps,$(LEVEL_DIR)/6_final.odb $(LOAD) $(CONFIG) $(BLOCK_VIEWS) flow/final_timing.tcl)
	SIGNOFF_CORNER=$* $(PIN) $(PNR) flow/final_timing.tcl 2>&1 | tee $(LEVEL_DIR)/6_timing_$*.log

# Views of a placed block: each corner's timing model in a session of its own, so that
# no corner's delays leak into another's model
$(LEVEL_DIR)/$(LEVEL)_%.lib: $(call stamps,$(LEVEL_DIR)/$(VIEWS_FROM).odb $(LOAD) $(CONFIG) flow/abstract.tcl)
	SIGNOFF_CORNER=$* $(PIN) $(PNR) flow/abstract.tcl 2>&1 | tee $(LEVEL_DIR)/4_views_$*.log

$(LEVEL_DIR)/$(LEVEL).lef: $(LEVEL_DIR)/$(LEVEL)_SS.lib

# A script of one's own in the level's settings, such as a look at a stage's database
run:
	$(PIN) $(PNR) $(SCRIPT)

$(LEVEL_DIR)/3_place.png: $(LEVEL_DIR)/3_place.def flow/image.tcl
	IMAGE_STAGE=3_place QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER $(PIN) openroad -no_init -exit flow/image.tcl > $(LEVEL_DIR)/3_image.log 2>&1

$(LEVEL_DIR)/6_final.png: $(LEVEL_DIR)/6_final.odb flow/image.tcl
	IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER $(PIN) openroad -no_init -exit flow/image.tcl > $(LEVEL_DIR)/6_image.log 2>&1

endif

# Sign-off of every level from its final database, with the project's own checks, one
# whole run at a time. A whole run of the top was stopped by the kernel for memory on a
# 47 GB machine (its own process reached 38.8 GB beside the mutants' 29 GB), so the top
# is run in groups of checks, one group at a time (listed in signoff/pending). The goals
# go with the bench, whose figures they bound, and the record with the timing checks,
# whose figures it compares with runs/signoff.csv (alone it has no figure to compare).
TOP_SIGNOFF_GROUPS = lock,size,structure,design,antenna,frozen,rebuilt,crossings,equiv,placement,grid \
    bench,coverage,gatesim,rtl,goals mutants parasitics,corners,slack,electrical,record clocks,sdc,constrained,exceptions \
    routing,lvs,macros drc power,ir levels,faults
.PHONY: signoff
signoff:
	$(MAKE) final-slice
	signoff run signoff/mactx_slice.toml --out $(BUILD)/signoff/mactx_slice
	$(MAKE) check-rules LEVEL=mactx_slice
	$(MAKE) check-slvt LEVEL=mactx_slice
	$(MAKE) final-top
	status=0; for group in $(TOP_SIGNOFF_GROUPS); do \
	    signoff run signoff/mactx_top.toml --only $$group --out $(BUILD)/signoff/mactx_top_$${group%%,*} || status=1; \
	done; exit $$status
	$(MAKE) check-rules LEVEL=mactx_top
	$(MAKE) check-slvt LEVEL=mactx_top
	$(MAKE) check-flat LEVEL=mactx_top
