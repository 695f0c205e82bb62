.PHONY: handoff handoff-folder handoff-gds handoff-views handoff-sdc handoff-pins check-model pin-file

# HAND-OFF
# The hand-off is collected from the final layouts and views. On a clean checkout they are built
# first; after make signoff their content stamps are current and nothing is built again.
#
# make handoff collects the base; make handoff-eco collects the metal revision from its own build
# folder into $(BUILD)/handoff-eco, in a make call of its own with the revision's folders.
.PHONY: handoff-eco
HANDOFF_REVISION ?= base
ifeq ($(HANDOFF_REVISION),eco)
HANDOFF_TOP     = $(ECO_TOP)
HANDOFF_PART    = $(ECO_TOP_PART)
HANDOFF_LAYOUTS = $(if $(strip $(ECO_CHANGE_fmu_part)),gds-part-eco views-part-eco,gds-part views-part) gds-top-eco views-top-eco
HANDOFF_DIR    ?= $(BUILD)/handoff-eco
HANDOFF_WORK   ?= $(CHECKS)/handoff-eco
else
HANDOFF_TOP     = $(TOP)
HANDOFF_PART    = $(PART)
HANDOFF_LAYOUTS = gds-part views-part gds-top views-top
HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_WORK   ?= $(CHECKS)/handoff
endif
HANDOFF_MODES  = func shift
PIN_FILE       = doc/fmu_pins.csv

HANDOFF_INPUTS = $(HANDOFF_TOP)/final/fmu.gds $(HANDOFF_TOP)/final/final.def $(HANDOFF_TOP)/final/final.v $(HANDOFF_TOP)/final/fmu.spef \
  $(HANDOFF_TOP)/views/fmu.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP)/views/fmu_$(corner).lib) \
  $(HANDOFF_PART)/final/fmu_part.gds $(HANDOFF_PART)/final/final.v $(HANDOFF_PART)/final/fmu_part.spef \
  $(HANDOFF_PART)/views/fmu_part.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PART)/views/fmu_part_$(corner).lib)

handoff-folder: $(HANDOFF_LAYOUTS)
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing, so the layouts or views are not built"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR)/fmu_part $(HANDOFF_WORK)

# MERGED GDS
# The top's GDS must hold each partition as the partition's own GDS has it, where the DEF
# places it. A top whose partitions are placed but empty must be rejected.
HANDOFF_GDS_CHECK = $(KLAYOUT_PYTHON) scripts/handoff_manifest.py gds --top fmu --part fmu_part --def $(HANDOFF_TOP)/final/final.def \
  --part-gds $(HANDOFF_PART)/final/fmu_part.gds --allow-empty '$(GDS_ALLOW_EMPTY)'

handoff-gds: handoff-folder
	@$(KLAYOUT_PYTHON) scripts/handoff_manifest.py gds-case --top fmu --part fmu_part --def $(HANDOFF_TOP)/final/final.def \
	  --out $(HANDOFF_WORK)/empty_partitions.gds
	@if $(HANDOFF_GDS_CHECK) --gds $(HANDOFF_WORK)/empty_partitions.gds > $(HANDOFF_WORK)/gds_case.log 2>&1; then \
	  echo "the GDS check passed a top with empty partitions"; exit 1; \
	else echo "the GDS check rejects a top with empty partitions"; fi
	@$(HANDOFF_GDS_CHECK) --gds $(HANDOFF_TOP)/final/fmu.gds
	cp $(HANDOFF_TOP)/final/fmu.gds $(HANDOFF_DIR)/fmu.gds
	cp $(HANDOFF_PART)/final/fmu_part.gds $(HANDOFF_DIR)/fmu_part/fmu_part.gds

# VIEWS, NETLISTS AND PARASITICS
# The platform has one set of RC rules, so each level has one extraction for every corner. Should
# it gain more, a SPEF for each corner is due here.
RC_RULES = $(wildcard $(PLATFORM)/*.rules)

handoff-views: handoff-folder
	@test $(words $(RC_RULES)) -eq 1 || { echo "handoff: the platform has $(words $(RC_RULES)) sets of RC rules"; exit 1; }
	cp $(HANDOFF_TOP)/views/fmu.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP)/views/fmu_$(corner).lib) $(HANDOFF_DIR)/
	cp $(HANDOFF_TOP)/final/final.v $(HANDOFF_DIR)/fmu.v
	cp $(HANDOFF_PART)/final/final.v $(HANDOFF_DIR)/fmu_part.v
	cp $(HANDOFF_TOP)/final/fmu.spef $(HANDOFF_DIR)/fmu.spef
	cp $(HANDOFF_PART)/final/fmu_part.spef $(HANDOFF_DIR)/fmu_part.spef
	cp $(HANDOFF_PART)/views/fmu_part.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PART)/views/fmu_part_$(corner).lib) \
	  $(HANDOFF_DIR)/fmu_part/

# CONSTRAINTS
# Each mode's SDC is written back by the timer with every budget as a plain number, read again
# in a session that refuses source, and timed against the original. The project's own func.sdc,
# which sources the sign-off helper, must be refused there.
HANDOFF_SDC_ENV = $(BACKEND_ENV) PART_VIEWS=$(HANDOFF_PART)/views HANDOFF_NETLIST=$(HANDOFF_TOP)/final/final.v HANDOFF_SPEF=$(HANDOFF_TOP)/final/fmu.spef
HANDOFF_SDC_RUN = $(STA) -no_init -no_splash -threads $(THREADS) -exit flow/fmu/handoff_sdc.tcl

# Each speed grade gets its own pair, named by its clock in MHz, from the same constraints at that
# grade's core period.
HANDOFF_GRADES = 1100 1200

# $(1) mode, $(2) grade
define handoff_sdc
handoff-sdc-$(1)-$(2): handoff-folder
	@echo "handoff: SDC of mode $(1) at $(2) MHz"
	@$$(HANDOFF_SDC_ENV) CORE_PERIOD_PS=$$(grade_period_$(2)) HANDOFF_STEP=write HANDOFF_SDC=constraints/fmu/$(1).sdc \
	  HANDOFF_WRITTEN=$(HANDOFF_DIR)/fmu_$(1)_$(2).sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/sdc_$(1)_$(2).slack $$(HANDOFF_SDC_RUN) \
	  > $(HANDOFF_WORK)/sdc_$(1)_$(2)_write.log 2>&1 || { grep -v '^Warning' $(HANDOFF_WORK)/sdc_$(1)_$(2)_write.log | tail -20; exit 1; }
	@$$(HANDOFF_SDC_ENV) HANDOFF_STEP=read HANDOFF_SDC=$(HANDOFF_DIR)/fmu_$(1)_$(2).sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/sdc_$(1)_$(2).slack \
	  $$(HANDOFF_SDC_RUN) > $(HANDOFF_WORK)/sdc_$(1)_$(2)_read.log 2>&1 || \
	  { grep -v '^Warning' $(HANDOFF_WORK)/sdc_$(1)_$(2)_read.log | tail -20; exit 1; }
	@grep '^worst slack' $(HANDOFF_WORK)/sdc_$(1)_$(2)_read.log
endef

HANDOFF_SDC_TARGETS = $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),handoff-sdc-$(mode)-$(grade)))
.PHONY: $(HANDOFF_SDC_TARGETS)
$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_sdc,$(mode),$(grade)))))

handoff-sdc: $(HANDOFF_SDC_TARGETS)
	@if $(HANDOFF_SDC_ENV) HANDOFF_STEP=read HANDOFF_SDC=constraints/fmu/func.sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/sdc_func_1200.slack \
	  $(HANDOFF_SDC_RUN) > $(HANDOFF_WORK)/sdc_case.log 2>&1; then \
	  echo "the stand-alone read passed constraints/fmu/func.sdc"; exit 1; \
	fi
	@grep -q 'does not stand alone' $(HANDOFF_WORK)/sdc_case.log || \
	  { echo "the stand-alone read of constraints/fmu/func.sdc failed for another reason, see $(HANDOFF_WORK)/sdc_case.log"; exit 1; }
	@echo "the stand-alone read refuses constraints/fmu/func.sdc: $$(grep -m 1 'does not stand alone' $(HANDOFF_WORK)/sdc_case.log)"

# PIN FILE
# Written from the abstract and the final DEF, in the south pin order that the floorplan takes
# from the stream formats. The committed copy must equal it, and make pin-file rewrites it.
define pin_file
	@mkdir -p $(HANDOFF_WORK)
	@tclsh flow/pins/south_pins.tcl rtl/fmu_pkg.sv $(HANDOFF_WORK)/south_pins.txt
	@python3 scripts/pin_file.py --lef $(HANDOFF_TOP)/views/fmu.lef --def $(HANDOFF_TOP)/final/final.def --order $(HANDOFF_WORK)/south_pins.txt \
	  --package rtl/fmu_pkg.sv --out $(1)
endef

handoff-pins: handoff-folder
	$(call pin_file,$(HANDOFF_DIR)/fmu_pins.csv)
	@cmp -s $(HANDOFF_DIR)/fmu_pins.csv $(PIN_FILE) || \
	  { echo "handoff: $(PIN_FILE) differs from the layout's pins; make pin-file rewrites it"; exit 1; }

pin-file:
	$(call pin_file,$(PIN_FILE))

# MANIFEST
HANDOFF_FILES = fmu.gds fmu.lef $(foreach corner,$(VIEW_CORNERS),fmu_$(corner).lib) fmu.v fmu_part.v fmu.spef fmu_part.spef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),fmu_$(mode)_$(grade).sdc)) fmu_pins.csv fmu_part/fmu_part.lef fmu_part/fmu_part.gds \
  $(foreach corner,$(VIEW_CORNERS),fmu_part/fmu_part_$(corner).lib)

HANDOFF_NOTES = \
  --note "fmu.gds=layout of fmu with the eight partitions merged in; the register files are empty cells" \
  --note "fmu.lef=abstract of fmu: outline, pins, and obstructions over the layers that it uses" \
  --note "fmu_slow.lib=timing model of fmu, SS 0.63 V 100 C" \
  --note "fmu_typical.lib=timing model of fmu, TT 0.7 V 25 C" \
  --note "fmu_fast.lib=timing model of fmu, FF 0.77 V 0 C" \
  --note "fmu.v=netlist of fmu, partitions as instances of fmu_part" \
  --note "fmu_part.v=netlist of fmu_part" \
  --note "fmu.spef=parasitics of fmu, the one extraction corner of the platform" \
  --note "fmu_part.spef=parasitics of fmu_part, the one extraction corner of the platform" \
  --note "fmu_func_1100.sdc=constraints of mode func at the 1.1 GHz grade (clk_core 909 ps), in ps" \
  --note "fmu_shift_1100.sdc=constraints of mode shift at the 1.1 GHz grade, in ps" \
  --note "fmu_func_1200.sdc=constraints of mode func at the 1.2 GHz grade (clk_core 833 ps), in ps" \
  --note "fmu_shift_1200.sdc=constraints of mode shift at the 1.2 GHz grade, in ps" \
  --note "fmu_pins.csv=pin file, south pins in the crossbar's order" \
  --note "fmu_part/fmu_part.lef=abstract of fmu_part, for reference" \
  --note "fmu_part/fmu_part.gds=layout of fmu_part, for reference" \
  $(foreach corner,$(VIEW_CORNERS),--note "fmu_part/fmu_part_$(corner).lib=timing model of fmu_part at the $(corner) corner, for reference")

HANDOFF_REMARKS = \
  --remark "Parasitics: the platform has one set of RC rules and no minimum or maximum set, so each level has one extraction, which serves the slow, typical and fast corners." \
  --remark "Constraints: port delays count from the clock arrival at the register pin named by -reference_pin, in the netlist fmu.v." \
  --remark "Timing models: setup and hold arcs hold the block's derates (5%, and 10% on the register files' delays and setup), delay arcs do not and take the chip's derates."

ifeq ($(HANDOFF_REVISION),eco)
HANDOFF_REMARKS += \
  --remark "Revision: the first metal revision of release 1.2, ID 0x464D5502, a change of the base in metal and via layers alone, whose changed masks the integration notes list."
else
HANDOFF_REMARKS += \
  --remark "Revision: the base of release 1.3, ID 0x464D5502." \
  --remark "Speed grades: one layout serves 1.1 GHz and 1.2 GHz. Both grades share every file but the SDC pairs. The minimum-period arcs of fmu's timing models give the block's least period at each corner, partitions included, and those of fmu_part's models the partition's."
endif

handoff: handoff-gds handoff-views handoff-sdc handoff-pins
	@python3 scripts/handoff_manifest.py manifest --folder $(HANDOFF_DIR) --block fmu --out $(HANDOFF_DIR)/MANIFEST.csv \
	  --expect $(HANDOFF_FILES) $(HANDOFF_NOTES) $(HANDOFF_REMARKS)
	@echo "handoff: $(HANDOFF_DIR)"

handoff-eco:
	@$(MAKE) --no-print-directory handoff HANDOFF_REVISION=eco

# TIMING MODEL AGAINST FLAT TIMING
# One timer session for each corner, one after another, since each holds the flat design. Each
# port figure passes within 2% or 3 ps, whichever is larger. The minimum-period arc of each clock
# must give the block's least period, partitions included, within 1 ps, and fails under it. Each
# case copies a few pins of the slow model with one arc altered, which the check must reject and
# nothing else that it passed in the model itself.
MODEL_CORNERS = slow typical fast
MODEL_WORK    = $(CHECKS)/model
MODEL_CASES   = $(CASES)/model_check_shift.txt $(CASES)/model_check_period.txt
MODEL_VIEWS  ?= $(TOP)/views

# $(1) corner, $(2) corner before it
define model_session
$(MODEL_WORK)/flat_$(1).txt: checks-always | $(if $(2),$(MODEL_WORK)/flat_$(2).txt)
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "model check: flat timing at $(1)"
	@CORE_PERIOD_PS=$$(CHECK_PERIOD_PS) MODEL_CORNER=$(1) MODEL_FIGURES=$$@ MODEL_LIBS="$$(call corner_libs,$$(corner_code_$(1)))" MODEL_MACRO_LIB=$(FLAT_MACRO_LIB) \
	  MODEL_SDC=constraints/fmu/func.sdc MODEL_TOP=fmu MODEL_PART_MODULE=fmu_part MODEL_PARTITIONS=8 \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) PART_NETLIST=$(FLAT_PART_NETLIST) PART_SPEF=$(FLAT_PART_SPEF) \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/model_check.tcl > $(MODEL_WORK)/flat_$(1).log 2>&1 || \
	  { grep -v '^Warning' $(MODEL_WORK)/flat_$(1).log | tail -20; exit 1; }
endef

$(eval $(call model_session,slow,))
$(eval $(call model_session,typical,slow))
$(eval $(call model_session,fast,typical))

check-model: $(foreach corner,$(MODEL_CORNERS),$(MODEL_WORK)/flat_$(corner).txt)
	@failed=0; \
	for corner in $(MODEL_CORNERS); do \
	  python3 scripts/model_check.py compare --model $(MODEL_VIEWS)/fmu_$$corner.lib --flat $(MODEL_WORK)/flat_$$corner.txt \
	    --report $(MODEL_WORK)/compare_$$corner.rpt > $(MODEL_WORK)/compare_$$corner.log || failed=$$((failed + 1)); \
	  cat $(MODEL_WORK)/compare_$$corner.log; \
	done; \
	for case in $(MODEL_CASES); do \
	  stem=$(MODEL_WORK)/case_$$(basename $$case .txt); \
	  python3 scripts/model_check.py case --corner slow --model $(MODEL_VIEWS)/fmu_slow.lib --case $$case \
	    --out $$stem.lib > $$stem.expect || { cat $$stem.expect; exit 1; }; \
	  python3 scripts/model_check.py compare --excerpt --model $$stem.lib --flat $(MODEL_WORK)/flat_slow.txt \
	    --report $$stem.rpt > $$stem.log; status=$$?; \
	  grep '^FAIL' $$stem.log | grep -vxF -f <(grep '^FAIL' $(MODEL_WORK)/compare_slow.log) > $$stem.new; \
	  if [ $$status -eq 1 ] && [ "$$(wc -l < $$stem.new)" = 1 ] && grep -qF "$$(cat $$stem.expect)" $$stem.new; then \
	    echo "the model check rejects $$case: $$(cat $$stem.new)"; \
	  else echo "the model check did not reject $$case as expected, see $$stem.log"; exit 1; fi; \
	done; \
	echo "model check: $$(( $(words $(MODEL_CORNERS)) - failed )) of $(words $(MODEL_CORNERS)) corners within tolerance"; \
	test $$failed -eq 0
