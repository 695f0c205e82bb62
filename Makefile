# FMU build: synthesis, layout stages, checks and sign-off for both levels.

SHELL    := /bin/bash
BUILD    ?= build
THREADS  ?= 4
PLATFORM ?= $(FLOW_HOME)/platforms/asap7

export BUILD THREADS PLATFORM

# SPEED GRADE
# One layout is built and signed off at two speed grades, 1.1 GHz (909 ps) and 1.2 GHz (833 ps).
# The constraints read the core period from CORE_PERIOD_PS. Synthesis and layout are built against
# the faster grade, and a run of the sign-off command sets the period of its own configuration.
# The own checks run at 1.1 GHz unless CORE_PERIOD_PS is given on their command line, and
# make checks-1200 runs those that depend on the period at 1.2 GHz (checks/grades.mk).
LAYOUT_PERIOD_PS ?= 833
CORE_PERIOD_PS   ?= $(LAYOUT_PERIOD_PS)
export CORE_PERIOD_PS

.PHONY: ir-maps all test test-lane bench-part bench-top bench-part-1200 bench-top-1200 pictures cell-breakdown clean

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
include checks/part_views.mk
include flow/handoff.mk
include flow/eco.mk
include tools/eco.mk
include tools/mutant_tests_eco.mk
include flow/eco_checks.mk
include checks/grades.mk

# FUNCTION
# The sign-off command's lock, design, bench, coverage and mutant checks on the RTL, one level at a time.
# Coverage runs here since the RTL freeze.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

bench-part:
	signoff run signoff/fmu_part.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION)

bench-top:
	signoff run signoff/fmu.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION)

# The 1.2 GHz grade runs the same bench at the faster clock. Its coverage and mutant draws are
# recorded in the run records rather than repeated on every landing.
SIGNOFF_FUNCTION_1200 ?= lock,design,bench

bench-part-1200:
	signoff run signoff/fmu_part_1200.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION_1200)

bench-top-1200:
	signoff run signoff/fmu_1200.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION_1200)

# Early runs of the 1.2 GHz grade's constraints, beside those of the 1.1 GHz grade.
.PHONY: early-part-1200 early-top-1200

early-part-1200:
	signoff run signoff/fmu_part_1200.toml -j $(THREADS) --early $(or $(wildcard $(BUILD)/fmu_part/place/placed.def),$(BUILD)/fmu_part/synth/synth.v)

early-top-1200:
	signoff run signoff/fmu_1200.toml -j $(THREADS) --early $(or $(wildcard $(BUILD)/fmu/place/placed.def),$(BUILD)/fmu/synth/synth.v)

# LANDING CHECKS
# Three lanes run side by side, each with its own thread count, and each lane
# runs its steps in order. The layout lane keeps 4 threads, at which the layout
# repeats exactly. Every step runs, and the summary counts the steps that failed.
TEST_LANES          ?= function-top function-part layout
TEST_STEPS_function-top  = bench-top bench-top-1200
TEST_STEPS_function-part = bench-part bench-part-1200
TEST_STEPS_layout        = place-part eq-part early-part early-part-1200 place-top check-endpoints-case early-top early-top-1200 check-floorplan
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
# Drawn from the per-node voltages of the last whole sign-off run of each configuration, against the
# level's locked limit, by scripts/ir_map.py (blue none, red the limit, white over it, grey no node).
IR_MAP_ARGS_fmu_part      = --limit-pct 0.5 --bin 1 --scale 4
IR_MAP_ARGS_fmu           = --limit-pct 1.9 --bin 2 --scale 2
IR_MAP_ARGS_fmu_part_1200 = $(IR_MAP_ARGS_fmu_part)
IR_MAP_ARGS_fmu_1200      = $(IR_MAP_ARGS_fmu)

ir-maps: runs/img/fmu_part_ir.png runs/img/fmu_ir.png runs/img/fmu_part_1200_ir.png runs/img/fmu_1200_ir.png

runs/img/%_ir.png: scripts/ir_map.py FORCE
	@mkdir -p $(BUILD)/ir_maps runs/img
	python3 scripts/ir_map.py --ir $(BUILD)/signoff/$*/ir --supply 0.7 $(IR_MAP_ARGS_$*) --out $(BUILD)/ir_maps/$*.ppm
	convert $(BUILD)/ir_maps/$*.ppm $@

# SIGN-OFF
# Every level of the base from its sources to GDS, checked against the base's record, then the
# sign-off command at both speed grades and the project's own checks. A rebuilt base whose GDS
# differs from the record stops the run. Every other step runs, and the target fails if any of
# them failed. SIGNOFF_ARGS passes --release or --record to every run of the command.
# signoff-base runs the steps alone, without the record, for the run that makes the record
# (make base-record).
#
# make signoff builds every layout, view and netlist first, in one make call. It then runs two
# lanes side by side, each a list of steps one after another: the four runs of the sign-off
# command at SIGNOFF_THREADS cores, and the own checks that read no sign-off run at THREADS.
# The power reports compare against the sign-off's runs, so they come last, once both lanes
# have ended. Each lane writes its log under $(BUILD)/lanes and prints it at the end.
SIGNOFF_ARGS       ?=
SIGNOFF_THREADS    ?= 10
SIGNOFF_INPUTS     = gds-part views-part gds-top views-top
SIGNOFF_LANE_RUNS  = signoff-part signoff-top signoff-part-1200 signoff-top-1200
SIGNOFF_LANE_OWN   = check-own check-scan check-power check-bist-netlist check-xprop-netlist regfile-slack check-model \
  mutant-proofs mutant-tests checks-1200-own check-part-views-grades
SIGNOFF_LAST       = power-report power-breakdown checks-1200-power
SIGNOFF_LANES      = $(BUILD)/lanes
SIGNOFF_BASE_STEPS ?= $(SIGNOFF_LANE_RUNS) $(SIGNOFF_LANE_OWN) $(SIGNOFF_LAST)

.PHONY: signoff signoff-base signoff-steps signoff-part signoff-top signoff-part-1200 signoff-top-1200 base-record
.PHONY: signoff-inputs signoff-lanes check-part-views-grades

# The partition's views are judged against its own timing at both grades.
check-part-views-grades:
	@$(MAKE) --no-print-directory check-part-views CORE_PERIOD_PS=909
	@$(MAKE) --no-print-directory check-part-views CORE_PERIOD_PS=833

signoff-part: gds-part views-part
	signoff run signoff/fmu_part.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-top: gds-top views-top
	signoff run signoff/fmu.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-part-1200: gds-part views-part
	signoff run signoff/fmu_part_1200.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-top-1200: gds-top views-top
	signoff run signoff/fmu_1200.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-steps:
	@failed=0; \
	for step in $(STEPS); do \
	  begin=$$(date +%s); \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "=== $$step passed in $$(( $$(date +%s) - begin )) s"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED in $$(( $$(date +%s) - begin )) s"; fi; \
	done; \
	echo "sign-off steps failed: $$failed of $(words $(STEPS))"; \
	test $$failed -eq 0

signoff-inputs:
	@$(MAKE) --no-print-directory $(SIGNOFF_INPUTS)

signoff:
	@echo "=== check-base-gds"
	@$(MAKE) --no-print-directory check-base-gds || { echo "=== check-base-gds FAILED: the run stops here"; exit 1; }
	@echo "=== signoff-inputs"
	@$(MAKE) --no-print-directory signoff-inputs || { echo "=== signoff-inputs FAILED: the run stops here"; exit 1; }
	@$(MAKE) --no-print-directory signoff-lanes

signoff-lanes:
	@mkdir -p $(SIGNOFF_LANES)
	@echo "=== lanes: $(SIGNOFF_LANE_RUNS) | $(SIGNOFF_LANE_OWN)"
	@$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_LANE_RUNS)" > $(SIGNOFF_LANES)/runs.log 2>&1 & runs=$$!; \
	$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_LANE_OWN)" > $(SIGNOFF_LANES)/own.log 2>&1 & own=$$!; \
	wait $$runs; runs_status=$$?; wait $$own; own_status=$$?; \
	cat $(SIGNOFF_LANES)/runs.log $(SIGNOFF_LANES)/own.log; \
	$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_LAST)"; last_status=$$?; \
	echo "lanes: sign-off runs $$([ $$runs_status -eq 0 ] && echo passed || echo FAILED)," \
	  "own checks $$([ $$own_status -eq 0 ] && echo passed || echo FAILED)," \
	  "power reports $$([ $$last_status -eq 0 ] && echo passed || echo FAILED)"; \
	test $$runs_status -eq 0 && test $$own_status -eq 0 && test $$last_status -eq 0

signoff-base:
	@$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_BASE_STEPS)"

# The record is written from the base's closing build and committed with its run record.
base-record: gds-part gds-top
	@{ echo "# GDS SHA-256 of the recorded base, written by make base-record"; \
	  for level in fmu_part fmu; do echo "$$(sha256sum $(BUILD)/$$level/final/$$level.gds | cut -c1-64) $$level"; done; } > $(BASE_RECORD)
	@cat $(BASE_RECORD)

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
