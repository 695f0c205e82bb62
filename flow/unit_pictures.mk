.PHONY: unit-pictures

# UNIT PICTURES
# The final layout of each level with its cells coloured by unit or pipeline stage, from the final DEF.
# The DEF is checked in the recipe and is no prerequisite, so that a missing one stops here instead of
# starting the layout flow. The labels go to convert inline, since ImageMagick's security policy here
# refuses -draw @FILE.
UNIT_PICTURE_DIR ?= $(BUILD)/unit_pictures
UNIT_PICTURE_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
UNIT_PICTURE_LEFS_fmu_part = $(UNIT_PICTURE_CELL_LEFS) $(PLATFORM)/lef/fakeregfile_128x64.lef
UNIT_PICTURE_LEFS_fmu      = $(UNIT_PICTURE_CELL_LEFS) $(BUILD)/fmu_part/views/fmu_part.lef

unit-pictures: runs/img/fmu_part_units.png runs/img/fmu_units.png

runs/img/%_units.png: scripts/unit_picture.py FORCE
	@test -f $(BUILD)/$*/final/final.def || { echo "unit picture: $(BUILD)/$*/final/final.def is missing"; exit 1; }
	@mkdir -p $(UNIT_PICTURE_DIR) runs/img
	python3 scripts/unit_picture.py --level $* --def $(BUILD)/$*/final/final.def \
	  $(addprefix --lef ,$(UNIT_PICTURE_LEFS_$*)) --out $(UNIT_PICTURE_DIR)/$*_units
	convert $(UNIT_PICTURE_DIR)/$*_units.ppm -draw "$$(cat $(UNIT_PICTURE_DIR)/$*_units.mvg)" \
	  +dither -colors 64 -define png:exclude-chunks=date,time $@
