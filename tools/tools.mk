# TOOLS
SYNTH = gatesyn
PNR   = laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM   = poppy
EQ    = eqcheck

.PHONY: synth-part synth-top eq-part eq-top early-part early-top sim

# DESIGN FILES
# The file lists come from the design descriptions. Until those exist, every RTL file is read.
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),rtl/fmu_pkg.sv $(filter-out rtl/fmu_pkg.sv,$(wildcard rtl/*.sv)))
PART_FILES := $(call design_files,designs/fmu_part.json)
TOP_FILES  := $(call design_files,design.json)

# LIBRARIES
# Slow corner of each flavour, register file last. Both levels may map to SLVT where a path needs
# it: at 833 ps the partition mapped without SLVT grew past its outline. The equivalence check
# reads every flavour, since repair in the layout flow may use any of them.
PART_VT      ?= RVT LVT SLVT
TOP_VT       ?= RVT LVT SLVT
SYNTH_EFFORT ?= high
SYNTH_AIM    ?= 0.93
LIB_DIR       = $(PLATFORM)/lib/NLDM
vt_libs       = $(foreach vt,$(1),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS    = $(LIB_DIR)/fakeregfile_128x64.lib
EQ_LIBS       = $(call vt_libs,RVT LVT SLVT) $(MACRO_LIBS)

# The top reads the partition as a box until its slow-corner view is given here.
FMU_PART_LIB ?=

# SYNTHESIS
$(BUILD)/fmu_part/synth/synth.v: tools/synth.tcl tools/tools.mk $(PART_FILES) $(wildcard constraints/fmu_part/*.sdc)
	@mkdir -p $(@D)
	SYNTH_TOP=fmu_part SYNTH_OUT=$(@D) SYNTH_FILES="$(PART_FILES)" SYNTH_BLACKBOX= \
	SYNTH_LIBS="$(call vt_libs,$(PART_VT)) $(MACRO_LIBS)" SYNTH_SDC=constraints/fmu_part/synthesis.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_AIM=$(SYNTH_AIM) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells.txt
	@grep -h FLOW-040 $(@D)/synth.log

$(BUILD)/fmu/synth/synth.v: tools/synth.tcl tools/tools.mk $(TOP_FILES) $(wildcard constraints/fmu/*.sdc) $(FMU_PART_LIB)
	@mkdir -p $(@D)
	SYNTH_TOP=fmu SYNTH_OUT=$(@D) SYNTH_FILES="$(TOP_FILES)" SYNTH_BLACKBOX=$(if $(FMU_PART_LIB),,fmu_part) \
	SYNTH_LIBS="$(call vt_libs,$(TOP_VT)) $(MACRO_LIBS) $(FMU_PART_LIB)" SYNTH_SDC=constraints/fmu/func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_AIM=$(SYNTH_AIM) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells.txt
	@grep -h FLOW-040 $(@D)/synth.log

synth-part: $(BUILD)/fmu_part/synth/synth.v
synth-top: $(BUILD)/fmu/synth/synth.v

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs in in/ below. Scan outputs come off both sides, and scan_en is held at 0.
EQ_BUDGET ?= 3600

define equivalence
	rm -rf $(BUILD)/eq/$(1)
	mkdir -p $(BUILD)/eq/$(1)/in
	test -d $(BUILD)/$(1)/synth/stages
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/eq/$(1)/in/stages
	python3 tools/eqcheck/drop_port.py $(1) scan_out $(2) $(BUILD)/eq/$(1)/in/net.v
	$(SYNTH) ref --top $(1) --lib "$(3)" $(4) --remove-port scan_out --threads $(THREADS) \
	  -o $(BUILD)/eq/$(1)/in/ref.v $(5) > $(BUILD)/eq/$(1)/ref.log 2>&1
	sed -e 's|@LIBS@|$(foreach lib,$(3),"$(lib)",)|; s|,]|]|' -e 's|@BUDGET@|$(EQ_BUDGET)|; s|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/$(1).yaml > $(BUILD)/eq/$(1)/job.yaml
	cd $$(realpath $(BUILD)/eq/$(1)) && $(EQ) --config job.yaml > eq.log 2>&1; status=$$?; \
	  tail -5 eq.log; echo "equivalence of $(1): exit $$status"; exit $$status
endef

# The default netlist is the last one of the layout flow, or the synthesized one before that.
NETLIST ?=
EQ_PART_NETLIST = $(or $(NETLIST),$(wildcard $(BUILD)/fmu_part/place/placed.v),$(BUILD)/fmu_part/synth/synth.v)
EQ_TOP_NETLIST  = $(or $(NETLIST),$(wildcard $(BUILD)/fmu/place/placed.v),$(BUILD)/fmu/synth/synth.v)

eq-part: $(EQ_PART_NETLIST) $(BUILD)/fmu_part/synth/synth.v
	$(call equivalence,fmu_part,$(EQ_PART_NETLIST),$(EQ_LIBS),,$(PART_FILES))

eq-top: $(EQ_TOP_NETLIST) $(BUILD)/fmu/synth/synth.v
	$(call equivalence,fmu,$(EQ_TOP_NETLIST),$(EQ_LIBS),--blackbox fmu_part,$(TOP_FILES))

# EARLY SIGN-OFF
early-part:
	signoff run signoff/fmu_part.toml -j $(THREADS) --early $(or $(wildcard $(BUILD)/fmu_part/place/placed.def),$(BUILD)/fmu_part/synth/synth.v)

early-top:
	signoff run signoff/fmu.toml -j $(THREADS) --early $(or $(wildcard $(BUILD)/fmu/place/placed.def),$(BUILD)/fmu/synth/synth.v)

# SIMULATION
# Options for the project's own short simulations: a top and its run, timing checks off, a
# library file of cell models.
SIM_TOP      = $(SIM) sim --threads $(THREADS) --top
SIM_NOTIMING = -nospecify
SIM_LIBRARY  = -v

# Every run of the bench in the design description, on the RTL and the register file model. A
# bench with no plusargs runs once without any.
SIM_SEED  ?= 1
SIM_CELLS  = -v $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

BENCH_DESIGN ?= design.json

sim: $(BENCH_DESIGN)
	@mkdir -p $(BUILD)/sim
	python3 -c 'import json; b = json.load(open("$(BENCH_DESIGN)"))["bench"]; print(b["top"]); print(" ".join(b["files"])); print("\n".join(b.get("plusargs") or [""]))' \
	  > $(BUILD)/sim/runs.txt
	@top=$$(sed -n 1p $(BUILD)/sim/runs.txt); bench=$$(sed -n 2p $(BUILD)/sim/runs.txt); failed=0; \
	while IFS= read -r args; do \
	  log=$(BUILD)/sim/run_$$(echo "$$args" | tr -c 'a-zA-Z0-9=\n' _).log; \
	  if $(SIM) sim --top $$top --seed $(SIM_SEED) --threads $(THREADS) $(TOP_FILES) $(wildcard models/*.sv) $(SIM_CELLS) $$bench $$args > $$log 2>&1 \
	     && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "PASS $$args"; else echo "FAIL $$args, see $$log"; failed=1; fi; \
	done < <(sed -n '3,$$p' $(BUILD)/sim/runs.txt); \
	exit $$failed
