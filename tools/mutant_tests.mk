# MUTANT TESTS
# Each answered survivor's patch is applied to a copy of rtl/, the bench is built as the sign-off builds
# it, with assertions on, and the named run must stop on the named assertion. The real RTL must pass
# the same run.
.PHONY: mutant-tests

MUTANT_TEST_DIR = $(BUILD)/mutant_tests
.PRECIOUS: $(MUTANT_TEST_DIR)/%/exit
MUTANT_RUN      = +test=bist

# SURVIVORS AND THEIR ASSERTIONS
MUTANT_TESTS = fmu_part-8 fmu_part-20 fmu-10 fmu-11

mutant_assert_fmu_part-8  = bist_gate_test_in_scan
mutant_assert_fmu_part-20 = p3_gate_with_valid
mutant_assert_fmu-10      = p2_gate_with_valid
mutant_assert_fmu-11      = a_cleared_after_low

# BENCH BUILD
# The sign-off's bench options, with assertions on. The kit's cell models give the clock gate.
BENCH_TOP     = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_CELLS   = $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_OPTIONS = --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups $(THREADS) --output-split-cfuncs 1000 -j $(THREADS) --build-jobs $(THREADS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# bench_build(folder): builds folder/obj/bench from folder/rtl
define bench_build
	cd $(1) && verilator $(BENCH_OPTIONS) --top-module $(BENCH_TOP) --Mdir obj -o bench \
	  -Irtl $(addprefix rtl/,$(notdir $(TOP_FILES))) $(CURDIR)/models/fakeregfile_128x64.sv $(BENCH_CELLS) \
	  $(addprefix $(CURDIR)/,$(BENCH_FILES)) \
	  > build.log 2>&1 || { tail -20 build.log; exit 1; }
endef

# The bench reads its cases from the project folder, as in the sign-off's runs.
define bench_run
	prlimit --fsize=50000000 --core=0 $(1)/obj/bench +verilator+seed+1 $(MUTANT_RUN) +period_ns=0.909 > $(1)/run.log 2>&1; \
	  echo $$? > $(1)/exit
endef

$(MUTANT_TEST_DIR)/real/exit: $(TOP_FILES) $(BENCH_FILES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl $(@D)/
	@$(call bench_build,$(@D))
	@$(call bench_run,$(@D))

$(MUTANT_TEST_DIR)/%/exit: tests/mutants/%.patch $(TOP_FILES) $(BENCH_FILES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl $(@D)/
	@patch -s -p1 -d $(@D) < $< || { echo "mutant $*: patch does not apply"; exit 1; }
	@$(call bench_build,$(@D))
	@$(call bench_run,$(@D))

# ONE MUTANT
# A mutant passes only if its run stops on its own assertion and never reaches the bench's verdict.
mutant-test-%: $(MUTANT_TEST_DIR)/%/exit
	@log=$(MUTANT_TEST_DIR)/$*/run.log; assertion=$(mutant_assert_$*); \
	if [ -z "$$assertion" ]; then echo "mutant $*: no assertion named"; exit 1; fi; \
	if [ "$$(cat $(MUTANT_TEST_DIR)/$*/exit)" != 0 ] && grep -q "Assertion failed.*\.$$assertion" $$log \
	   && ! grep -qx "BENCH PASS" $$log; then \
	  echo "mutant $*: caught by $$assertion"; \
	else \
	  echo "mutant $*: not caught by $$assertion (exit $$(cat $(MUTANT_TEST_DIR)/$*/exit)), see $$log"; exit 1; \
	fi

mutant-test-real: $(MUTANT_TEST_DIR)/real/exit
	@log=$(MUTANT_TEST_DIR)/real/run.log; \
	if [ "$$(cat $(MUTANT_TEST_DIR)/real/exit)" = 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "Assertion failed" $$log; then \
	  echo "real RTL: BENCH PASS"; \
	else \
	  echo "real RTL: no BENCH PASS (exit $$(cat $(MUTANT_TEST_DIR)/real/exit)), see $$log"; exit 1; \
	fi

# ALL MUTANTS
mutant-tests:
	@caught=0; failed=0; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-test-real; then real=pass; else real=fail; failed=1; fi; \
	for name in $(MUTANT_TESTS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-test-$$name; then caught=$$((caught + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "mutant tests: $$caught of $(words $(MUTANT_TESTS)) caught, real RTL $$real"; \
	test $$failed -eq 0
