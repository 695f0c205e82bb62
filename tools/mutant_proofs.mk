# MUTANT PROOFS
# Each patch in tests/mutants/ is one surviving mutant of the sign-off's draw. The mutated copy of rtl/
# is synthesized and compared with the reference of the RTL, from a reset of 16 clock edges (the
# specification's shortest reset is 22 core cycles). Only exit 0 counts as proved.
.PHONY: mutant-proofs mutant-proofs-open

include tools/mutant_tests.mk

MUTANT_DIR    = $(BUILD)/mutant_proofs
MUTANT_BUDGET ?= 600
MUTANT_RTL    ?= rtl

# PROVED, AND THE CASE
MUTANT_PROOFS = fmu_part-97 fmu_part-109 fmu_part-106 fmu-102
MUTANT_CASE   = case-element-1

# NOT PROVED
# Tried on the whole partition with the register file's model, and on the top with its partitions.
MUTANT_OPEN = fmu_part-25 fmu_part-28 fmu-10 fmu-11 fmu-14 fmu-91

# WHAT EACH PROOF COMPARES
# The harnesses in tests/mutants/ stretch every later reset to 16 edges. The BIST one also holds the
# engine's outputs at 0 during a reset, because the partition only loads unreset P1 data from them then.
BIST_PROOF_FILES = rtl/fmu_pkg.sv rtl/fmu_part_bist.sv
PART_PROOF_FILES = $(PART_FILES) tests/mutants/fmu_part_reset.sv
PART_PROOF_JOB   = 'control_rule: off' 'constants: {scan_en: 0}'

define bist_proof
proof_top_$(1)   = fmu_part_bist
proof_files_$(1) = $$(BIST_PROOF_FILES)
proof_clock_$(1) = clk
proof_reset_$(1) = rst_n
endef

define bist_reset_proof
proof_top_$(1)   = fmu_part_bist_reset
proof_files_$(1) = $$(BIST_PROOF_FILES) tests/mutants/fmu_part_bist_reset.sv
proof_clock_$(1) = clk
proof_reset_$(1) = rst_n
endef

# The clock gates' extra pulses are the change itself, so the control rule is off for the partition.
define part_proof
proof_top_$(1)   = fmu_part_reset
proof_files_$(1) = $$(PART_PROOF_FILES)
proof_clock_$(1) = clk_core
proof_reset_$(1) = rst_n
proof_job_$(1)   = $$(PART_PROOF_JOB)
endef

$(foreach name,fmu_part-97 fmu_part-109 $(MUTANT_CASE),$(eval $(call bist_proof,$(name))))
$(foreach name,fmu_part-106 fmu-102,$(eval $(call bist_reset_proof,$(name))))
# The register file's model stands in for its cell, so the records read back are the ones written.
PART_MODEL_FILES = $(PART_PROOF_FILES) models/fakeregfile_128x64.sv

define part_model_proof
$(call part_proof,$(1))
proof_files_$(1) = $$(PART_MODEL_FILES)
proof_model_$(1) = yes
endef

$(foreach name,fmu_part-25 fmu_part-28 fmu-10,$(eval $(call part_model_proof,$(name))))

# The top's two resets are each stretched to 16 edges of their own clock. Its 64 register files stay
# cells here, because with their model synthesis passed 8 GB within two minutes.
define top_proof
proof_top_$(1)   = fmu_top_reset
proof_files_$(1) = $$(TOP_FILES) tests/mutants/fmu_top_reset.sv
proof_clock_$(1) = clk_core clk_reg
proof_reset_$(1) = rst_core_n rst_reg_n
proof_job_$(1)   = $$(PART_PROOF_JOB)
endef

$(foreach name,fmu-11 fmu-14 fmu-91,$(eval $(call top_proof,$(name))))

# ONE PROOF
# A module without registers is compared as logic alone. The checker refuses links and inputs in its
# own folder, so it runs in the real folder with its inputs in in/.
MUTANT_SYNTH_LIBS = $(foreach lib,$(call vt_libs,$(PART_VT)) $(if $(proof_model_$*),,$(MACRO_LIBS)),--lib $(lib))
MUTANT_EQ_LIBS    = $(if $(proof_model_$*),$(call vt_libs,RVT LVT SLVT),$(EQ_LIBS))
MUTANT_MEMORY     = $(if $(proof_model_$*),--mem-max-bits 8192)

# The register file's model is built without the bench's probes and injected faults, which synthesis
# cannot take. Both sides read the same stripped copy.
MODEL_STRIP = -e '/^  initial begin/,/^  end/d' -e '/^  always @(posedge [rw]clk) begin/,/^  end/d' \
  -e 's/return stuck .*;/return 1'"'"'b0;/'

mutant-proof-%: tests/mutants/%.patch
	@rm -rf $(MUTANT_DIR)/$*
	@mkdir -p $(MUTANT_DIR)/$*/in $(MUTANT_DIR)/$*/src/tests $(MUTANT_DIR)/$*/ref/tests
	@cp -r $(MUTANT_RTL) models $(MUTANT_DIR)/$*/src/
	@cp -r tests/mutants $(MUTANT_DIR)/$*/src/tests/
	@cp -r $(MUTANT_RTL) models $(MUTANT_DIR)/$*/ref/
	@cp -r tests/mutants $(MUTANT_DIR)/$*/ref/tests/
	@for side in src ref; do \
	  sed $(MODEL_STRIP) models/fakeregfile_128x64.sv > $(MUTANT_DIR)/$*/$$side/models/fakeregfile_128x64.sv; \
	done
	@patch -s -p1 -d $(MUTANT_DIR)/$*/src < $<
	@start=$$(date +%s); \
	cd $(MUTANT_DIR)/$*/src && $(SYNTH) --top $(proof_top_$*) $(MUTANT_SYNTH_LIBS) $(MUTANT_MEMORY) --same-polarity --registers keep \
	  --effort 1 --provable --threads $(THREADS) --stages ../in/stages -o ../in/net.v $(proof_files_$*) > ../synth.log 2>&1 \
	  || { tail -5 ../synth.log; exit 1; }; \
	cd ../ref && $(SYNTH) ref --top $(proof_top_$*) --lib "$(MUTANT_EQ_LIBS)" --threads $(THREADS) \
	  -o ../in/ref.v $(proof_files_$*) > ../ref.log 2>&1 || { tail -5 ../ref.log; exit 1; }; \
	cd $(CURDIR) && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(proof_top_$*)'"; \
	  echo "verilog_design2_top: '$(proof_top_$*)'"; \
	  echo "liberty_files: [$(foreach lib,$(MUTANT_EQ_LIBS),\"$(lib)\",)]" | sed 's/,]/]/'; \
	  if [ -n "$(proof_clock_$*)" ]; then \
	    echo "mode: reset"; \
	    echo "clock: [$(foreach clock,$(proof_clock_$*),'$(clock)',)]" | sed 's/,]/]/'; \
	    echo "reset: {$(foreach reset,$(proof_reset_$*),$(reset): 0,)}" | sed 's/,}/}/'; \
	    echo "reset_cycles: 16"; \
	  else \
	    echo "mode: strict"; \
	  fi; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  for line in $(proof_job_$*); do echo "$$line"; done; \
	} > $(MUTANT_DIR)/$*/job.yaml; \
	cd $$(realpath $(MUTANT_DIR)/$*) && $(EQ) --config job.yaml > eq.log 2>&1; status=$$?; \
	echo $$status > exit; \
	verdict=$$(grep -o 'Verdict: [A-Z-]*' eq.log | tail -1 | cut -d' ' -f2); \
	echo "mutant $*: $${verdict:-no verdict} (exit $$status) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ALL PROOFS
# The case changes the engine's outputs after reset, so it must come out different (exit 1).
mutant-proofs:
	@proved=0; failed=0; \
	for name in $(MUTANT_PROOFS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$name; then proved=$$((proved + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$(MUTANT_CASE) 2> /dev/null; \
	if [ "$$(cat $(MUTANT_DIR)/$(MUTANT_CASE)/exit 2> /dev/null)" = 1 ]; then case=found; else case=missed; failed=$$((failed + 1)); fi; \
	echo "mutant proofs: $$proved proved, $$failed failed, case $(MUTANT_CASE) $$case different"; \
	test $$failed -eq 0

mutant-proofs-open:
	@proved=0; open=0; \
	for name in $(MUTANT_OPEN); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$name; then proved=$$((proved + 1)); else open=$$((open + 1)); fi; \
	done; \
	echo "open mutant proofs: $$proved proved, $$open not proved"; \
	test $$open -eq 0
