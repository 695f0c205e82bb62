.PHONY: floorplan-part place-part floorplan-top place-top check-floorplan FORCE

PART_SYNTH_NETLIST ?= $(BUILD)/fmu_part/synth/synth.v
PART_SDC           ?= constraints/fmu_part/func.sdc
TOP_SYNTH_NETLIST  ?= $(BUILD)/fmu/synth/synth.v
TOP_SDC            ?= constraints/fmu/func.sdc

# The router's own settings for the top's stages, in a hook file of the tools.
PNR_HOOKS_fmu ?= tools/pnr_hooks.tcl

FLOW_ENV = PART_NETLIST=$(PART_SYNTH_NETLIST) PART_SDC=$(PART_SDC) TOP_NETLIST=$(TOP_SYNTH_NETLIST) TOP_SDC=$(TOP_SDC)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds a hash of the inputs and is rewritten only when that changes.
define stamp
	@mkdir -p $(@D)
	@sum=$$(cat $(filter-out FORCE,$^) | sha256sum | cut -c1-64); \
	  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endef

# $(1) level, $(2) folder, $(3) database, $(4) script, $(5) further inputs
define stage
$(BUILD)/$(1)/$(2)/$(3).stamp: flow/$(1)/$(4).tcl flow/$(1)/settings.tcl $(FLOW_COMMON) $(PNR_HOOKS_$(1)) $(5) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(2)/$(3).odb: $(BUILD)/$(1)/$(2)/$(3).stamp
	@echo "$(1): $(4)"
	@$(FLOW_ENV) PNR_HOOKS=$(PNR_HOOKS_$(1)) $$(PNR) flow/$(1)/$(4).tcl > $(BUILD)/$(1)/$(2)/$(4).log 2>&1 || \
	  { grep -v '^read ' $(BUILD)/$(1)/$(2)/$(4).log | tail -20; exit 1; }
endef

FLOW_COMMON = $(wildcard flow/common/*.tcl)

# PARTITION
PART = $(BUILD)/fmu_part

$(eval $(call stage,fmu_part,floorplan,1_floorplan,floorplan,$(PART_SYNTH_NETLIST)))
$(eval $(call stage,fmu_part,floorplan,2_scan,scan_swap,$(PART)/floorplan/1_floorplan.odb))
$(eval $(call stage,fmu_part,floorplan,3_taps,taps,$(PART)/floorplan/2_scan.odb))
$(eval $(call stage,fmu_part,floorplan,4_grid,grid,$(PART)/floorplan/3_taps.odb))
$(eval $(call stage,fmu_part,place,1_global,global_place,$(PART)/floorplan/4_grid.odb $(wildcard constraints/fmu_part/*.sdc)))
$(eval $(call stage,fmu_part,place,2_stitch,scan_stitch,$(PART)/place/1_global.odb))
$(eval $(call stage,fmu_part,place,3_repair,repair,$(PART)/place/2_stitch.odb $(wildcard constraints/fmu_part/*.sdc)))
$(eval $(call stage,fmu_part,place,placed,detail_place,$(PART)/place/3_repair.odb $(wildcard constraints/fmu_part/*.sdc)))

floorplan-part: $(PART)/floorplan/4_grid.odb
place-part: $(PART)/place/placed.odb $(PART)/place/placed.png

# TOP
TOP = $(BUILD)/fmu

$(TOP)/floorplan/south_pins.txt: flow/pins/south_pins.tcl rtl/fmu_pkg.sv
	@mkdir -p $(@D)
	tclsh flow/pins/south_pins.tcl rtl/fmu_pkg.sv $@

$(PART)/place/fmu_part.lef: $(PART)/place/placed.odb

$(eval $(call stage,fmu,floorplan,1_floorplan,floorplan,$(TOP_SYNTH_NETLIST) $(PART)/place/fmu_part.lef $(TOP)/floorplan/south_pins.txt))
$(eval $(call stage,fmu,floorplan,2_scan,scan_swap,$(TOP)/floorplan/1_floorplan.odb))
$(eval $(call stage,fmu,floorplan,3_taps,taps,$(TOP)/floorplan/2_scan.odb))
$(eval $(call stage,fmu,floorplan,4_grid,grid,$(TOP)/floorplan/3_taps.odb))
$(eval $(call stage,fmu,place,1_global,global_place,$(TOP)/floorplan/4_grid.odb $(wildcard constraints/fmu/*.sdc)))
$(eval $(call stage,fmu,place,2_stitch,scan_stitch,$(TOP)/place/1_global.odb))
$(eval $(call stage,fmu,place,3_repair,repair,$(TOP)/place/2_stitch.odb $(wildcard constraints/fmu/*.sdc)))
$(eval $(call stage,fmu,place,placed,detail_place,$(TOP)/place/3_repair.odb $(wildcard constraints/fmu/*.sdc)))

floorplan-top: $(TOP)/floorplan/4_grid.odb
place-top: $(TOP)/place/placed.odb $(TOP)/place/placed.png

# PICTURES
# Drawn by OpenROAD from the DEF, since it cannot read the stage databases.
# The top's picture run also draws the congestion map of a global route.
PICTURE_LEFS_fmu_part = $(PLATFORM)/lef/fakeregfile_128x64.lef
PICTURE_LEFS_fmu      = $(PART)/place/fmu_part.lef
PICTURE_EXTRA_fmu     = PICTURE_CONGESTION=$(TOP)/place/congestion.png PICTURE_LAYERS=M2-M7

$(BUILD)/%/place/placed.png: $(BUILD)/%/place/placed.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(@D)/placed.def PICTURE_LEFS="$(PICTURE_LEFS_$*)" PICTURE_OUT=$@ $(PICTURE_EXTRA_$*) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl > $(@D)/picture.log 2>&1 || \
	  { tail -20 $(@D)/picture.log; exit 1; }

# FLOORPLAN AND SCAN CHECK
# The check must also reject a partition pin on the wrong edge.
check-floorplan: $(PART)/place/placed.odb $(TOP)/place/placed.odb
	python3 scripts/check_floorplan.py --part $(PART)/place/placed.def --top $(TOP)/place/placed.def \
	  --lef $(PART)/place/fmu_part.lef
	@if python3 scripts/check_floorplan.py --part tests/cases/fmu_part_pin_west.def --only pin_sides \
	  > $(BUILD)/check_floorplan_case.log 2>&1; then \
	  echo "the check passed tests/cases/fmu_part_pin_west.def"; exit 1; \
	else echo "the check rejects tests/cases/fmu_part_pin_west.def"; fi

# UNCONSTRAINED ENDPOINTS
# The top's placement stage, run again on its repaired placement with the case's constraints, must
# stop on the one endpoint that the case leaves without a bound.
.PHONY: check-endpoints-case
ENDPOINT_CASE = tests/cases/fmu_reset_bound_dropped.sdc
ENDPOINT_WORK = $(BUILD)/tests/endpoints

check-endpoints-case: $(TOP)/place/3_repair.odb
	@rm -rf $(ENDPOINT_WORK)
	@mkdir -p $(ENDPOINT_WORK)/place
	@cp $(TOP)/place/3_repair.odb $(ENDPOINT_WORK)/place/
	@if $(FLOW_ENV) TOP_SDC=$(ENDPOINT_CASE) STAGE_DIR=$(ENDPOINT_WORK) PNR_HOOKS=$(PNR_HOOKS_fmu) \
	  $(PNR) flow/fmu/detail_place.tcl > $(ENDPOINT_WORK)/detail_place.log 2>&1; then \
	  echo "the placement stage passed $(ENDPOINT_CASE)"; exit 1; \
	elif grep -q ' 1 endpoints are unconstrained$$' $(ENDPOINT_WORK)/detail_place.log \
	  && grep -q '^  u_reg_side\.u_core_sync\.stage1.*/D$$' $(ENDPOINT_WORK)/detail_place.log; then \
	  echo "the placement stage stops on $(ENDPOINT_CASE)"; \
	else echo "the placement stage failed on $(ENDPOINT_CASE) without its fault, see $(ENDPOINT_WORK)/detail_place.log"; exit 1; fi
