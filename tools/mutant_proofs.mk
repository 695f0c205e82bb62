# MUTANT PROOFS
# Each patch in tests/mutants/ is one surviving mutant of the sign-off's draw. The mutated copy of rtl/
# is synthesized and compared with the reference of the RTL, from a reset of 16 clock edges (the
# specification's shortest reset is 22 core cycles). Only exit 0 counts as proved.
.PHONY: mutant-proofs mutant-proofs-open

MUTANT_DIR    = $(BUILD)/mutant_proofs
MUTANT_BUDGET ?= 600

# PROVED, AND THE CASE
MUTANT_PROOFS = fmu_part-98 fmu_part-109 fmu_part-106 fmu-102
MUTANT_CASE   = case-element-1

# NOT PROVED
# Undecided on the whole partition, or different only under inputs that the module never gets in the
# design: record contents, register handshakes, partition status.
MUTANT_OPEN = fmu_part-8 fmu_part-20 fmu-10 fmu_part-26 fmu_part-23 fmu-9 fmu-11 fmu-13 fmu-90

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

$(foreach name,fmu_part-98 fmu_part-109 $(MUTANT_CASE),$(eval $(call bist_proof,$(name))))
$(foreach name,fmu_part-106 fmu-102,$(eval $(call bist_reset_proof,$(name))))
$(foreach name,fmu_part-8 fmu_part-20 fmu-10 fmu_part-26,$(eval $(call part_proof,$(name))))

proof_top_fmu_part-23   = fmu_part_merge
proof_files_fmu_part-23 = rtl/fmu_pkg.sv rtl/fmu_part_plane_match.sv rtl/fmu_part_merge.sv
proof_top_fmu-9         = fmu_part_blend
proof_files_fmu-9       = rtl/fmu_pkg.sv rtl/fmu_part_blend.sv

proof_top_fmu-11   = fmu_sequencer
proof_files_fmu-11 = rtl/fmu_pkg.sv rtl/fmu_sequencer.sv
proof_clock_fmu-11 = clk
proof_reset_fmu-11 = rst_n
proof_top_fmu-90   = fmu_sequencer
proof_files_fmu-90 = rtl/fmu_pkg.sv rtl/fmu_sequencer.sv
proof_clock_fmu-90 = clk
proof_reset_fmu-90 = rst_n

proof_top_fmu-13   = fmu_reg_side
proof_files_fmu-13 = rtl/fmu_sync.sv rtl/fmu_reset_sync.sv rtl/fmu_reg_side.sv
proof_clock_fmu-13 = clk_reg
proof_reset_fmu-13 = rst_reg_n

# ONE PROOF
# A module without registers is compared as logic alone. The checker refuses links and inputs in its
# own folder, so it runs in the real folder with its inputs in in/.
MUTANT_SYNTH_LIBS = $(foreach lib,$(call vt_libs,$(PART_VT)) $(MACRO_LIBS),--lib $(lib))

mutant-proof-%: tests/mutants/%.patch
	@rm -rf $(MUTANT_DIR)/$*
	@mkdir -p $(MUTANT_DIR)/$*/in $(MUTANT_DIR)/$*/src/tests
	@cp -r rtl $(MUTANT_DIR)/$*/src/
	@cp -r tests/mutants $(MUTANT_DIR)/$*/src/tests/
	@patch -s -p1 -d $(MUTANT_DIR)/$*/src < $<
	@start=$$(date +%s); \
	cd $(MUTANT_DIR)/$*/src && $(SYNTH) --top $(proof_top_$*) $(MUTANT_SYNTH_LIBS) --same-polarity --registers keep \
	  --effort 1 --provable --threads $(THREADS) --stages ../in/stages -o ../in/net.v $(proof_files_$*) > ../synth.log 2>&1 \
	  || { tail -5 ../synth.log; exit 1; }; \
	cd $(CURDIR) && $(SYNTH) ref --top $(proof_top_$*) --lib "$(EQ_LIBS)" --threads $(THREADS) \
	  -o $(MUTANT_DIR)/$*/in/ref.v $(proof_files_$*) > $(MUTANT_DIR)/$*/ref.log 2>&1 || { tail -5 $(MUTANT_DIR)/$*/ref.log; exit 1; }; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(proof_top_$*)'"; \
	  echo "verilog_design2_top: '$(proof_top_$*)'"; \
	  echo "liberty_files: [$(foreach lib,$(EQ_LIBS),\"$(lib)\",)]" | sed 's/,]/]/'; \
	  if [ -n "$(proof_clock_$*)" ]; then \
	    echo "mode: reset"; \
	    echo "clock: ['$(proof_clock_$*)']"; \
	    echo "reset: {$(proof_reset_$*): 0}"; \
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
