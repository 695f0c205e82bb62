# POWER REPORT
# Idle, quarter-load and full-load power of the partition, the top and the block, from the bench's
# runs on the final netlists with their routed parasitics.

VERILATOR     ?= verilator
CHECK_TIMEOUT ?= 3600

POWER_REPORT_DIR  ?= $(BUILD)/power_report
POWER_REPORT_WORK ?= $(POWER_REPORT_DIR)/work
POWER_REPORT_ARGS  = --top-netlist $(BUILD)/fmu/final/final.v --part-netlist $(BUILD)/fmu_part/final/final.v \
  --top-spef $(BUILD)/fmu/final/fmu.spef --part-spef $(BUILD)/fmu_part/final/fmu_part.spef \
  --signoff $(BUILD)/signoff --platform $(PLATFORM)

.PHONY: power-report power-report-bad

power-report: power-report-bad
	python3 scripts/power_report.py --work $(POWER_REPORT_WORK) --out $(POWER_REPORT_DIR) $(POWER_REPORT_ARGS) \
	  --pnr "$(PNR)" --verilator $(VERILATOR) --threads $(THREADS) --timeout $(CHECK_TIMEOUT)

# Tables with one row taken out, and with a line that cannot be read, must fail.
power-report-bad:
	@mkdir -p $(POWER_REPORT_DIR)/bad
	python3 scripts/power_report.py --work $(POWER_REPORT_DIR)/bad --out $(POWER_REPORT_DIR)/bad/missing_row \
	  --tables tests/cases/power_report_missing_row $(POWER_REPORT_ARGS) > $(POWER_REPORT_DIR)/bad/missing_row.log; \
	  status=$$?; cat $(POWER_REPORT_DIR)/bad/missing_row.log; \
	  test $$status -ne 0 && grep -q "FAIL: .* has no level row for clock in g_part\[5\]" $(POWER_REPORT_DIR)/bad/missing_row.log
	python3 scripts/power_report.py --work $(POWER_REPORT_DIR)/bad --out $(POWER_REPORT_DIR)/bad/unread_line \
	  --tables tests/cases/power_report_unread_line $(POWER_REPORT_ARGS) > $(POWER_REPORT_DIR)/bad/unread_line.log; \
	  status=$$?; cat $(POWER_REPORT_DIR)/bad/unread_line.log; \
	  test $$status -ne 0 && grep -q "FAIL: unread line" $(POWER_REPORT_DIR)/bad/unread_line.log
