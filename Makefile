# FMU build: synthesis, layout stages, checks and sign-off for both levels.

SHELL    := /bin/bash
BUILD    ?= build
THREADS  ?= 4
PLATFORM ?= $(FLOW_HOME)/platforms/asap7

export BUILD THREADS PLATFORM

.PHONY: ir-maps all test bench-part bench-top pictures clean

all: test

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include checks/checks.mk
include checks/power_scan.mk

# FUNCTION
# The sign-off command's lock, design, bench, coverage and mutant checks on the RTL, one level at a time.
# Coverage runs here since the RTL freeze.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

bench-part:
	signoff run signoff/fmu_part.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION)

bench-top:
	signoff run signoff/fmu.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION)

# LANDING CHECKS
# Every step runs, and the summary counts the steps that failed.
TEST_STEPS ?= bench-part bench-top place-part eq-part early-part place-top early-top check-floorplan

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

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
SIGNOFF_STEPS ?= signoff-part signoff-top check-own check-scan check-power

.PHONY: signoff signoff-part signoff-top

signoff-part: gds-part views-part
	signoff run signoff/fmu_part.toml -j $(THREADS)

signoff-top: gds-top views-top
	signoff run signoff/fmu.toml -j $(THREADS)

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "=== $$step FAILED"; }; \
	done; \
	echo "sign-off steps failed: $$failed"; \
	test $$failed -eq 0
