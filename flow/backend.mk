.PHONY: cts-part route-part vt-swap-part gds-part views-part

# CORNER LIBRARIES
# Every flavour of one corner, in the order that the placement stages read them.
# The register file has a typical view only, which serves every corner.
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))

BACKEND_ENV = $(FLOW_ENV) LIBS_slow="$(call corner_libs,SS)" LIBS_fast="$(call corner_libs,FF)" LIBS_typical="$(call corner_libs,TT)"

# $(1) folder, $(2) database, $(3) script, $(4) further inputs
define backend_stage
$(PART)/$(1)/$(2).stamp: flow/fmu_part/$(3).tcl flow/fmu_part/settings.tcl $(FLOW_COMMON) flow/backend.mk $(4) FORCE
	$$(stamp)

$(PART)/$(1)/$(2).odb: $(PART)/$(1)/$(2).stamp
	@echo "fmu_part: $(3)"
	@$(BACKEND_ENV) $$(PNR) flow/fmu_part/$(3).tcl > $(PART)/$(1)/$(3).log 2>&1 || \
	  { grep -v '^read ' $(PART)/$(1)/$(3).log | tail -20; exit 1; }
endef

PART_SDCS = $(wildcard constraints/fmu_part/*.sdc)

# CLOCK TREE, ROUTING, THRESHOLD VOLTAGE SWAP AND FINAL DATABASE
$(eval $(call backend_stage,cts,cts,cts,$(PART)/place/placed.odb $(PART_SDCS) flow/fmu_part/scan_order.tcl))
$(eval $(call backend_stage,route,routed,route,$(PART)/cts/cts.odb $(PART_SDCS)))
$(eval $(call backend_stage,vt_swap,vt_swap,vt_swap,$(PART)/route/routed.odb $(PART_SDCS)))
$(eval $(call backend_stage,final,final,finish,$(PART)/vt_swap/vt_swap.odb flow/fmu_part/final_report.tcl $(PART_SDCS)))

$(PART)/final/final.def $(PART)/final/final.v $(PART)/final/fmu_part.spef: $(PART)/final/final.odb

cts-part: $(PART)/cts/cts.odb
route-part: $(PART)/route/routed.odb
vt-swap-part: $(PART)/vt_swap/vt_swap.odb

# GDS AND PICTURE
# The DEF is written in the same session as the final database, so these rules
# follow the database. Standard cells are streamed from the platform's GDS and
# kept as instances. The register file has no layout in the platform, so its
# cell is left empty.
PART_GDS_INPUTS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_LEFS       = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_128x64.lef
GDS_ALLOW_EMPTY = fakeregfile_.*

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(PART)/final/fmu_part.gds: $(PART)/final/final.odb flow/common/stream_gds.py
	$(KLAYOUT_PYTHON) flow/common/stream_gds.py --def $(PART)/final/final.def --top fmu_part --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PART_LEFS) --gds $(PART_GDS_INPUTS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(PART)/final/stream_gds.log 2>&1 || \
	  { tail -20 $(PART)/final/stream_gds.log; exit 1; }
	@tail -3 $(PART)/final/stream_gds.log

$(PART)/final/final.png: $(PART)/final/final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART)/final/final.def PICTURE_LEFS="$(PICTURE_LEFS_fmu_part)" PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl > $(@D)/picture.log 2>&1 || \
	  { tail -20 $(@D)/picture.log; exit 1; }

gds-part: $(PART)/final/fmu_part.gds $(PART)/final/final.png

# VIEWS
# Each corner's timing model is written in a session that has only that corner
# loaded, since with several the fast model takes the slow clock-to-output. The
# abstract is written in the slow corner's session. The views of both levels
# take the router's settings from the top's hook file.
VIEW_CORNERS    = slow typical fast
PNR_HOOKS_VIEWS = $(PNR_HOOKS_fmu)

define view
$(PART)/views/fmu_part_$(1).lib: $(PART)/final/final.odb $(PART)/final/fmu_part.spef flow/fmu_part/views.tcl flow/fmu_part/settings.tcl \
    flow/backend.mk $(FLOW_COMMON) $(PART_SDCS) $(PNR_HOOKS_VIEWS)
	@mkdir -p $$(@D)
	@echo "fmu_part: views, $(1)"
	@$(BACKEND_ENV) PNR_HOOKS=$(PNR_HOOKS_VIEWS) VIEW_CORNER=$(1) $$(PNR) flow/fmu_part/views.tcl > $(PART)/views/views_$(1).log 2>&1 || \
	  { grep -v '^read ' $(PART)/views/views_$(1).log | tail -20; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view,$(corner))))

$(PART)/views/fmu_part.lef: $(PART)/views/fmu_part_slow.lib

views-part: $(foreach corner,$(VIEW_CORNERS),$(PART)/views/fmu_part_$(corner).lib) $(PART)/views/fmu_part.lef

# TOP
# The top goes on from its placement through the same stages. Every top stage
# reads the partition's abstract and its timing views, one per corner.
.PHONY: cts-top route-top eco-top vt-swap-top gds-top views-top

PART_VIEW_FILES = $(PART)/views/fmu_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART)/views/fmu_part_$(corner).lib)
TOP_SDCS        = $(wildcard constraints/fmu/*.sdc)
TOP_SCRIPTS     = flow/fmu/settings.tcl flow/fmu/clocks.tcl $(FLOW_COMMON) flow/backend.mk $(PNR_HOOKS_fmu)

# The placement stages take the views through the top's settings as well.
$(foreach stage,floorplan/1_floorplan floorplan/2_scan floorplan/3_taps floorplan/4_grid \
  place/1_global place/2_stitch place/3_repair place/placed,$(eval $(TOP)/$(stage).stamp: $(PART_VIEW_FILES)))

# $(1) folder, $(2) database, $(3) script, $(4) further inputs
define top_stage
$(TOP)/$(1)/$(2).stamp: flow/fmu/$(3).tcl $(TOP_SCRIPTS) $(PART_VIEW_FILES) $(4) FORCE
	$$(stamp)

$(TOP)/$(1)/$(2).odb: $(TOP)/$(1)/$(2).stamp
	@echo "fmu: $(3)"
	@$(BACKEND_ENV) PNR_HOOKS=$(PNR_HOOKS_fmu) $$(PNR) flow/fmu/$(3).tcl > $(TOP)/$(1)/$(3).log 2>&1 || \
	  { grep -v '^read ' $(TOP)/$(1)/$(3).log | tail -20; exit 1; }
endef

# CLOCK TREE, ROUTING, ECO, THRESHOLD VOLTAGE SWAP AND FINAL DATABASE
$(eval $(call top_stage,cts,cts,cts,$(TOP)/place/placed.odb $(TOP_SDCS)))
$(eval $(call top_stage,route,routed,route,$(TOP)/cts/cts.odb flow/fmu/routing.tcl $(TOP_SDCS)))
$(eval $(call top_stage,eco,eco,eco,$(TOP)/route/routed.odb flow/fmu/routing.tcl $(TOP_SDCS)))
$(eval $(call top_stage,vt_swap,vt_swap,vt_swap,$(TOP)/eco/eco.odb $(TOP_SDCS)))
$(eval $(call top_stage,final,final,finish,$(TOP)/vt_swap/vt_swap.odb $(TOP_SDCS)))

$(TOP)/final/final.def $(TOP)/final/final.v $(TOP)/final/fmu.spef: $(TOP)/final/final.odb

cts-top: $(TOP)/cts/cts.odb
route-top: $(TOP)/route/routed.odb
eco-top: $(TOP)/eco/eco.odb
vt-swap-top: $(TOP)/vt_swap/vt_swap.odb

# GDS AND PICTURE
# The partitions are streamed from their own GDS, which brings the register
# files along as empty cells.
TOP_LEFS = $(filter-out %/fakeregfile_128x64.lef,$(PART_LEFS)) $(abspath $(PART)/views/fmu_part.lef)

$(TOP)/final/fmu.gds: $(TOP)/final/final.odb $(PART)/final/fmu_part.gds flow/common/stream_gds.py
	$(KLAYOUT_PYTHON) flow/common/stream_gds.py --def $(TOP)/final/final.def --top fmu --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --gds $(PART_GDS_INPUTS) $(PART)/final/fmu_part.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(TOP)/final/stream_gds.log 2>&1 || { tail -20 $(TOP)/final/stream_gds.log; exit 1; }
	@tail -3 $(TOP)/final/stream_gds.log

$(TOP)/final/final.png: $(TOP)/final/final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/final/final.def PICTURE_LEFS="$(PART)/views/fmu_part.lef" PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl > $(@D)/picture.log 2>&1 || \
	  { tail -20 $(@D)/picture.log; exit 1; }

gds-top: $(TOP)/final/fmu.gds $(TOP)/final/final.png

# VIEWS
# As for the partition, one session a corner, and the abstract from the slow one.
define top_view
$(TOP)/views/fmu_$(1).lib: $(TOP)/final/final.odb $(TOP)/final/fmu.spef flow/fmu/views.tcl $(TOP_SCRIPTS) $(PART_VIEW_FILES) $(TOP_SDCS)
	@mkdir -p $$(@D)
	@echo "fmu: views, $(1)"
	@$(BACKEND_ENV) PNR_HOOKS=$(PNR_HOOKS_fmu) VIEW_CORNER=$(1) $$(PNR) flow/fmu/views.tcl > $(TOP)/views/views_$(1).log 2>&1 || \
	  { grep -v '^read ' $(TOP)/views/views_$(1).log | tail -20; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view,$(corner))))

$(TOP)/views/fmu.lef: $(TOP)/views/fmu_slow.lib

views-top: $(foreach corner,$(VIEW_CORNERS),$(TOP)/views/fmu_$(corner).lib) $(TOP)/views/fmu.lef
