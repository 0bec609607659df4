# Idle power ratio of a slice

PYTHON ?= python3
POWER_BUILD = build/checks/power
POWER_NETLIST = $(or $(NETLIST),build/mactx_slice/1_synth.v)
POWER_LIMIT = 15

.PHONY: check-idle-power check-idle-power-selftest

# Bench run and windows
# The workload run prints the bounds of its full-load window (load_*) and of the stretch in
# which the slice sleeps (idle_*).
POWER_BENCH = mactx_slice_tb
POWER_INSTANCE = dut
POWER_TOP = mactx_slice
POWER_PLUSARGS = +test=workload
POWER_SDC = constraints/mactx_slice.sdc
POWER_WINDOWS = load idle

# Typical corner of the kit, as sign-off's power check uses; the memories have no other
POWER_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS = $(foreach vt,RVT LVT SLVT, \
    $(POWER_KIT)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
    $(POWER_KIT)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(POWER_KIT)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
    $(POWER_KIT)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
    $(POWER_KIT)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
POWER_MACRO_LIBS = $(POWER_KIT)/fakeram7_64x256.lib $(POWER_KIT)/fakeregfile_64x64.lib

# Simulation inputs
# The netlist runs on the cells' functions read from Liberty, the clock gate's own model
# and the memories' models, with the bench as it runs on the RTL.
POWER_MODELS = $(wildcard rtl/macros/*.sv tb/models/*.sv)
POWER_BENCH_FILES = tb/mactx_tb_pkg.sv tb/mactx_slice_tb.sv
POWER_RTL_FILES = rtl/mactx_pkg.sv $(filter-out rtl/mactx_pkg.sv,$(wildcard rtl/*_pkg.sv)) \
                  $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

define power_prepare
	@test -f $(POWER_NETLIST) || { echo "check-idle-power: no netlist $(POWER_NETLIST)"; exit 2; }
	@rm -rf $(POWER_BUILD) && mkdir -p $(POWER_BUILD)
	@{ printf 'read_liberty -ignore_miss_func %s\n' $(POWER_LIBS); \
	   echo 'write_verilog -noattr $(POWER_BUILD)/cells.v'; } > $(POWER_BUILD)/cells.ys
	@TMPDIR=/tmp yosys -q -s $(POWER_BUILD)/cells.ys > $(POWER_BUILD)/cells.log 2>&1 \
	    || { cat $(POWER_BUILD)/cells.log; echo "check-idle-power: the cell models could not be written"; exit 2; }
	@printf '$(CURDIR)/%s\n' $(POWER_RTL_FILES) $(POWER_MODELS) $(POWER_BENCH_FILES) > $(POWER_BUILD)/rtl.f
	@{ echo $(CURDIR)/$(POWER_BUILD)/cells.v; printf '$(CURDIR)/%s\n' $(POWER_MODELS); \
	   realpath $(POWER_NETLIST); printf '$(CURDIR)/%s\n' $(POWER_BENCH_FILES); } > $(POWER_BUILD)/gates.f
endef

# Windows from the RTL, since the activity runs need their bounds before they start
define power_windows
	@$(PIN) $(call POWER_RTL_SIM,$(POWER_BUILD)/rtl.f,$(POWER_BENCH),$(POWER_PLUSARGS)) > $(POWER_BUILD)/rtl.log 2>&1; \
	grep -q '^BENCH PASS' $(POWER_BUILD)/rtl.log || { tail -n 20 $(POWER_BUILD)/rtl.log; \
	    echo "check-idle-power: the workload run failed on the RTL"; exit 2; }
	@$(foreach window,$(POWER_WINDOWS), \
	    $(PYTHON) signoff/scripts/power_window.py $(POWER_BUILD)/rtl.log --start $(window)_start_ns \
	        --end $(window)_end_ns > $(POWER_BUILD)/$(window).window || { cat $(POWER_BUILD)/$(window).window; exit 2; };)
endef

# Gate-level activity of both windows, side by side. Each run stops at its window's end
# and is judged by its log and SAIF file: the window must repeat the RTL's, the gated
# clock must follow clk in the full-load window and stand still in the idle one.
power_checks_load = --same clk_gated=clk
power_checks_idle = --stopped clk_gated --stopped clk_req

define power_activity
	@$(foreach window,$(POWER_WINDOWS), \
	    read from to < $(POWER_BUILD)/$(window).window; \
	    $(PIN) $(call POWER_SIM,$(POWER_BUILD)/gates.f,$(POWER_BENCH),$(POWER_INSTANCE),$$from,$$to,$(POWER_BUILD)/$(window).saif,$(POWER_PLUSARGS)) \
	        > $(POWER_BUILD)/$(window).sim.log 2>&1 &) wait
	@$(foreach window,$(POWER_WINDOWS), \
	    $(PYTHON) signoff/scripts/power_window.py $(POWER_BUILD)/$(window).sim.log --start $(window)_start_ns \
	        --end $(window)_end_ns --expect $$(cat $(POWER_BUILD)/$(window).window) \
	        --activity $(POWER_BUILD)/$(window).saif --scope $(POWER_BENCH)/$(POWER_INSTANCE) $(power_checks_$(window)) \
	        || { tail -n 20 $(POWER_BUILD)/$(window).sim.log; exit 2; };)
endef

# Power of each window. The router writes no report where a pin has no simulated activity.
define power_reports
	@$(foreach window,$(POWER_WINDOWS), \
	    TYPICAL_LIBS="$(POWER_LIBS)" MACRO_LIBS="$(POWER_MACRO_LIBS)" POWER_NETLIST=$(POWER_NETLIST) \
	    POWER_TOP=$(POWER_TOP) POWER_SDC=$(POWER_SDC) POWER_BENCH=$(POWER_BENCH) POWER_INSTANCE=$(POWER_INSTANCE) \
	    POWER_ACTIVITY=$(POWER_BUILD)/$(window).saif POWER_OUT=$(POWER_BUILD)/$(window).rpt \
	    $(PIN) $(POWER_ANALYSIS) > $(POWER_BUILD)/$(window).power.log 2>&1 &) wait
	@$(foreach window,$(POWER_WINDOWS), \
	    test -s $(POWER_BUILD)/$(window).rpt || { tail -n 20 $(POWER_BUILD)/$(window).power.log; \
	        echo "check-idle-power: no power report of the $(window) window"; exit 2; };)
endef

check-idle-power:
	@test -n '$(value POWER_SIM)' || { echo "check-idle-power: POWER_SIM is not defined"; exit 2; }
	$(power_prepare)
	$(power_windows)
	$(power_activity)
	$(power_reports)
	@$(PYTHON) signoff/scripts/idle_power.py $(POWER_BUILD)/load.rpt $(POWER_BUILD)/idle.rpt --limit $(POWER_LIMIT) \
	    --estimate "without wire capacitance and with the memories' typical-only views"

# The slice's own reports pass. An idle report edited to 15.5% of full load must fail, and
# a report cut off above its Total row must be refused.
POWER_CASES = tests/cases/idle_power
POWER_BAD = build/checks/power_selftest

check-idle-power-selftest:
	@mkdir -p $(POWER_BAD)
	@$(PYTHON) signoff/scripts/idle_power.py $(POWER_CASES)_full.rpt $(POWER_CASES)_idle.rpt --limit $(POWER_LIMIT); \
	test $$? -eq 0 || { echo "check-idle-power-selftest: the slice's own reports did not pass"; exit 1; }
	@$(PYTHON) signoff/scripts/idle_power.py $(POWER_CASES)_full.rpt $(POWER_CASES)_over.rpt --limit $(POWER_LIMIT); \
	test $$? -eq 1 || { echo "check-idle-power-selftest: an idle report at 15.5% of full load passed"; exit 1; }
	@head -n 8 $(POWER_CASES)_full.rpt > $(POWER_BAD)/full_cut.rpt
	@$(PYTHON) signoff/scripts/idle_power.py $(POWER_BAD)/full_cut.rpt $(POWER_CASES)_idle.rpt --limit $(POWER_LIMIT); \
	test $$? -eq 2 || { echo "check-idle-power-selftest: a cut report was not refused"; exit 1; }
	@echo "check-idle-power-selftest: the report over the limit failed and the cut report was refused, as they must"
