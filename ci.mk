# Continuous integration: everything that runs on each landing, in order
#
# A sign-off run ends with exit 0 on PASS, OPEN or PARTIAL and exit 1 on FAIL,
# so an item that fails and is not listed in signoff/pending stops the run.

CI_OUT = $(BUILD)/ci

.PHONY: ci ci-main ci-model ci-units ci-bench ci-flow ci-early ci-routed ci-checks ci-mutants

# The mutants run beside the rest, on the CPUs that the flow leaves free
MUTANT_CPUS = 0-6

ci:
	$(MAKE) -j2 ci-main ci-mutants
	@echo "ci: every step passed"

# The main steps one after another, each on the results of the one before
ci-main:
	$(MAKE) -j1 ci-model ci-units ci-bench ci-flow ci-early ci-routed ci-checks

# Reference model
ci-model:
	python3 -m pytest -q tests/test_model.py

# Unit benches of the RTL
ci-units:
	$(MAKE) -C tests/unit/crc run
	$(MAKE) -C tests/unit/read_pipe all
	sh tests/unit/write_side/run.sh 1
	sh tests/unit/write_side/run.sh 2
	sh tests/unit/top/run.sh sim 1
	sh tests/unit/top/run.sh verilator 1

# Lock, design, testbench and coverage of both levels
ci-bench:
	@mkdir -p $(CI_OUT)
	signoff run signoff/mactx_slice.toml --only lock,design,bench,coverage --out $(CI_OUT)/slice_bench
	signoff run signoff/mactx_top.toml --only lock,design,bench,coverage --out $(CI_OUT)/top_bench

# Mutants of both levels
ci-mutants:
	@mkdir -p $(CI_OUT)
	taskset -c $(MUTANT_CPUS) signoff run signoff/mactx_slice.toml --only mutants --out $(CI_OUT)/slice_mutants
	taskset -c $(MUTANT_CPUS) signoff run signoff/mactx_top.toml --only mutants --out $(CI_OUT)/top_mutants

# The flow at full size: the slice to its final routed database and its views, then
# the top on those views to its own
ci-flow:
	$(MAKE) final-slice report-slice
	$(MAKE) final-top report-top

# The routed levels: the router's own wiring, antenna, DRC and slack figures on the
# extracted wires, sign-off's placement, macro and supply checks, and the rules check.
# Sign-off's routing and timing checks take most of a full run, so they stay there.
ci-routed:
	python3 signoff/scripts/routed_result.py $(BUILD)/mactx_slice/6_final_report.txt $(BUILD)/mactx_slice/6_final_drc.rpt \
	    $(BUILD)/mactx_slice/6_final_timing_SS.txt $(BUILD)/mactx_slice/6_final_timing_FF.txt
	python3 signoff/scripts/routed_result.py $(BUILD)/mactx_top/6_final_report.txt $(BUILD)/mactx_top/6_final_drc.rpt \
	    $(BUILD)/mactx_top/6_final_timing_SS.txt $(BUILD)/mactx_top/6_final_timing_FF.txt
	$(MAKE) routed-result-selftest
	signoff run signoff/mactx_slice.toml --only placement,macros,grid --out $(CI_OUT)/slice_routed
	signoff run signoff/mactx_top.toml --only placement,macros,grid --out $(CI_OUT)/top_routed
	$(MAKE) check-rules LEVEL=mactx_slice
	$(MAKE) check-rules LEVEL=mactx_top

# Constraints and taps of each placed level
ci-early:
	signoff run signoff/mactx_slice.toml --early $(BUILD)/mactx_slice/3_place.def --out $(CI_OUT)/slice_early
	signoff run signoff/mactx_top.toml --early $(BUILD)/mactx_top/3_place.def --out $(CI_OUT)/top_early

# The project's own checks and their tests on bad inputs. The SLVT share is read from the
# synthesized netlists and from the final routed ones, which the limit holds.
ci-checks:
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest
	$(MAKE) checks-selftest
	$(MAKE) check-fourstate LEVEL=mactx_slice
	$(MAKE) check-fourstate LEVEL=mactx_top
	$(MAKE) check-scan LEVEL=mactx_slice
	$(MAKE) check-scan LEVEL=mactx_top
	$(MAKE) check-equiv LEVEL=mactx_slice
	$(MAKE) check-equiv LEVEL=mactx_top
	$(MAKE) check-flat LEVEL=mactx_top
	$(MAKE) check-equiv-selftest
	$(MAKE) check-slvt NETLIST=$(BUILD)/mactx_slice/1_synth.v
	$(MAKE) check-slvt NETLIST=$(BUILD)/mactx_top/1_synth.v
	$(MAKE) check-slvt LEVEL=mactx_slice
	$(MAKE) check-slvt LEVEL=mactx_top
	python3 signoff/scripts/placed_timing.py $(BUILD)/mactx_slice/3_place_report.txt $(BUILD)/mactx_top/3_place_report.txt
	$(MAKE) placed-timing-selftest
	$(MAKE) check-idle-power
	$(MAKE) check-idle-power-selftest

# A miss that is not listed must fail, and so must a report without its figures
.PHONY: placed-timing-selftest
placed-timing-selftest:
	@python3 signoff/scripts/placed_timing.py tests/cases/placed_report_missed.txt --pending /dev/null; \
	test $$? -eq 1 || { echo "placed-timing-selftest: an unlisted miss passed"; exit 1; }
	@python3 signoff/scripts/placed_timing.py tests/cases/placed_report_cut.txt; \
	test $$? -eq 2 || { echo "placed-timing-selftest: a cut report was not refused"; exit 1; }
	@echo "placed-timing-selftest: the bad inputs failed as they must"

.PHONY: routed-result-selftest
routed-result-selftest:
	@python3 signoff/scripts/routed_result.py tests/cases/routed_report_missed.txt tests/cases/routed_drc_bad.rpt \
	    tests/cases/routed_timing_missed_SS.txt tests/cases/routed_timing_missed_FF.txt --pending /dev/null; \
	test $$? -eq 1 || { echo "routed-result-selftest: unlisted misses passed"; exit 1; }
	@python3 signoff/scripts/routed_result.py tests/cases/routed_report_cut.txt tests/cases/routed_drc_bad.rpt \
	    tests/cases/routed_timing_missed_SS.txt; \
	test $$? -eq 2 || { echo "routed-result-selftest: a cut report was not refused"; exit 1; }
	@python3 signoff/scripts/routed_result.py tests/cases/routed_report_missed.txt tests/cases/routed_drc_bad.rpt \
	    tests/cases/routed_timing_cut.txt; \
	test $$? -eq 2 || { echo "routed-result-selftest: a cut timing report was not refused"; exit 1; }
	@python3 signoff/scripts/routed_result.py tests/cases/routed_report_missed.txt tests/cases/routed_drc_bad.rpt \
	    tests/cases/routed_timing_other.txt; \
	test $$? -eq 2 || { echo "routed-result-selftest: another level's timing report was not refused"; exit 1; }
	@echo "routed-result-selftest: the bad inputs failed as they must"
