.PHONY: check-own check-slvt check-flat-timing check-skew check-xprop checks-always

CHECKS     = $(BUILD)/checks
STA       ?= sta
CASES      = tests/cases

check-own: check-slvt check-flat-timing check-skew check-xprop

# SLVT SHARE
SLVT_PART_NETLIST ?= $(BUILD)/fmu_part/final/final.v
SLVT_TOP_NETLIST  ?= $(BUILD)/fmu/final/final.v

check-slvt:
	@mkdir -p $(CHECKS)
	@if python3 scripts/slvt_share.py --level fmu_part=$(CASES)/slvt_over.v > $(CHECKS)/slvt_case.log 2>&1; then \
	  echo "the SLVT check passed $(CASES)/slvt_over.v"; exit 1; \
	else echo "the SLVT check rejects $(CASES)/slvt_over.v"; fi
	set -o pipefail; python3 scripts/slvt_share.py --level fmu_part=$(SLVT_PART_NETLIST) --level fmu=$(SLVT_TOP_NETLIST) \
	  --partition fmu_part | tee $(CHECKS)/slvt.log

# FLAT TIMING AND SKEW
# One session for each mode and corner, since loading several corners mixes their clock latencies.
# Each session runs once a make call, and the two checks read its log. The sessions time the grade
# of CHECK_PERIOD_PS, never the period that the layout was built against.
FLAT_TOP_NETLIST  ?= $(BUILD)/fmu/final/final.v
FLAT_TOP_SPEF     ?= $(BUILD)/fmu/final/fmu.spef
FLAT_PART_NETLIST ?= $(BUILD)/fmu_part/final/final.v
FLAT_PART_SPEF    ?= $(BUILD)/fmu_part/final/fmu_part.spef
FLAT_MACRO_LIB    ?= $(LIB_DIR)/fakeregfile_128x64.lib

# Flat hold must keep 4 ps at the fast corner, and may not be negative at any other.
hold_floor_fast = 4.0

corner_code_slow    = SS
corner_code_fast    = FF
corner_code_typical = TT

# $(1) mode, $(2) corner, $(3) checks
define flat_session
$(CHECKS)/flat/$(1)_$(2).log: checks-always
	@mkdir -p $$(@D)
	@echo "flat timing: $(1) at $(2), core period $$(CHECK_PERIOD_PS) ps"
	@CORE_PERIOD_PS=$$(CHECK_PERIOD_PS) FLAT_HOLD_FLOOR=$$(hold_floor_$(2)) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECKS="$(3)" FLAT_OUT=$$(@D) FLAT_TOP=fmu FLAT_PART_MODULE=fmu_part FLAT_PARTITIONS=8 \
	  FLAT_LIBS="$$(call corner_libs,$$(corner_code_$(2)))" FLAT_MACRO_LIB=$(FLAT_MACRO_LIB) FLAT_SDC=constraints/fmu/$(1).sdc \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) PART_NETLIST=$(FLAT_PART_NETLIST) PART_SPEF=$(FLAT_PART_SPEF) \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $$@ 2>&1; \
	  echo "session exit $$$$?" >> $$@
endef

$(eval $(call flat_session,func,slow,setup hold skew))
$(eval $(call flat_session,func,fast,hold skew))
$(eval $(call flat_session,func,typical,skew))
$(eval $(call flat_session,shift,slow,setup hold))
$(eval $(call flat_session,shift,fast,hold))

# The case is two copies of a small partition at a 100 ps period, with one flop behind six clock
# buffers, so it misses setup and skew at once.
$(CHECKS)/cases/flat_case.log: checks-always
	@mkdir -p $(@D)
	@FLAT_MODE=case FLAT_CORNER=slow FLAT_CHECKS="setup hold skew" FLAT_OUT=$(@D) FLAT_TOP=case_top FLAT_PART_MODULE=case_part \
	  FLAT_PARTITIONS=2 FLAT_LIBS="$(call corner_libs,SS)" FLAT_MACRO_LIB=$(FLAT_MACRO_LIB) FLAT_SDC=$(CASES)/flat_timing/case.sdc \
	  TOP_NETLIST=$(CASES)/flat_timing/case_top.v TOP_SPEF=$(CASES)/flat_timing/case_top.spef \
	  PART_NETLIST=$(CASES)/flat_timing/case_part.v PART_SPEF=$(CASES)/flat_timing/case_part.spef \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $@ 2>&1; \
	  echo "session exit $$?" >> $@

# The same case, with a hold floor above its hold slack, must fail on the floor.
$(CHECKS)/cases/flat_floor_case.log: checks-always
	@mkdir -p $(@D)
	@FLAT_HOLD_FLOOR=1000 FLAT_MODE=case FLAT_CORNER=slow FLAT_CHECKS="hold" FLAT_OUT=$(@D)/floor FLAT_TOP=case_top FLAT_PART_MODULE=case_part \
	  FLAT_PARTITIONS=2 FLAT_LIBS="$(call corner_libs,SS)" FLAT_MACRO_LIB=$(FLAT_MACRO_LIB) FLAT_SDC=$(CASES)/flat_timing/case.sdc \
	  TOP_NETLIST=$(CASES)/flat_timing/case_top.v TOP_SPEF=$(CASES)/flat_timing/case_top.spef \
	  PART_NETLIST=$(CASES)/flat_timing/case_part.v PART_SPEF=$(CASES)/flat_timing/case_part.spef \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $@ 2>&1; \
	  echo "session exit $$?" >> $@

# $(1) what the case must show, $(2) session logs, $(3) lines to print
define flat_verdict
	@if grep -q '^FAIL case_slow: $(1)' $(CHECKS)/cases/flat_case.log && grep -q '^session exit 1$$' $(CHECKS)/cases/flat_case.log; \
	then echo "the check rejects $(CASES)/flat_timing: $(1)"; \
	else echo "the check did not reject $(CASES)/flat_timing with '$(1)', see $(CHECKS)/cases/flat_case.log"; exit 1; fi
	@failed=0; \
	for log in $(2); do \
	  grep -E '$(3)' $$log; \
	  if ! grep -q '^session exit 0$$' $$log; then \
	    failed=1; grep -E '^(FAIL|Error)' $$log || tail -5 $$log; \
	  fi; \
	done; \
	exit $$failed
endef

TIMING_SESSIONS = func_slow func_fast shift_slow shift_fast
SKEW_SESSIONS   = func_slow func_typical func_fast

check-flat-timing: $(CHECKS)/cases/flat_case.log $(CHECKS)/cases/flat_floor_case.log $(foreach session,$(TIMING_SESSIONS),$(CHECKS)/flat/$(session).log)
	@if grep -q '^FAIL case_slow: hold slack .* under the floor of 1000 ps' $(CHECKS)/cases/flat_floor_case.log && \
	  grep -q '^session exit 1$$' $(CHECKS)/cases/flat_floor_case.log; then echo "the check rejects hold under its floor in $(CASES)/flat_timing"; \
	else echo "the check did not reject hold under its floor, see $(CHECKS)/cases/flat_floor_case.log"; exit 1; fi
	$(call flat_verdict,setup slack,$(filter $(CHECKS)/flat/%,$^),^(func|shift) +[a-z]+ +(setup|hold|recovery|removal|gating) |^clock clk_core )

check-skew: $(CHECKS)/cases/flat_case.log $(foreach session,$(SKEW_SESSIONS),$(CHECKS)/flat/$(session).log)
	@for share in partition top; do \
	  grep -q "^FAIL case_slow: $$share skew of clk_core is .* over its share of 50" $(CHECKS)/cases/flat_case.log || \
	    { echo "the check did not reject the $$share share in $(CASES)/flat_timing, see $(CHECKS)/cases/flat_case.log"; exit 1; }; \
	  echo "the check rejects $(CASES)/flat_timing: $$share skew over its share"; \
	done
	$(call flat_verdict,flat skew,$(filter $(CHECKS)/flat/%,$^),^func +[a-z]+ +skew )

# FOUR-STATE RUN
# The bench runs on the RTL of the top once for each reset event, on the RTL of the partition, and
# on a copy of the top in which the read data flop of the register port has lost its reset, which
# the run must reject. The final netlists run in check-xprop-netlist (checks/netlist_sim.mk).
XPROP_FILES      ?= $(TOP_FILES)
XPROP_PART_FILES ?= $(PART_FILES)
XPROP_EVENTS     ?= both core reg
FOURSTATE_BENCH  ?= checks/fourstate_tb.sv
XPROP_BENCH       = $(wildcard models/*.sv) $(SIM_CELLS) $(FOURSTATE_BENCH)
XPROP_RUN         = $(SIM_TOP) fourstate_tb
XPROP_PART_RUN    = $(SIM_TOP) fourstate_part_tb
XPROP_CASE        = $(CHECKS)/xprop/case

# The kit's cell models are RVT only, so the netlist runs take run-time copies renamed for LVT and
# SLVT.
CELL_MODELS = $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(PLATFORM)/verilog/stdcell/empty.v
XPROP_CELLS = $(CHECKS)/xprop/cells

$(XPROP_CELLS)/models.txt: $(CELL_MODELS)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for model in $^; do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	    echo "$(SIM_LIBRARY) $(@D)/$$(basename $$model .v)_$$vt.v" >> $@; \
	  done; \
	done

check-xprop:
	@rm -rf $(XPROP_CASE)
	@mkdir -p $(XPROP_CASE)
	@cp $(XPROP_FILES) $(XPROP_CASE)/
	patch -s -p1 -d $(XPROP_CASE) < $(CASES)/xprop_no_reset.patch
	@if scripts/xprop_check $(XPROP_CASE).log $(XPROP_RUN) $(addprefix $(XPROP_CASE)/,$(notdir $(XPROP_FILES))) $(XPROP_BENCH) \
	  > $(XPROP_CASE).out 2>&1; then \
	  echo "the four-state check passed $(CASES)/xprop_no_reset.patch"; exit 1; \
	else echo "the four-state check rejects $(CASES)/xprop_no_reset.patch"; grep -m 3 '^X ' $(XPROP_CASE).log; fi
	@failed=0; \
	for event in $(XPROP_EVENTS); do \
	  echo "four-state run, RTL of the top, reset event $$event"; \
	  scripts/xprop_check $(CHECKS)/xprop/rtl_$$event.log $(XPROP_RUN) $(XPROP_FILES) $(XPROP_BENCH) +reset=$$event || failed=1; \
	done; \
	echo "four-state run, RTL of the partition"; \
	scripts/xprop_check $(CHECKS)/xprop/rtl_part.log $(XPROP_PART_RUN) $(XPROP_PART_FILES) $(XPROP_BENCH) || failed=1; \
	exit $$failed

checks-always:
