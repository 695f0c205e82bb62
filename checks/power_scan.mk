# SCAN SHIFT AND POWER RATIOS
# Both run on the final netlists. The top's placed netlist stands in until the top is routed.

VERILATOR ?= verilator
CHECK_TIMEOUT ?= 3600

PART_FINAL   = $(BUILD)/fmu_part/final/final.v
PART_SPEF    = $(BUILD)/fmu_part/final/fmu_part.spef
TOP_FINAL    = $(firstword $(wildcard $(BUILD)/fmu/final/final.v) $(BUILD)/fmu/place/placed.v)
TOP_SPEF     = $(wildcard $(BUILD)/fmu/final/fmu.spef)
PART_CHAINS  = $(BUILD)/fmu_part/cts/scan_chains.txt
TOP_CHAINS   = $(BUILD)/fmu/place/scan_chains.txt

SCAN_DIR     = $(BUILD)/checks_scan
POWER_DIR    = $(BUILD)/checks_power
SCAN_SHIFT   = python3 scripts/scan_shift.py --verilator $(VERILATOR) --threads $(THREADS) --timeout $(CHECK_TIMEOUT)

.PHONY: check-scan check-scan-part check-scan-top check-scan-bad check-power check-power-bad

# SCAN SHIFT
# Result independent of the period: both clock ports run the 10 ns shift clock in a zero-delay
# run, so the core period never reaches the bench.
check-scan: check-scan-part check-scan-top

check-scan-part:
	$(SCAN_SHIFT) --netlist $(PART_FINAL) --record $(PART_CHAINS) --work $(SCAN_DIR)/fmu_part

check-scan-top:
	$(SCAN_SHIFT) --netlist $(TOP_FINAL) --part-netlist $(PART_FINAL) --record $(PART_CHAINS) --record $(TOP_CHAINS) \
	  --work $(SCAN_DIR)/fmu

# The partition netlist with the scan input of the first flop of chain 3 left open must fail.
check-scan-bad:
	@mkdir -p $(SCAN_DIR)/open_chain
	flop=$$(awk '$$1 == 3 {print $$4}' $(PART_CHAINS) | tr -d '\\'); \
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index("\\" + sys.argv[2] + " "); end = text.index(";", start); \
	  cell = re.sub(r"\.SI\([^)]*\)", ".SI()", text[start:end]); \
	  assert cell != text[start:end]; \
	  open(sys.argv[3], "w").write(text[:start] + cell + text[end:])' \
	  $(PART_FINAL) "$$flop" $(SCAN_DIR)/open_chain/final.v
	$(SCAN_SHIFT) --netlist $(SCAN_DIR)/open_chain/final.v --record $(PART_CHAINS) --work $(SCAN_DIR)/open_chain \
	  > $(SCAN_DIR)/open_chain.log 2>&1; status=$$?; cat $(SCAN_DIR)/open_chain.log; \
	  test $$status -ne 0 && grep -q "CHAIN 3 .* FAIL" $(SCAN_DIR)/open_chain.log

# POWER RATIOS
# At the grade of CHECK_PERIOD_PS, since leakage does not scale with the clock and the ratios move
# with it. The top's own nets take wire estimates from its placement until its routed parasitics exist.
# The layout's outputs are read as they stand and never made from here.
TOP_POWER_SPEF = $(or $(TOP_SPEF),$(POWER_DIR)/fmu_estimate.spef)
POWER_RATIOS_RUN ?= python3 scripts/power_ratios.py

check-power:
	@mkdir -p $(POWER_DIR)
	$(if $(TOP_SPEF),,POWER_STEP=estimate POWER_TOP_DEF=$(BUILD)/fmu/place/placed.def POWER_TOP_SPEF=$(TOP_POWER_SPEF) \
	  POWER_PART_LEF=$(BUILD)/fmu_part/views/fmu_part.lef POWER_PART_LIB=$(BUILD)/fmu_part/views/fmu_part_typical.lib \
	  timeout $(CHECK_TIMEOUT) $(PNR) scripts/power_ratios.tcl > $(POWER_DIR)/estimate.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/estimate.log; echo "power ratios: FAIL: the top's wire estimate failed"; exit 1; })
	$(POWER_RATIOS_RUN) --work $(POWER_DIR) --top-netlist $(TOP_FINAL) --part-netlist $(PART_FINAL) \
	  --part-spef $(PART_SPEF) --top-spef $(TOP_POWER_SPEF) --pnr "$(PNR)" --verilator $(VERILATOR) \
	  --threads $(THREADS) --timeout $(CHECK_TIMEOUT) --period-ps $(CHECK_PERIOD_PS)

# Reports in which idle load takes too large a share, and one with a line that cannot be read, must fail.
check-power-bad:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_ratios.py --work $(POWER_DIR) --reports tests/cases/power_idle_high > $(POWER_DIR)/idle_high.log; \
	  status=$$?; cat $(POWER_DIR)/idle_high.log; test $$status -ne 0 && grep -q "idle is .* over 15%" $(POWER_DIR)/idle_high.log
	python3 scripts/power_ratios.py --work $(POWER_DIR) --reports tests/cases/power_unread_line > $(POWER_DIR)/unread_line.log; \
	  status=$$?; cat $(POWER_DIR)/unread_line.log; test $$status -ne 0 && grep -q "unread line" $(POWER_DIR)/unread_line.log
