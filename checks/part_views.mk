.PHONY: check-part-views

# PARTITION VIEWS AGAINST THE PARTITION'S OWN TIMING
# Every corner's view is judged against the timer on the partition's routed netlist and
# parasitics, in a session with that corner alone, at the grade that CORE_PERIOD_PS gives: the
# clock to output of each output, early and late, the setup and hold of each input, and the
# minimum period. A figure passes within 2% or 3 ps, whichever is larger, and the minimum period
# within 1 ps. The sessions run one after another. Each case of the case file alters one arc of
# the slow view, and the check must reject that arc and nothing that it passed in the view itself.
PART_VIEWS_CORNERS    = slow typical fast
PART_VIEWS_DIR       ?= $(PART)/views
PART_VIEWS_NETLIST   ?= $(PART)/final/final.v
PART_VIEWS_SPEF      ?= $(PART)/final/fmu_part.spef
PART_VIEWS_SDC       ?= constraints/fmu_part/func.sdc
PART_VIEWS_MACRO_LIB ?= $(LIB_DIR)/fakeregfile_128x64.lib
PART_VIEWS_WORK      ?= $(CHECKS)/part_views_$(CORE_PERIOD_PS)
PART_VIEWS_CASES      = $(CASES)/part_views_cases.txt

# $(1) corner, $(2) corner before it
define part_views_session
$(PART_VIEWS_WORK)/timer_$(1).txt: checks-always | $(if $(2),$(PART_VIEWS_WORK)/timer_$(2).txt)
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "partition views check: timer at $(1), $(CORE_PERIOD_PS) ps"
	@VIEWS_CORNER=$(1) VIEWS_FIGURES=$$@ VIEWS_LIBS="$$(call corner_libs,$$(corner_code_$(1)))" VIEWS_MACRO_LIB=$(PART_VIEWS_MACRO_LIB) \
	  VIEWS_NETLIST=$(PART_VIEWS_NETLIST) VIEWS_SPEF=$(PART_VIEWS_SPEF) VIEWS_SDC=$(PART_VIEWS_SDC) VIEWS_TOP=fmu_part \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/part_views.tcl > $(PART_VIEWS_WORK)/timer_$(1).log 2>&1 || \
	  { grep -v '^Warning' $(PART_VIEWS_WORK)/timer_$(1).log | tail -20; exit 1; }
endef

$(eval $(call part_views_session,slow,))
$(eval $(call part_views_session,typical,slow))
$(eval $(call part_views_session,fast,typical))

check-part-views: $(foreach corner,$(PART_VIEWS_CORNERS),$(PART_VIEWS_WORK)/timer_$(corner).txt)
	@failed=0; \
	for corner in $(PART_VIEWS_CORNERS); do \
	  python3 scripts/part_views.py compare --view $(PART_VIEWS_DIR)/fmu_part_$$corner.lib --timer $(PART_VIEWS_WORK)/timer_$$corner.txt \
	    --report $(PART_VIEWS_WORK)/compare_$$corner.rpt > $(PART_VIEWS_WORK)/compare_$$corner.log || failed=$$((failed + 1)); \
	  cat $(PART_VIEWS_WORK)/compare_$$corner.log; \
	done; \
	cases=$$(grep -cEv '^[[:space:]]*(#|$$)' $(PART_VIEWS_CASES)); \
	test "$$cases" -gt 0 || { echo "no cases in $(PART_VIEWS_CASES)"; exit 1; }; \
	for line in $$(seq $$cases); do \
	  stem=$(PART_VIEWS_WORK)/case_$$line; \
	  python3 scripts/part_views.py case --view $(PART_VIEWS_DIR)/fmu_part_slow.lib --case $(PART_VIEWS_CASES) --line $$line \
	    --corner slow --out $$stem.lib > $$stem.expect || { cat $$stem.expect; exit 1; }; \
	  python3 scripts/part_views.py compare --view $$stem.lib --timer $(PART_VIEWS_WORK)/timer_slow.txt --report $$stem.rpt \
	    > $$stem.log; status=$$?; \
	  grep '^FAIL' $$stem.log | grep -vxF -f <(grep '^FAIL' $(PART_VIEWS_WORK)/compare_slow.log) > $$stem.new; \
	  if [ $$status -eq 1 ] && [ "$$(wc -l < $$stem.new)" = 1 ] && grep -qF "$$(cat $$stem.expect)" $$stem.new; then \
	    echo "the partition views check rejects case $$line of $(PART_VIEWS_CASES): $$(cat $$stem.new)"; \
	  else echo "the partition views check did not reject case $$line of $(PART_VIEWS_CASES) as expected, see $$stem.log"; exit 1; fi; \
	done; \
	echo "partition views check at $(CORE_PERIOD_PS) ps: $$(( $(words $(PART_VIEWS_CORNERS)) - failed )) of $(words $(PART_VIEWS_CORNERS)) corners within tolerance"; \
	test $$failed -eq 0
