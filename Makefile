# FMU build: synthesis, layout stages, checks and sign-off for both levels.

SHELL    := /bin/bash
BUILD    ?= build
THREADS  ?= 4
PLATFORM ?= $(FLOW_HOME)/platforms/asap7

export BUILD THREADS PLATFORM

.PHONY: ir-maps all test test-lane bench-part bench-top pictures cell-breakdown clean

all: test

include tools/tools.mk
include tools/mutant_proofs.mk
include flow/flow.mk
include flow/backend.mk
include flow/unit_pictures.mk
include checks/checks.mk
include checks/netlist_sim.mk
include checks/regfile_slack.mk
include checks/power_scan.mk
include checks/power_report.mk
include flow/handoff.mk
include flow/eco.mk
include tools/eco.mk
include tools/mutant_tests_eco.mk

# FUNCTION
# The sign-off command's lock, design, bench, coverage and mutant checks on the RTL, one level at a time.
# Coverage runs here since the RTL freeze.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

bench-part:
	signoff run signoff/fmu_part.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION)

bench-top:
	signoff run signoff/fmu.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION)

# LANDING CHECKS
# Three lanes run side by side, each with its own thread count, and each lane
# runs its steps in order. The layout lane keeps 4 threads, at which the layout
# repeats exactly. Every step runs, and the summary counts the steps that failed.
TEST_LANES          ?= function-top function-part layout
TEST_STEPS_function-top  = bench-top bench-top-eco
TEST_STEPS_function-part = bench-part bench-part-eco
TEST_STEPS_layout        = place-part eq-part early-part place-top early-top check-floorplan
TEST_THREADS_function-top  ?= 6
TEST_THREADS_function-part ?= 4
TEST_THREADS_layout        ?= 4

test:
	@mkdir -p $(BUILD)/test
	@start=$$(date +%s); \
	$(foreach lane,$(TEST_LANES),$(MAKE) --no-print-directory test-lane THREADS=$(TEST_THREADS_$(lane)) \
	  LANE_STEPS="$(TEST_STEPS_$(lane))" > $(BUILD)/test/$(lane).log 2>&1 & ) \
	wait; \
	passed=0; failed=0; \
	for lane in $(TEST_LANES); do \
	  echo "=== lane $$lane"; cat $(BUILD)/test/$$lane.log; \
	  passed=$$((passed + $$(grep -c '^=== .* passed$$' $(BUILD)/test/$$lane.log))); \
	  failed=$$((failed + $$(grep -c '^=== .* FAILED$$' $(BUILD)/test/$$lane.log))); \
	done; \
	expected=$(words $(foreach lane,$(TEST_LANES),$(TEST_STEPS_$(lane)))); \
	echo "checks: $$passed passed, $$failed failed, of $$expected, in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 && test $$passed -eq $$expected

test-lane:
	@for step in $(LANE_STEPS); do \
	  begin=$$(date +%s); \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "=== $$step passed"; else echo "=== $$step FAILED"; fi; \
	  echo "=== $$step took $$(( $$(date +%s) - begin )) s"; \
	done

clean:
	rm -rf $(BUILD)/*

# RUN RECORD PICTURES
# Small copies of the layout pictures for runs/ and the README, made from the flow's own pictures.
PICTURE_WIDTH ?= 640

pictures: place-part place-top gds-part gds-top
	@mkdir -p runs/img
	convert $(BUILD)/fmu_part/place/placed.png -resize $(PICTURE_WIDTH)x -colors 64 runs/img/fmu_part_placed.png
	convert $(BUILD)/fmu/place/placed.png -resize $(PICTURE_WIDTH)x -colors 64 runs/img/fmu_placed.png
	convert $(BUILD)/fmu/place/congestion.png -resize $(PICTURE_WIDTH)x -colors 64 runs/img/fmu_congestion.png
	convert $(BUILD)/fmu_part/final/final.png -resize $(PICTURE_WIDTH)x -colors 64 runs/img/fmu_part_final.png
	convert $(BUILD)/fmu/final/final.png -resize $(PICTURE_WIDTH)x -colors 64 runs/img/fmu_final.png

# IR MAPS
# Drawn from the per-node voltages of the last whole sign-off run of each level, against the
# level's locked limit, by scripts/ir_map.py (blue none, red the limit, white over it, grey no node).
IR_MAP_ARGS_fmu_part = --limit-pct 0.5 --bin 1 --scale 4
IR_MAP_ARGS_fmu      = --limit-pct 1.9 --bin 2 --scale 2

ir-maps: runs/img/fmu_part_ir.png runs/img/fmu_ir.png

runs/img/%_ir.png: scripts/ir_map.py FORCE
	@mkdir -p $(BUILD)/ir_maps runs/img
	python3 scripts/ir_map.py --ir $(BUILD)/signoff/$*/ir --supply 0.7 $(IR_MAP_ARGS_$*) --out $(BUILD)/ir_maps/$*.ppm
	convert $(BUILD)/ir_maps/$*.ppm $@

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on the partition and then the top, and
# the project's own checks. Every step runs, and the target fails if any of them failed.
# SIGNOFF_ARGS passes --release or --record to both runs of the command.
SIGNOFF_ARGS  ?=
SIGNOFF_STEPS ?= signoff-part signoff-top check-own check-scan check-power check-bist-netlist check-xprop-netlist power-report power-breakdown regfile-slack check-model mutant-proofs mutant-tests

.PHONY: signoff signoff-part signoff-top

signoff-part: gds-part views-part
	signoff run signoff/fmu_part.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-top: gds-top views-top
	signoff run signoff/fmu.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "=== $$step FAILED"; }; \
	done; \
	echo "sign-off steps failed: $$failed"; \
	test $$failed -eq 0

# CELL BREAKDOWN
# Each level's final cells by the step of the flow that added them, with their area and where
# they stand, against the count after synthesis. Taps and tie cells are counted apart.
CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_128x64.lef $(BUILD)/fmu_part/views/fmu_part.lef
synth_cells = $$(awk '/^standard cells/ {print $$3}' $(BUILD)/$(1)/synth/cells.txt)
cell_stages = $(foreach stage,place/placed cts/cts route/routed eco/eco,$(if $(wildcard $(BUILD)/$(1)/$(stage).def),--stage $(notdir $(stage)) $(BUILD)/$(1)/$(stage).def))

cell-breakdown:
	@mkdir -p $(BUILD)/reports
	@for level in fmu_part fmu; do \
	  test -f $(BUILD)/$$level/final/final.def || { echo "$$level has no final layout"; exit 1; }; \
	done
	set -o pipefail; python3 scripts/cell_breakdown.py --level fmu_part --def $(BUILD)/fmu_part/final/final.def --lef $(CELL_LEFS) \
	  --synth-cells $(call synth_cells,fmu_part) $(call cell_stages,fmu_part) --csv $(BUILD)/reports/cells_fmu_part.csv \
	  | tee $(BUILD)/reports/cells_fmu_part.txt
	set -o pipefail; python3 scripts/cell_breakdown.py --level fmu --def $(BUILD)/fmu/final/final.def --lef $(CELL_LEFS) \
	  --synth-cells $(call synth_cells,fmu) $(call cell_stages,fmu) --csv $(BUILD)/reports/cells_fmu.csv \
	  | tee $(BUILD)/reports/cells_fmu.txt
