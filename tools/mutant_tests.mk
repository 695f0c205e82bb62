# MUTANT TESTS
# Each answered survivor's patch is applied to a copy of rtl/, the bench is built with assertions on,
# and the named run must stop on the named assertion. The real RTL must pass every bench run, and the
# case patch, which no assertion can see, must come out not caught.
.PHONY: mutant-tests mutant-tests-build

MUTANT_TEST_DIR = $(BUILD)/mutant_tests
.PRECIOUS: $(MUTANT_TEST_DIR)/%/exit $(MUTANT_TEST_DIR)/real/obj/bench
MUTANT_RUN      = +test=bist

# SURVIVORS AND THEIR ASSERTIONS
MUTANT_TESTS = fmu_part-8 fmu_part-21 fmu-11

mutant_assert_fmu_part-8  = group_loads_on_rising_edge
mutant_assert_fmu_part-21 = p3_gate_with_valid
mutant_assert_fmu-11      = a_cleared_after_low

# BAD CASE
MUTANT_TEST_CASE = case-comment
mutant_patch_case-comment  = tests/cases/mutant_comment_only.patch
mutant_assert_case-comment = group_loads_on_rising_edge

# BENCH BUILD
# Assertions on, the kit's cell models for the clock gates and tie cells, and no C++ optimisation, as for the power
# report's netlist bench. Each build takes one thread, so THREADS builds run side by side.
BENCH_TOP     = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_CELLS   = $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
BENCH_OPTIONS = --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -j 1 --build-jobs 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# bench_build(folder): builds folder/obj/bench from folder/rtl
define bench_build
	cd $(1) && verilator $(BENCH_OPTIONS) --top-module $(BENCH_TOP) --Mdir obj -o bench \
	  -Irtl $(addprefix rtl/,$(notdir $(TOP_FILES))) $(CURDIR)/models/fakeregfile_128x64.sv $(BENCH_CELLS) \
	  $(addprefix $(CURDIR)/,$(BENCH_FILES)) \
	  > build.log 2>&1 || { tail -20 build.log; exit 1; }
endef

# bench_run(folder, name, arguments): the bench reads its cases from the project folder, as in the
# sign-off's runs, and takes the core period of the grade under check
define bench_run
	prlimit --fsize=50000000 --core=0 $(1)/obj/bench +verilator+seed+1 $(3) +period_ns=$(CHECK_PERIOD_NS) > $(1)/$(2).log 2>&1; \
	  echo $$? > $(1)/$(2).exit
endef

# MUTANT BUILDS
mutant_patch = $(or $(mutant_patch_$(1)),tests/mutants/$(1).patch)

$(MUTANT_TEST_DIR)/real/obj/bench: $(TOP_FILES) $(BENCH_FILES)
	@rm -rf $(MUTANT_TEST_DIR)/real
	@mkdir -p $(MUTANT_TEST_DIR)/real
	@cp -r rtl $(MUTANT_TEST_DIR)/real/
	@$(call bench_build,$(MUTANT_TEST_DIR)/real)

# mutant_build(name): builds the bench from the patched copy and makes the named run
define mutant_build
$(MUTANT_TEST_DIR)/$(1)/exit: $(call mutant_patch,$(1)) $(TOP_FILES) $(BENCH_FILES)
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp -r rtl $$(@D)/
	@patch -s -p1 -d $$(@D) < $$< || { echo "mutant $(1): patch does not apply"; exit 1; }
	@$$(call bench_build,$$(@D))
	@$$(call bench_run,$$(@D),run,$(MUTANT_RUN))
	@cp $$(@D)/run.exit $$@
endef

$(foreach name,$(MUTANT_TESTS) $(MUTANT_TEST_CASE),$(eval $(call mutant_build,$(name))))

# REAL RTL RUNS
# Every run of the design description, each with its own log.
BENCH_RUNS := $(shell python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
bench_arguments = $(shell python3 -c 'import json,sys; print(json.load(open("design.json"))["bench"]["plusargs"][int(sys.argv[1])])' $(1))
REAL_RUNS := $(addprefix $(MUTANT_TEST_DIR)/real/run-,$(addsuffix .exit,$(shell seq 1 $(BENCH_RUNS))))

$(MUTANT_TEST_DIR)/real/run-%.exit: $(MUTANT_TEST_DIR)/real/obj/bench
	@$(call bench_run,$(MUTANT_TEST_DIR)/real,run-$*,$(call bench_arguments,$(shell echo $$(($* - 1)))))

mutant-tests-build: $(REAL_RUNS) $(foreach name,$(MUTANT_TESTS) $(MUTANT_TEST_CASE),$(MUTANT_TEST_DIR)/$(name)/exit)

# ONE MUTANT
# A mutant is caught only if its run stops on its own assertion and never reaches the bench's verdict.
mutant-test-%: $(MUTANT_TEST_DIR)/%/exit
	@log=$(MUTANT_TEST_DIR)/$*/run.log; assertion=$(mutant_assert_$*); \
	if [ -z "$$assertion" ]; then echo "mutant $*: no assertion named"; exit 1; fi; \
	if [ "$$(cat $<)" != 0 ] && grep -q "Assertion failed.*\.$$assertion" $$log \
	   && ! grep -qx "BENCH PASS" $$log; then \
	  echo "mutant $*: caught by $$assertion"; \
	else \
	  echo "mutant $*: not caught by $$assertion (exit $$(cat $<)), see $$log"; exit 1; \
	fi

mutant-test-real: $(REAL_RUNS)
	@failed=0; \
	for run in $(shell seq 1 $(BENCH_RUNS)); do \
	  log=$(MUTANT_TEST_DIR)/real/run-$$run.log; \
	  if [ "$$(cat $(MUTANT_TEST_DIR)/real/run-$$run.exit)" = 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "Assertion failed" $$log; then :; \
	  else echo "real RTL: run $$run has no BENCH PASS (exit $$(cat $(MUTANT_TEST_DIR)/real/run-$$run.exit)), see $$log"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "real RTL: BENCH PASS in all $(BENCH_RUNS) runs"; fi; \
	test $$failed = 0

# ALL MUTANTS
# Result depends on the period: every run takes the grade's core period, the real RTL's runs
# hold the bench's cycle counts taken from simulated time, and the bist run, in which the
# assertions must fire, meets the 5 ns register clock at other core edges at each grade. Each grade
# works in its own folder under CHECKS, since make would otherwise take one grade's exit files for
# the other's.
MUTANT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) MUTANT_TEST_DIR=$(CHECKS)/mutant_tests

mutant-tests:
	@start=$$(date +%s); \
	$(MUTANT_MAKE) -j $(THREADS) -k mutant-tests-build; \
	caught=0; failed=0; \
	if $(MUTANT_MAKE) mutant-test-real; then real=pass; else real=fail; failed=1; fi; \
	for name in $(MUTANT_TESTS); do \
	  if $(MUTANT_MAKE) mutant-test-$$name; then caught=$$((caught + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	verdict=$$($(MUTANT_MAKE) mutant-test-$(MUTANT_TEST_CASE) 2>&1); \
	if [ $$? != 0 ] && echo "$$verdict" | grep -q "not caught by"; then \
	  case="not caught, as it must be"; \
	else \
	  echo "$$verdict"; case="not seen to fail"; failed=$$((failed + 1)); \
	fi; \
	echo "mutant tests at $(CHECK_PERIOD_PS) ps: $$caught of $(words $(MUTANT_TESTS)) caught, real RTL $$real, case $(MUTANT_TEST_CASE) $$case, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
