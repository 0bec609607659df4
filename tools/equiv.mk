# Equivalence of a level's last netlist with its RTL
#
#   make check-equiv LEVEL=mactx_slice                     the final netlist
#   make check-equiv LEVEL=mactx_top NETLIST=FILE          any other netlist of the level,
#                                                          such as build/checks/scan/LEVEL/3_place.v
#
# Only a proof passes. A difference (exit 1), no answer within the budget (exit 2), a
# refused input or a run cut off by the time-out fails the target.

.PHONY: check-equiv check-equiv-selftest

EQUIV_BUILD = $(BUILD)/equiv
EQUIV_BUDGET = 900
EQUIV_NETLIST = $(or $(NETLIST),$(BUILD)/$(LEVEL)/final/$(LEVEL).v)
EQUIV_STAGES = $(BUILD)/$(LEVEL)/1_synth_stages

# The checker sees every clock of the level's constraints. Scan is held off, and
# scan_out, which the RTL ties low, is taken off both sides.
EQUIV_CLOCKS = $(shell sed -n 's/^create_clock .*get_ports \([A-Za-z0-9_]*\)\].*/\1/p' $(SDC))
EQUIV_SCAN = --remove-port scan_out --constant scan_en=0

# Hardened blocks and memories are compared at their pins, as their timing models give them
EQUIV_LIBS = $(SLOW_LIBS) $(BLOCK_LIBS_SS) $(MACRO_LIBS)

# $(call equiv_run,TOP,RTL,NETLIST,CLOCKS,LIBRARIES,BLACK BOXES,STAGES,WORK) is a shell
# command whose exit status is the checker's
define equiv_run
( $(PYTHON) tools/equiv_job.py --work $(8) --top $(1) --netlist $(3) $(addprefix --clock ,$(4)) \
      $(addprefix --lib ,$(5)) $(if $(7),--hints $(7)) $(EQUIV_SCAN) --budget $(EQUIV_BUDGET) --threads $(THREADS) \
      || exit 2; \
  work=$$(readlink -f $(8)); \
  $(PIN) gatesyn ref --top $(1) $(addprefix --lib ,$(5)) $(addprefix --blackbox ,$(6)) --remove-port scan_out \
      --threads $(THREADS) --findings $$work/in/ref.findings -o $$work/in/ref.v $(2) > $$work/ref.log 2>&1 \
      || { cat $$work/ref.log; exit 4; }; \
  cd $$work && timeout $$(( $(EQUIV_BUDGET) + 300 )) $(PIN) eqcheck --config job.yaml > eqcheck.out 2>&1; \
  status=$$?; grep -h "Verdict" eqcheck.out || tail -n 20 eqcheck.out; exit $$status )
endef

# The netlist is not a prerequisite: a check must never start the flow that makes it.
check-equiv:
	@test -n "$(SDC)" || { echo "check-equiv: give LEVEL=mactx_slice or LEVEL=mactx_top"; exit 2; }
	@test -s $(EQUIV_NETLIST) || { echo "check-equiv: no netlist $(EQUIV_NETLIST)"; exit 2; }
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "check-equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 2; }
	@echo "check-equiv: $(LEVEL) $(EQUIV_NETLIST), clocks $(EQUIV_CLOCKS)"
	@$(call equiv_run,$(DESIGN),$(RTL_FILES),$(EQUIV_NETLIST),$(EQUIV_CLOCKS),$(EQUIV_LIBS),$(BLOCKS),$(EQUIV_STAGES),$(EQUIV_BUILD)/$(LEVEL)) \
	    || { echo "check-equiv: $(LEVEL) FAIL, see $(EQUIV_BUILD)/$(LEVEL)/eqcheck.log"; exit 1; }
	@echo "check-equiv: $(LEVEL) PASS"

# The small case passes as written. One AND gate turned into an OR must give a
# difference (exit 1), and a netlist cut short must be refused.
EQUIV_BAD = $(EQUIV_BUILD)/selftest
EQUIV_SMALL_LIBS = $(foreach group,AO_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib, \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))
equiv_small = $(call equiv_run,equiv_small,tests/cases/equiv_small.sv,$(1),clk aux_clk,$(EQUIV_SMALL_LIBS),,,$(2))

check-equiv-selftest:
	@rm -rf $(EQUIV_BAD) && mkdir -p $(EQUIV_BAD)
	@$(call equiv_small,tests/cases/equiv_small.v,$(EQUIV_BAD)/good); \
	test $$? -eq 0 || { echo "check-equiv-selftest: the good case was not proved"; exit 1; }
	@sed 's/AND2x2_ASAP7_75t_R u_enable/OR2x2_ASAP7_75t_R u_enable/' tests/cases/equiv_small.v > $(EQUIV_BAD)/equiv_or.v
	@! cmp -s tests/cases/equiv_small.v $(EQUIV_BAD)/equiv_or.v || { echo "check-equiv-selftest: no gate was changed"; exit 1; }
	@$(call equiv_small,$(EQUIV_BAD)/equiv_or.v,$(EQUIV_BAD)/changed); \
	test $$? -eq 1 || { echo "check-equiv-selftest: the changed gate did not give a difference"; exit 1; }
	@head -n 12 tests/cases/equiv_small.v > $(EQUIV_BAD)/equiv_cut.v
	@$(call equiv_small,$(EQUIV_BAD)/equiv_cut.v,$(EQUIV_BAD)/cut); \
	test $$? -ne 0 || { echo "check-equiv-selftest: the cut netlist passed"; exit 1; }
	@echo "check-equiv-selftest: the changed gate and the cut netlist failed, as they must"
