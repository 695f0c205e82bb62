# REVISION SYNTHESIS
# The revision's RTL copy goes through the base's synthesis script, for the
# sign-off's equivalence check against the resynthesized RTL.
eco_files = $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

$(ECO)/fmu_part/synth/synth.v: tools/synth.tcl tools/tools.mk tools/eco.mk $(ECO_SRC)/design.json $(wildcard constraints/fmu_part/*.sdc)
	@mkdir -p $(@D)
	SYNTH_TOP=fmu_part SYNTH_OUT=$(@D) SYNTH_FILES="$(call eco_files,$(ECO_SRC)/designs/fmu_part.json)" SYNTH_BLACKBOX= \
	SYNTH_LIBS="$(call vt_libs,$(PART_VT)) $(MACRO_LIBS)" SYNTH_SDC=constraints/fmu_part/synthesis.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_AIM=$(SYNTH_AIM) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells.txt

$(ECO)/fmu/synth/synth.v: tools/synth.tcl tools/tools.mk tools/eco.mk $(ECO_SRC)/design.json $(wildcard constraints/fmu/*.sdc) $(FMU_PART_LIB)
	@mkdir -p $(@D)
	SYNTH_TOP=fmu SYNTH_OUT=$(@D) SYNTH_FILES="$(call eco_files,$(ECO_SRC)/design.json)" SYNTH_BLACKBOX=$(if $(FMU_PART_LIB),,fmu_part) \
	SYNTH_LIBS="$(call vt_libs,$(TOP_VT)) $(MACRO_LIBS) $(FMU_PART_LIB)" SYNTH_SDC=constraints/fmu/func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_AIM=$(SYNTH_AIM) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells.txt

synth-part-eco: $(ECO)/fmu_part/synth/synth.v
synth-top-eco: $(ECO)/fmu/synth/synth.v
