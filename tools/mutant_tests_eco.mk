# REVISION MUTANT TESTS
# The base's survivors that an assertion answers, on the revision's copy of the RTL with the revision's bench.
# Read after tools/mutant_tests.mk, whose survivor list, assertions, runs and build options it takes.
.PHONY: mutant-tests-eco

ECO_MUTANT_DIR = $(ECO)/mutant_tests
.PRECIOUS: $(ECO_MUTANT_DIR)/%/exit $(ECO_MUTANT_DIR)/real/obj/bench $(ECO_MUTANT_DIR)/real/run-%.exit

ECO_BENCH_CELLS  = $(BENCH_CELLS)
ECO_RTL_FILES    = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(TOP_FILES)))
ECO_BENCH_FILES  = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

# eco_bench_build(folder): builds folder/obj/bench from folder/rtl and the revision's bench
define eco_bench_build
	cd $(1) && verilator $(BENCH_OPTIONS) --top-module $(BENCH_TOP) --Mdir obj -o bench \
	  -Irtl $(addprefix rtl/,$(notdir $(TOP_FILES))) $(CURDIR)/models/fakeregfile_128x64.sv $(ECO_BENCH_CELLS) \
	  $(addprefix $(CURDIR)/,$(ECO_BENCH_FILES)) \
	  > build.log 2>&1 || { tail -20 build.log; exit 1; }
endef

# REAL RTL
$(ECO_MUTANT_DIR)/real/obj/bench: $(ECO_SRC)/design.json
	@rm -rf $(ECO_MUTANT_DIR)/real
	@mkdir -p $(ECO_MUTANT_DIR)/real
	@cp -r $(ECO_SRC)/rtl $(ECO_MUTANT_DIR)/real/
	@$(call eco_bench_build,$(ECO_MUTANT_DIR)/real)

$(ECO_MUTANT_DIR)/real/run-%.exit: $(ECO_MUTANT_DIR)/real/obj/bench
	@$(call bench_run,$(ECO_MUTANT_DIR)/real,run-$*,$(call bench_arguments,$(shell echo $$(($* - 1)))))

ECO_REAL_RUNS = $(addprefix $(ECO_MUTANT_DIR)/real/run-,$(addsuffix .exit,$(shell seq 1 $(BENCH_RUNS))))

# MUTANTS AND THE CASE
define eco_mutant_build
$(ECO_MUTANT_DIR)/$(1)/exit: $(call mutant_patch,$(1)) $(ECO_SRC)/design.json
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp -r $(ECO_SRC)/rtl $$(@D)/
	@patch -s -p1 -d $$(@D) < $$< || { echo "mutant $(1): patch does not apply"; exit 1; }
	@$$(call eco_bench_build,$$(@D))
	@$$(call bench_run,$$(@D),run,$(MUTANT_RUN))
	@cp $$(@D)/run.exit $$@
endef

$(foreach name,$(MUTANT_TESTS) $(MUTANT_TEST_CASE),$(eval $(call eco_mutant_build,$(name))))

# VERDICT
# As in the base: caught only if the run stops on the named assertion without BENCH PASS, the real RTL
# passes every run with no assertion failed, and the comment-only case comes out not caught.
eco_caught = test "$$(cat $(ECO_MUTANT_DIR)/$(1)/exit)" != 0 \
  && grep -q "Assertion failed.*\.$(mutant_assert_$(1))" $(ECO_MUTANT_DIR)/$(1)/run.log \
  && ! grep -qx "BENCH PASS" $(ECO_MUTANT_DIR)/$(1)/run.log

mutant-tests-eco: $(ECO_REAL_RUNS) $(foreach name,$(MUTANT_TESTS) $(MUTANT_TEST_CASE),$(ECO_MUTANT_DIR)/$(name)/exit)
	@caught=0; failed=0; real=pass; \
	for run in $(shell seq 1 $(BENCH_RUNS)); do \
	  log=$(ECO_MUTANT_DIR)/real/run-$$run.log; \
	  if [ "$$(cat $(ECO_MUTANT_DIR)/real/run-$$run.exit)" = 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "Assertion failed" $$log; then :; \
	  else echo "revision RTL: run $$run has no BENCH PASS, see $$log"; real=fail; fi; \
	done; \
	if [ $$real = fail ]; then failed=1; fi; \
	$(foreach name,$(MUTANT_TESTS), \
	  if $(call eco_caught,$(name)); then echo "mutant $(name): caught by $(mutant_assert_$(name))"; caught=$$((caught + 1)); \
	  else echo "mutant $(name): not caught by $(mutant_assert_$(name)), see $(ECO_MUTANT_DIR)/$(name)/run.log"; failed=$$((failed + 1)); fi;) \
	if $(call eco_caught,$(MUTANT_TEST_CASE)); then case="not seen to fail"; failed=$$((failed + 1)); \
	else case="not caught, as it must be"; fi; \
	echo "revision mutant tests: $$caught of $(words $(MUTANT_TESTS)) caught, revision RTL $$real, case $(MUTANT_TEST_CASE) $$case"; \
	test $$failed -eq 0
