# METAL REVISION
# The revision's RTL, bench and model are the base's with the patches in eco/ applied, in a copy
# under the build folder whose design descriptions name the copy's own files.
ECO         = $(BUILD)/eco
ECO_SRC     = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_INPUTS  = $(ECO_PATCHES) scripts/eco_source.py design.json $(wildcard designs/*.json) \
  $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.sv)

.PHONY: eco-src bench-part-eco bench-top-eco

$(ECO_SRC).stamp: $(ECO_INPUTS) FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO_SRC).stamp
	python3 scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)

eco-src: $(ECO_SRC)/design.json

# FUNCTION
# The same checks as the base's, on the revision's copy.
bench-part-eco: eco-src
	signoff run signoff/fmu_part_eco.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION)

bench-top-eco: eco-src
	signoff run signoff/fmu_eco.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION)
