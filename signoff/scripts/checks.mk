# Project checks beside sign-off: manufacturability rules, SLVT share, four-state run,
# scan shift

CHECKS_BUILD = build/checks
PENDING ?= signoff/pending
PYTHON ?= python3

.PHONY: check-rules check-slvt check-fourstate check-scan check-flat check-flat-selftest \
        check-rules-selftest check-slvt-selftest check-fourstate-selftest check-scan-selftest checks-selftest

# Manufacturability rules
# The rules come from the requirements, not from the flow's settings, so that the
# check stays independent of the scripts that apply them.
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
RULES_TECH_LEF = $(KIT_LEF)/asap7_tech_1x_201209.lef
RULES_LEFS = $(RULES_TECH_LEF) \
             $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(KIT_LEF)/fakeram7_64x256.lef \
             $(KIT_LEF)/fakeregfile_64x64.lef
RULES_DEF ?= build/$(LEVEL)/final/$(LEVEL).def
RULES_SLICE_LEF ?= build/mactx_slice/mactx_slice.lef
RULES_COMMON = --padding-pins 5 --filler 'FILLER*'

rules_mactx_slice = --clock clk --clock clk_gated --trunk-layers M5-M6
rules_mactx_top = --lef $(RULES_SLICE_LEF) --clock clk --clock tod_clk --partition mactx_slice \
                  --trunk-layers M6-M7 --reserved-layer M7 --reserved-every 4

check-rules:
	@test -n "$(rules_$(LEVEL))" || { echo "check-rules: give LEVEL=mactx_slice or LEVEL=mactx_top"; exit 2; }
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) signoff/scripts/rules.py $(RULES_DEF) $(addprefix --lef ,$(RULES_LEFS)) $(RULES_COMMON) \
	    $(rules_$(LEVEL)) > $(CHECKS_BUILD)/rules_$(LEVEL).log; \
	status=$$?; cat $(CHECKS_BUILD)/rules_$(LEVEL).log; \
	key="$(LEVEL)/manufacturing_rules"; \
	if grep -q "^$$key " $(PENDING); then \
	    if [ $$status -eq 1 ]; then echo "check-rules: open, listed as $$key"; exit 0; fi; \
	    if [ $$status -eq 0 ]; then echo "check-rules: $$key is listed but every rule is met; remove the row"; exit 1; fi; \
	fi; \
	exit $$status

# The bad case breaks every rule a known number of times. Without the cell LEFs
# its rows and components are unknown, which must end as an unreadable input.
check-rules-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) signoff/scripts/rules.py tests/cases/rules_bad.def --lef $(RULES_TECH_LEF) \
	    --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(RULES_COMMON) --clock clk --trunk-layers M5-M6 \
	    --reserved-layer M7 --reserved-every 4 > $(CHECKS_BUILD)/rules_selftest.log; \
	status=$$?; cat $(CHECKS_BUILD)/rules_selftest.log; \
	test $$status -eq 1 \
	    && grep -q "clock trunks on M5-M6: 2 violations (2 trunk nets, 2 leaf nets, 2 pin access stubs)" $(CHECKS_BUILD)/rules_selftest.log \
	    && grep -q "signal pins: 3 violations (4 cells)" $(CHECKS_BUILD)/rules_selftest.log \
	    && grep -q "one M7 track in 4 free: 6 violations" $(CHECKS_BUILD)/rules_selftest.log \
	    || { echo "check-rules-selftest: the bad case did not give the expected counts"; exit 1; }
	@$(PYTHON) signoff/scripts/rules.py tests/cases/rules_bad.def --lef $(RULES_TECH_LEF) \
	    --clock clk --trunk-layers M5-M6; \
	test $$? -eq 2 || { echo "check-rules-selftest: a DEF without its cell LEFs was not refused"; exit 1; }
	@echo "check-rules-selftest: the bad cases failed as they must"

# SLVT share
# LEVEL alone checks the level's final routed netlist, which the limit holds, and a miss
# there can stand in the pending list as LEVEL/slvt_share. The top's netlist holds the
# slices as blocks, which are listed apart and not counted, since each slice's own
# cells are counted in its own final netlist.
SLVT_NETLIST = $(or $(NETLIST),$(BUILD)/$(LEVEL)/final/$(LEVEL).v)
slvt_label = $(if $(NETLIST),$(NETLIST),$(SLVT_NETLIST) (final netlist of $(LEVEL)))

check-slvt:
	@test -n "$(NETLIST)$(rules_$(LEVEL))" || { echo "check-slvt: give NETLIST=FILE, LEVEL=mactx_slice or LEVEL=mactx_top"; exit 2; }
	@echo "check-slvt: $(slvt_label)"
	@$(PYTHON) signoff/scripts/slvt_share.py $(SLVT_NETLIST) --limit 25; \
	status=$$?; key="$(LEVEL)/slvt_share"; \
	if [ -z "$(NETLIST)" ] && grep -q "^$$key " $(PENDING); then \
	    if [ $$status -eq 1 ]; then echo "check-slvt: open, listed as $$key"; exit 0; fi; \
	    if [ $$status -eq 0 ]; then echo "check-slvt: $$key is listed but the share is met; remove the row"; exit 1; fi; \
	fi; \
	exit $$status

# The routed top's case is over the limit only while its taps and slice blocks are left out
check-slvt-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) signoff/scripts/slvt_share.py tests/cases/slvt_share_bad.v --limit 25; \
	test $$? -eq 1 || { echo "check-slvt-selftest: the 30% netlist passed"; exit 1; }
	@$(PYTHON) signoff/scripts/slvt_share.py tests/cases/slvt_share_final_top.v --limit 25 > $(CHECKS_BUILD)/slvt_final_top.log; \
	status=$$?; cat $(CHECKS_BUILD)/slvt_final_top.log; \
	test $$status -eq 1 \
	    && grep -q "mactx_top: 3 SLVT of 10 standard cells" $(CHECKS_BUILD)/slvt_final_top.log \
	    && grep -q "not standard cells: mactx_slice 8" $(CHECKS_BUILD)/slvt_final_top.log \
	    || { echo "check-slvt-selftest: the routed top at 30% passed, or counted its taps or slices"; exit 1; }
	@$(PYTHON) signoff/scripts/slvt_share.py tests/cases/slvt_share_truncated.v --limit 25; \
	test $$? -eq 2 || { echo "check-slvt-selftest: the cut netlist was not refused"; exit 1; }
	@echo "check-slvt-selftest: the bad cases failed as they must"

# Four-state run
# FOURSTATE_SIM comes from tools/ and is called with the file list and the top.
fourstate_top = fourstate_$(subst mactx_,,$(1))_tb

# $(call fourstate_prepare,LEVEL,RTL folder,work folder) writes the file list. It is
# globbed by the shell, because the self-test copies the RTL in the same recipe.
define fourstate_prepare
	@test -n '$(value FOURSTATE_SIM)' || { echo "check-fourstate: FOURSTATE_SIM is not defined"; exit 2; }
	@test -f signoff/scripts/$(call fourstate_top,$(1)).sv || { echo "check-fourstate: no harness for $(1)"; exit 2; }
	@rm -rf $(3) && mkdir -p $(3)
	@{ ls $(2)/mactx_pkg.sv; ls $(2)/*_pkg.sv | grep -v '/mactx_pkg.sv$$'; ls $(2)/*.sv | grep -v '_pkg.sv$$'; \
	   ls $(2)/macros/*.sv tb/models/*.sv; echo signoff/scripts/$(call fourstate_top,$(1)).sv; } \
	   | sed 's|^\([^/]\)|$(CURDIR)/\1|' > $(3)/files.f
endef

# $(call fourstate_passes,LEVEL,work folder) is a shell condition. It shows the
# harness's own lines, or the end of the log where the harness never ran.
fourstate_passes = (cd $(2) && $(call FOURSTATE_SIM,files.f,$(call fourstate_top,$(1))) > run.log 2>&1; \
                    status=$$?; grep "fourstate:" run.log || tail -n 40 run.log; \
                    echo "$(1): $$(grep -c '^ERROR' run.log) errors in all, log in $(2)/run.log"; \
                    test $$status -eq 0 && grep -q "^fourstate: $(1) PASS" run.log)

check-fourstate:
	@test -n "$(rules_$(LEVEL))" || { echo "check-fourstate: give LEVEL=mactx_slice or LEVEL=mactx_top"; exit 2; }
	$(call fourstate_prepare,$(LEVEL),rtl,$(CHECKS_BUILD)/fourstate/$(LEVEL))
	@$(call fourstate_passes,$(LEVEL),$(CHECKS_BUILD)/fourstate/$(LEVEL)) || { echo "check-fourstate: $(LEVEL) FAIL"; exit 1; }

# A copy of the RTL with one control register's reset removed must fail at both levels.
FOURSTATE_BAD = $(CHECKS_BUILD)/fourstate_bad

check-fourstate-selftest:
	@rm -rf $(FOURSTATE_BAD) && mkdir -p $(FOURSTATE_BAD)
	@cp -r rtl $(FOURSTATE_BAD)/rtl
	@patch -s -d $(FOURSTATE_BAD) -p1 < tests/cases/fourstate_no_reset.patch
	$(call fourstate_prepare,mactx_slice,$(FOURSTATE_BAD)/rtl,$(FOURSTATE_BAD)/mactx_slice)
	@if $(call fourstate_passes,mactx_slice,$(FOURSTATE_BAD)/mactx_slice); then \
	    echo "check-fourstate-selftest: mactx_slice passed without the calendar reset"; exit 1; fi
	@grep -q "^fourstate: pcs_port unknown" $(FOURSTATE_BAD)/mactx_slice/run.log \
	    || { echo "check-fourstate-selftest: mactx_slice failed, but not on pcs_port"; exit 1; }
	$(call fourstate_prepare,mactx_top,$(FOURSTATE_BAD)/rtl,$(FOURSTATE_BAD)/mactx_top)
	@if $(call fourstate_passes,mactx_top,$(FOURSTATE_BAD)/mactx_top); then \
	    echo "check-fourstate-selftest: mactx_top passed without the calendar reset"; exit 1; fi
	@grep -q "^fourstate: pcs_port\[0\] unknown" $(FOURSTATE_BAD)/mactx_top/run.log \
	    || { echo "check-fourstate-selftest: mactx_top failed, but not on pcs_port"; exit 1; }
	@echo "check-fourstate-selftest: both levels failed without the calendar reset, as they must"

# Scan shift
# A netlist written from the placed database goes through the simulator with the kit's
# cells read from Liberty, the clock gate's and macros' models, and for the top a
# stand-in of the slice with one flop on each chain. SCAN_FROM is the build folder
# that holds each level's 3_place.odb and scan_chains.txt.
SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_FROM ?= build
SCAN_NETLIST = $(or $(NETLIST),$(SCAN_BUILD)/$(LEVEL)/3_place.v)
SCAN_CHAIN_FILE = $(or $(CHAINS),$(SCAN_FROM)/$(LEVEL)/scan_chains.txt)
SCAN_LIBS = $(foreach vt,RVT LVT SLVT, \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_COMMON = $(addprefix --liberty ,$(SCAN_LIBS)) $(addprefix --model ,$(wildcard tb/models/*.sv rtl/macros/*.sv))

scan_mactx_slice = --clock clk --clock clk_gated
scan_mactx_top = --clock clk --clock tod_clk \
                 --block mactx_slice=$(SCAN_BUILD)/mactx_slice/3_place.v,$(SCAN_FROM)/mactx_slice/scan_chains.txt

# $(call scan_run,NETLIST,CHAINS,WORK,OPTIONS) runs the check and keeps its exit status
scan_run = $(PIN) $(PYTHON) signoff/scripts/scan_shift.py $(1) $(2) --work $(3) \
               --sim '$(call SCAN_SIM,files.f,scan_shift_tb)' $(SCAN_COMMON) $(4)

$(SCAN_BUILD)/%/3_place.v: $(SCAN_FROM)/%/3_place.odb signoff/scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PIN) $(PNR) signoff/scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { cat $(@D)/write_netlist.log; rm -f $@; exit 2; }

check-scan: $(SCAN_NETLIST) $(if $(filter mactx_top,$(LEVEL)),$(SCAN_BUILD)/mactx_slice/3_place.v)
	@test -n "$(scan_$(LEVEL))" || { echo "check-scan: give LEVEL=mactx_slice or LEVEL=mactx_top"; exit 2; }
	@test -n '$(value SCAN_SIM)' || { echo "check-scan: SCAN_SIM is not defined"; exit 2; }
	@$(call scan_run,$(SCAN_NETLIST),$(SCAN_CHAIN_FILE),$(SCAN_BUILD)/$(LEVEL)/sim,$(scan_$(LEVEL))) \
	    > $(SCAN_BUILD)/$(LEVEL)/scan.log; \
	status=$$?; cat $(SCAN_BUILD)/$(LEVEL)/scan.log; exit $$status

# The small case passes as written. With the second flops of its two chains swapping
# their scan inputs, each chain gives back the other's pattern and must fail, and a
# chain file cut short must be refused.
SCAN_BAD = $(SCAN_BUILD)/selftest
scan_small = --clock clk --clock clk_gated

check-scan-selftest:
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	@$(call scan_run,tests/cases/scan_small.v,tests/cases/scan_small_chains.txt,$(SCAN_BAD)/good,$(scan_small)) \
	    > $(SCAN_BAD)/good.log; \
	status=$$?; cat $(SCAN_BAD)/good.log; \
	test $$status -eq 0 || { echo "check-scan-selftest: the good case did not pass"; exit 1; }
	@sed -e 's/\.SI(chain0_q0)/.SI(swap)/' -e 's/\.SI(chain1_q0)/.SI(chain0_q0)/' -e 's/\.SI(swap)/.SI(chain1_q0)/' \
	    tests/cases/scan_small.v > $(SCAN_BAD)/scan_crossed.v
	@$(call scan_run,$(SCAN_BAD)/scan_crossed.v,tests/cases/scan_small_chains.txt,$(SCAN_BAD)/crossed,$(scan_small)) \
	    > $(SCAN_BAD)/crossed.log; \
	status=$$?; cat $(SCAN_BAD)/crossed.log; \
	test $$status -eq 1 \
	    && grep -q "scan_out\[0\] .* FAIL, gives back scan_in\[1\] inverted after 3 cycles" $(SCAN_BAD)/crossed.log \
	    && grep -q "scan_out\[1\] .* FAIL, gives back scan_in\[0\] true after 4 cycles" $(SCAN_BAD)/crossed.log \
	    || { echo "check-scan-selftest: the crossed chains did not fail as expected"; exit 1; }
	@head -n 5 tests/cases/scan_small_chains.txt > $(SCAN_BAD)/chains_cut.txt
	@$(call scan_run,tests/cases/scan_small.v,$(SCAN_BAD)/chains_cut.txt,$(SCAN_BAD)/cut,$(scan_small)); \
	test $$? -eq 2 || { echo "check-scan-selftest: the cut chain file was not refused"; exit 1; }
	@echo "check-scan-selftest: the crossed chains failed and the cut chain file was refused, as they must"

checks-selftest: check-rules-selftest check-slvt-selftest check-fourstate-selftest check-scan-selftest check-flat-selftest

# Flat timing across the hierarchy
# The top's netlist with each slice's netlist and parasitics, one corner a session. It
# runs with LEVEL=mactx_top, for the kit's views of both corners.
FLAT_BUILD = $(CHECKS_BUILD)/flat
FLAT_FROM ?= build
flat_files = FLAT_TOP_NETLIST=$(FLAT_FROM)/mactx_top/final/mactx_top.v \
             FLAT_TOP_SPEF=$(FLAT_FROM)/mactx_top/final/mactx_top.spef \
             FLAT_SLICE_NETLIST=$(FLAT_FROM)/mactx_slice/final/mactx_slice.v \
             FLAT_SLICE_SPEF=$(FLAT_FROM)/mactx_slice/final/mactx_slice.spef \
             FLAT_SDC=constraints/mactx_top.sdc

check-flat:
	@test "$(LEVEL)" = mactx_top || { echo "check-flat: give LEVEL=mactx_top"; exit 2; }
	@mkdir -p $(FLAT_BUILD)
	@for corner in SS FF; do \
	    $(flat_files) FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_BUILD)/flat_$$corner.txt \
	        $(PIN) $(PNR) signoff/scripts/flat_timing.tcl > $(FLAT_BUILD)/flat_$$corner.log 2>&1 \
	        || { tail -n 20 $(FLAT_BUILD)/flat_$$corner.log; echo "check-flat: the run at $$corner failed"; exit 2; }; \
	done
	$(PYTHON) signoff/scripts/flat_timing.py $(FLAT_BUILD)/flat_SS.txt $(FLAT_BUILD)/flat_FF.txt --pending $(PENDING)

# Misses that are not listed must fail, and a report cut short must be refused
check-flat-selftest:
	@$(PYTHON) signoff/scripts/flat_timing.py tests/cases/flat_timing_missed_SS.txt tests/cases/flat_timing_missed_FF.txt \
	    --pending /dev/null; \
	test $$? -eq 1 || { echo "check-flat-selftest: unlisted misses passed"; exit 1; }
	@$(PYTHON) signoff/scripts/flat_timing.py tests/cases/flat_timing_cut_SS.txt tests/cases/flat_timing_missed_FF.txt \
	    --pending /dev/null; \
	test $$? -eq 2 || { echo "check-flat-selftest: a cut report was not refused"; exit 1; }
	@echo "check-flat-selftest: the bad reports failed as they must"
