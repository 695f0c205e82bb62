# METAL REVISION
# A revision's RTL, bench and model are the base's with its patches applied, in a copy under the
# build folder whose design descriptions name the copy's own files. The base of release 1.3 has no
# revision yet: ECO_PATCHES and ECO_CHANGE_fmu_part name a revision's patches and partition change
# when there is one, and eco/fmu_revision.tcl moves the top's revision field for any revision.
ECO         = $(BUILD)/eco
ECO_SRC     = $(ECO)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_INPUTS  = $(ECO_PATCHES) scripts/eco_source.py design.json $(wildcard designs/*.json) \
  $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.sv)

.PHONY: eco-src

$(ECO_SRC).stamp: $(ECO_INPUTS) FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO_SRC).stamp
	python3 scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)
	@touch $@

eco-src: $(ECO_SRC)/design.json

# METAL STAGES
# Each level's revision starts from the base's final database. The partition's
# stage binds the change's gates to spare cells and routes their nets, then
# extracts and reports as the base's final stage does. The top's stage moves
# the revision bits between their tie cells, and the base's final stage then
# writes the top's database against the partition's views.
ECO_PART = $(ECO)/fmu_part
ECO_TOP  = $(ECO)/fmu
ECO_CHANGE_fmu_part ?=
ECO_CHANGE_fmu      ?= eco/fmu_revision.tcl

# PARTITION OF THE TOP
# A revision without a partition change keeps the base's partition, so the
# top's stages, GDS and checks then read the base's views, GDS and netlist.
ECO_TOP_PART            = $(if $(strip $(ECO_CHANGE_fmu_part)),$(ECO_PART),$(PART))
ECO_TOP_PART_VIEW_FILES = $(ECO_TOP_PART)/views/fmu_part.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_PART)/views/fmu_part_$(corner).lib)

ECO_ENV_fmu_part = ECO_BASE=$(PART) ECO_OUT=$(ECO_PART) STAGE_DIR=$(ECO_PART) ECO_CHANGE=$(ECO_CHANGE_fmu_part)
ECO_ENV_fmu      = ECO_BASE=$(TOP) STAGE_DIR=$(ECO_TOP) PART_VIEWS=$(ECO_TOP_PART)/views ECO_CHANGE=$(ECO_CHANGE_fmu) \
  ECO_RTL=$(ECO_SRC)/rtl PNR_HOOKS=$(PNR_HOOKS_fmu)

.PHONY: eco-part eco-top gds-part-eco gds-top-eco views-part-eco views-top-eco

$(ECO_PART)/final/final.stamp: flow/fmu_part/metal_eco.tcl flow/eco/change.tcl flow/fmu_part/final_report.tcl flow/fmu_part/settings.tcl \
    $(FLOW_COMMON) flow/eco.mk $(ECO_CHANGE_fmu_part) $(PART)/final/final.odb $(PART_SDCS) FORCE
	$(stamp)

$(ECO_PART)/final/final.odb: $(ECO_PART)/final/final.stamp
	@echo "fmu_part: metal revision"
	@$(BACKEND_ENV) $(ECO_ENV_fmu_part) $(PNR) flow/fmu_part/metal_eco.tcl > $(ECO_PART)/final/metal_eco.log 2>&1 || \
	  { grep -v '^read ' $(ECO_PART)/final/metal_eco.log | tail -20; exit 1; }

$(ECO_PART)/final/final.def $(ECO_PART)/final/final.v $(ECO_PART)/final/fmu_part.spef: $(ECO_PART)/final/final.odb

$(ECO_PART)/final/fmu_part.gds: $(ECO_PART)/final/final.odb flow/common/stream_gds.py
	$(KLAYOUT_PYTHON) flow/common/stream_gds.py --def $(ECO_PART)/final/final.def --top fmu_part --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PART_LEFS) --gds $(PART_GDS_INPUTS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO_PART)/final/stream_gds.log 2>&1 || \
	  { tail -20 $(ECO_PART)/final/stream_gds.log; exit 1; }
	@tail -3 $(ECO_PART)/final/stream_gds.log

define eco_part_view
$(ECO_PART)/views/fmu_part_$(1).lib: $(ECO_PART)/final/final.odb flow/fmu_part/views.tcl flow/fmu_part/settings.tcl flow/backend.mk \
    $(FLOW_COMMON) $(PART_SDCS) $(PNR_HOOKS_VIEWS)
	@mkdir -p $$(@D)
	@echo "fmu_part: revision views, $(1)"
	@$(BACKEND_ENV) STAGE_DIR=$(ECO_PART) PNR_HOOKS=$(PNR_HOOKS_VIEWS) VIEW_CORNER=$(1) $$(PNR) flow/fmu_part/views.tcl > $(ECO_PART)/views/views_$(1).log 2>&1 || \
	  { grep -v '^read ' $(ECO_PART)/views/views_$(1).log | tail -20; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_part_view,$(corner))))

$(ECO_PART)/views/fmu_part.lef: $(ECO_PART)/views/fmu_part_slow.lib

ECO_PART_VIEW_FILES = $(ECO_PART)/views/fmu_part.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_PART)/views/fmu_part_$(corner).lib)

eco-part: $(ECO_PART)/final/final.odb
gds-part-eco: $(ECO_PART)/final/fmu_part.gds
views-part-eco: $(ECO_PART_VIEW_FILES)

$(ECO_TOP)/eco/eco.stamp: flow/fmu/metal_eco.tcl flow/eco/change.tcl $(TOP_SCRIPTS) flow/fmu/routing.tcl flow/eco.mk $(ECO_CHANGE_fmu) \
    $(TOP)/final/final.odb $(ECO_TOP_PART_VIEW_FILES) $(ECO_SRC).stamp $(TOP_SDCS) FORCE
	$(stamp)

$(ECO_TOP)/eco/eco.odb: $(ECO_TOP)/eco/eco.stamp $(ECO_SRC)/design.json
	@echo "fmu: metal revision"
	@$(BACKEND_ENV) $(ECO_ENV_fmu) $(PNR) flow/fmu/metal_eco.tcl > $(ECO_TOP)/eco/metal_eco.log 2>&1 || \
	  { grep -v '^read ' $(ECO_TOP)/eco/metal_eco.log | tail -20; exit 1; }

$(ECO_TOP)/final/final.stamp: flow/fmu/finish.tcl $(TOP_SCRIPTS) $(ECO_TOP_PART_VIEW_FILES) $(ECO_TOP)/eco/eco.odb $(TOP_SDCS) FORCE
	$(stamp)

$(ECO_TOP)/final/final.odb: $(ECO_TOP)/final/final.stamp
	@echo "fmu: revision final"
	@$(BACKEND_ENV) $(ECO_ENV_fmu) FINAL_SOURCE=$(ECO_TOP)/eco/eco.odb $(PNR) flow/fmu/finish.tcl > $(ECO_TOP)/final/finish.log 2>&1 || \
	  { grep -v '^read ' $(ECO_TOP)/final/finish.log | tail -20; exit 1; }

$(ECO_TOP)/final/final.def $(ECO_TOP)/final/final.v $(ECO_TOP)/final/fmu.spef: $(ECO_TOP)/final/final.odb

ECO_TOP_LEFS = $(filter-out %/fakeregfile_128x64.lef,$(PART_LEFS)) $(abspath $(ECO_TOP_PART)/views/fmu_part.lef)

$(ECO_TOP)/final/fmu.gds: $(ECO_TOP)/final/final.odb $(ECO_TOP_PART)/final/fmu_part.gds flow/common/stream_gds.py
	$(KLAYOUT_PYTHON) flow/common/stream_gds.py --def $(ECO_TOP)/final/final.def --top fmu --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(ECO_TOP_LEFS) --gds $(PART_GDS_INPUTS) $(ECO_TOP_PART)/final/fmu_part.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(ECO_TOP)/final/stream_gds.log 2>&1 || { tail -20 $(ECO_TOP)/final/stream_gds.log; exit 1; }
	@tail -3 $(ECO_TOP)/final/stream_gds.log

define eco_top_view
$(ECO_TOP)/views/fmu_$(1).lib: $(ECO_TOP)/final/final.odb flow/fmu/views.tcl $(TOP_SCRIPTS) $(ECO_TOP_PART_VIEW_FILES) $(TOP_SDCS)
	@mkdir -p $$(@D)
	@echo "fmu: revision views, $(1)"
	@$(BACKEND_ENV) $(ECO_ENV_fmu) VIEW_CORNER=$(1) $$(PNR) flow/fmu/views.tcl > $(ECO_TOP)/views/views_$(1).log 2>&1 || \
	  { grep -v '^read ' $(ECO_TOP)/views/views_$(1).log | tail -20; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_top_view,$(corner))))

$(ECO_TOP)/views/fmu.lef: $(ECO_TOP)/views/fmu_slow.lib

eco-top: $(ECO_TOP)/final/final.odb
gds-top-eco: $(ECO_TOP)/final/fmu.gds
views-top-eco: $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/views/fmu_$(corner).lib) $(ECO_TOP)/views/fmu.lef

# BASE RECORD
# The revision is judged against the base whose GDS the base's run record
# gives, so a rebuilt base must stream to the same bytes. The case holds a
# wrong sum for each level, which the check must reject.
BASE_RECORD ?= signoff/base_gds.sha256

define check_base_gds
	@for level in fmu_part fmu; do \
	  want=$$(awk -v level=$$level '$$2 == level {print $$1}' $(1)); \
	  have=$$(sha256sum $(BUILD)/$$level/final/$$level.gds | cut -c1-64); \
	  if [ -z "$$want" ]; then echo "$(1) records no GDS of $$level"; exit 1; fi; \
	  if [ "$$want" != "$$have" ]; then echo "$$level GDS $$have differs from the base record $$want"; exit 1; fi; \
	  echo "$$level GDS equals the base record ($$have)"; \
	done
endef

.PHONY: check-base-gds

check-base-gds: $(PART)/final/fmu_part.gds $(TOP)/final/fmu.gds
	@if $(MAKE) --no-print-directory check-base-gds-against BASE_AGAINST=tests/cases/base_gds_wrong.sha256 \
	  > $(BUILD)/check_base_gds_case.log 2>&1; then \
	  echo "the base record check passed tests/cases/base_gds_wrong.sha256"; exit 1; \
	else echo "the base record check rejects tests/cases/base_gds_wrong.sha256"; fi
	$(call check_base_gds,$(BASE_RECORD))

check-base-gds-against:
	$(call check_base_gds,$(BASE_AGAINST))

# LIBERTY CHANGES
# The partition's timing views of the base and the revision, arc by arc at a
# moderate input slew and output load, for the integration notes.
.PHONY: eco-liberty

eco-liberty: $(ECO_PART_VIEW_FILES) $(PART_VIEW_FILES)
	@for corner in $(VIEW_CORNERS); do \
	  python3 scripts/lib_compare.py $(PART)/views/fmu_part_$$corner.lib $(ECO_PART)/views/fmu_part_$$corner.lib \
	    --slew 20 --load 1 --threshold 1 > $(ECO)/liberty_$$corner.txt || exit 1; \
	  echo "$$corner: $$(head -2 $(ECO)/liberty_$$corner.txt | tr '\n' ' ')"; \
	done

# SPARE MAP
# The partition's spare cells after the revision, used in red and free in blue,
# for its run record.
.PHONY: eco-spare-map

eco-spare-map: $(ECO_PART)/final/final.def scripts/spare_map.py
	@mkdir -p runs/img
	python3 scripts/spare_map.py --def $(ECO_PART)/final/final.def --out $(ECO)/fmu_part_spares.svg
	convert $(ECO)/fmu_part_spares.svg runs/img/fmu_part_spares.png
