# POWER REPORT
# Idle, quarter-load and full-load power of the partition, the top and the block, from the bench's
# runs on the final netlists with their routed parasitics, at the grade of CHECK_PERIOD_PS. The
# block's standard cells and clock tree must stay within the grade's full-load aim, and the
# report compares against the grade's own sign-off runs.

VERILATOR     ?= verilator
CHECK_TIMEOUT ?= 3600

POWER_REPORT_DIR  ?= $(BUILD)/power_report
POWER_REPORT_WORK ?= $(POWER_REPORT_DIR)/work
POWER_REPORT_RUN  ?= python3 scripts/power_report.py
REPORT_TOP_NETLIST  ?= $(BUILD)/fmu/final/final.v
REPORT_PART_NETLIST ?= $(BUILD)/fmu_part/final/final.v
REPORT_TOP_SPEF     ?= $(BUILD)/fmu/final/fmu.spef
REPORT_PART_SPEF    ?= $(BUILD)/fmu_part/final/fmu_part.spef
REPORT_SIGNOFF      ?= $(BUILD)/signoff
REPORT_SIGNOFF_PART ?= fmu_part
REPORT_SIGNOFF_TOP  ?= fmu
POWER_REPORT_ARGS  = --top-netlist $(REPORT_TOP_NETLIST) --part-netlist $(REPORT_PART_NETLIST) \
  --top-spef $(REPORT_TOP_SPEF) --part-spef $(REPORT_PART_SPEF) \
  --signoff $(REPORT_SIGNOFF) --signoff-run fmu_part $(REPORT_SIGNOFF_PART) --signoff-run fmu $(REPORT_SIGNOFF_TOP) \
  --period-ps $(CHECK_PERIOD_PS) --clock-mhz $(CHECK_CLOCK_MHZ) --cycle-energy-pj $(FULL_LOAD_PJ) --platform $(PLATFORM)

.PHONY: power-report power-report-bad

power-report: power-report-bad
	$(POWER_REPORT_RUN) --work $(POWER_REPORT_WORK) --out $(POWER_REPORT_DIR) $(POWER_REPORT_ARGS) \
	  --pnr "$(PNR)" --verilator $(VERILATOR) --threads $(THREADS) --timeout $(CHECK_TIMEOUT)

# Tables with one row taken out, with a line that cannot be read, and with a full load over the aim
# of either grade (146.6 mW), must fail.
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
	python3 scripts/power_report.py --work $(POWER_REPORT_DIR)/bad --out $(POWER_REPORT_DIR)/bad/over_aim \
	  --tables tests/cases/power_report_over_aim $(POWER_REPORT_ARGS) > $(POWER_REPORT_DIR)/bad/over_aim.log; \
	  status=$$?; cat $(POWER_REPORT_DIR)/bad/over_aim.log; \
	  test $$status -ne 0 && grep -q "FAIL: full load is .* over the aim" $(POWER_REPORT_DIR)/bad/over_aim.log

# POWER BREAKDOWN
# Full-load power of the standard cells and the clock tree by unit and class, from the power report's
# workload run on the same netlists, at the typical corner with leakage at the slow one as well.
POWER_BREAKDOWN_DIR ?= $(BUILD)/power_breakdown
POWER_BREAKDOWN_ARGS = --top-netlist $(REPORT_TOP_NETLIST) --part-netlist $(REPORT_PART_NETLIST) \
  --top-spef $(REPORT_TOP_SPEF) --part-spef $(REPORT_PART_SPEF) --platform $(PLATFORM)

.PHONY: power-breakdown power-breakdown-bad

power-breakdown: power-breakdown-bad
	python3 scripts/power_breakdown.py --work $(POWER_REPORT_WORK) --tables $(POWER_BREAKDOWN_DIR)/tables \
	  $(POWER_BREAKDOWN_ARGS) --pnr "$(PNR)" --timeout $(CHECK_TIMEOUT) --period-ps $(CHECK_PERIOD_PS) \
	  --title "commit $$(git rev-parse --short HEAD), core period $(CHECK_PERIOD_PS) ps" --out $(POWER_BREAKDOWN_DIR)/breakdown.txt

# A table with a line that cannot be read must fail.
power-breakdown-bad:
	@mkdir -p $(POWER_BREAKDOWN_DIR)/bad
	python3 scripts/power_breakdown.py --typical tests/cases/power_breakdown_unread_line/workload.TT.tsv \
	  --slow tests/cases/power_breakdown_unread_line/workload.SS.tsv $(POWER_BREAKDOWN_ARGS) \
	  --out $(POWER_BREAKDOWN_DIR)/bad/breakdown.txt > $(POWER_BREAKDOWN_DIR)/bad/unread_line.log; \
	  status=$$?; cat $(POWER_BREAKDOWN_DIR)/bad/unread_line.log; \
	  test $$status -ne 0 && grep -q "FAIL: unread line 4 in" $(POWER_BREAKDOWN_DIR)/bad/unread_line.log
