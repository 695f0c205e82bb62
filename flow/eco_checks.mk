# REVISION CHECKS
# The base's own checks run again on the metal revision, each step in a make call of its own with
# the revision's netlists, parasitics, views, RTL copy and bench. The base's scan chains hold,
# since the revision moves no flop. Every output goes under $(ECO)/checks.
.PHONY: checks-eco power-report-eco eco-masks

ECO_CHECKS_DIR  = $(ECO)/checks
ECO_CHECK_STEPS ?= check-own check-scan check-scan-bad check-power check-power-bad check-bist-netlist check-xprop-netlist \
  power-report-eco power-breakdown regfile-slack check-model mutant-proofs

# Read while the shared makefiles are parsed, so given on the command line.
ECO_CHECK_VARS = ECO_CHECKS=yes CHECKS=$(ECO_CHECKS_DIR) BENCH_DESIGN=$(ECO_SRC)/design.json \
  FLAT_TOP_NETLIST=$(ECO_TOP)/final/final.v FLAT_TOP_SPEF=$(ECO_TOP)/final/fmu.spef \
  FLAT_PART_NETLIST=$(ECO_TOP_PART)/final/final.v FLAT_PART_SPEF=$(ECO_TOP_PART)/final/fmu_part.spef

checks-eco: eco-src
	@mkdir -p $(ECO_CHECKS_DIR)
	@passed=0; failed=0; \
	for step in $(ECO_CHECK_STEPS); do \
	  begin=$$(date +%s); \
	  echo "=== $$step on the revision"; \
	  if $(MAKE) --no-print-directory $$step $(ECO_CHECK_VARS); then \
	    passed=$$((passed + 1)); echo "=== $$step passed on the revision in $$(( $$(date +%s) - begin )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED on the revision in $$(( $$(date +%s) - begin )) s"; \
	  fi; \
	done; \
	echo "revision checks: $$passed passed, $$failed failed, of $(words $(ECO_CHECK_STEPS))"; \
	test $$failed -eq 0

ifeq ($(ECO_CHECKS),yes)

# NETLISTS AND PARASITICS
SLVT_PART_NETLIST   = $(ECO_TOP_PART)/final/final.v
SLVT_TOP_NETLIST    = $(ECO_TOP)/final/final.v
NETSIM_PART_NETLIST = $(ECO_TOP_PART)/final/final.v
NETSIM_TOP_NETLIST  = $(ECO_TOP)/final/final.v
PART_FINAL          = $(ECO_TOP_PART)/final/final.v
PART_SPEF           = $(ECO_TOP_PART)/final/fmu_part.spef
TOP_FINAL           = $(ECO_TOP)/final/final.v
TOP_SPEF            = $(ECO_TOP)/final/fmu.spef
REPORT_PART_NETLIST = $(ECO_TOP_PART)/final/final.v
REPORT_TOP_NETLIST  = $(ECO_TOP)/final/final.v
REPORT_PART_SPEF    = $(ECO_TOP_PART)/final/fmu_part.spef
REPORT_TOP_SPEF     = $(ECO_TOP)/final/fmu.spef
REGFILE_LAYOUT      = $(ECO_TOP_PART)/final
MODEL_VIEWS         = $(ECO_TOP)/views

# WORK FOLDERS
SCAN_DIR            = $(ECO_CHECKS_DIR)/scan
POWER_DIR           = $(ECO_CHECKS_DIR)/power
POWER_REPORT_DIR    = $(ECO_CHECKS_DIR)/power_report
POWER_REPORT_WORK   = $(POWER_REPORT_DIR)/work
POWER_BREAKDOWN_DIR = $(ECO_CHECKS_DIR)/power_breakdown
MUTANT_DIR          = $(ECO_CHECKS_DIR)/mutant_proofs

# RTL COPY
XPROP_FILES      = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(TOP_FILES)))
XPROP_PART_FILES = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(PART_FILES)))
MUTANT_RTL       = $(ECO_SRC)/rtl

# FOUR-STATE BENCH
# The bench expects the ID register to read the package's ID_VALUE, which keeps the base's
# revision byte. The revision's copy expects the revision byte of the patched wrapper instead.
FOURSTATE_BENCH = $(ECO_CHECKS_DIR)/fourstate_tb.sv

$(FOURSTATE_BENCH): checks/fourstate_tb.sv $(ECO_SRC)/rtl/fmu_revision.sv
	@mkdir -p $(@D)
	@revision=$$(sed -n "s/^ *localparam logic \[7:0\] VALUE *= *8'h\([0-9a-fA-F][0-9a-fA-F]\);.*/\1/p" $(ECO_SRC)/rtl/fmu_revision.sv); \
	test -n "$$revision" || { echo "no revision value in $(ECO_SRC)/rtl/fmu_revision.sv"; exit 1; }; \
	sed "s/\bID_VALUE\b/{ID_PRODUCT, 8'h$$revision}/g" $< > $@; \
	test "$$(grep -c "8'h$$revision}" $@)" -eq "$$(grep -c '\bID_VALUE\b' $<)" || { echo "ID_VALUE left in $@"; exit 1; }; \
	echo "four-state bench of the revision: ID $$(sed -n "s/.*ID_VALUE *= *32'h\([0-9A-Fa-f_]*\);.*/\1/p" rtl/fmu_pkg.sv | cut -c1-7)$$revision"

check-xprop check-xprop-netlist: $(FOURSTATE_BENCH)

# BENCH OF THE POWER RUNS
# The power scripts read the base's bench from a fixed list, so the list is set to the revision's
# copy before their main step runs.
ECO_POWER_BENCH = $(ECO_SRC)/rtl/fmu_pkg.sv $(BIST_BENCH_FILES)

define ECO_BENCH_PYTHON
import importlib
import sys

sys.path.insert(0, "scripts")
import power_ratios

power_ratios.BENCH_FILES = sys.argv[2].split()
module = importlib.import_module(sys.argv[1])
sys.argv = [module.__file__] + sys.argv[3:]
sys.exit(module.main())
endef
export ECO_BENCH_PYTHON

POWER_RATIOS_RUN = python3 -c "$$ECO_BENCH_PYTHON" power_ratios "$(ECO_POWER_BENCH)"
POWER_REPORT_RUN = python3 -c "$$ECO_BENCH_PYTHON" power_report "$(ECO_POWER_BENCH)"

# SIGN-OFF RUNS OF THE REVISION
# The report compares against LEVEL/report.json under one folder, so the revision's runs are
# linked there under the base's level names. A missing run fails the step after the report.
REPORT_SIGNOFF      = $(ECO_CHECKS_DIR)/signoff
ECO_SIGNOFF_fmu_part = $(BUILD)/signoff/$(if $(strip $(ECO_CHANGE_fmu_part)),fmu_part_eco,fmu_part)
ECO_SIGNOFF_fmu      = $(BUILD)/signoff/fmu_eco

$(REPORT_SIGNOFF)/links:
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(ECO_SIGNOFF_fmu_part)) $(@D)/fmu_part
	@ln -sfn $(abspath $(ECO_SIGNOFF_fmu)) $(@D)/fmu
	@touch $@

power-report: | $(REPORT_SIGNOFF)/links

power-report-eco: power-report
	@missing=0; \
	for run in $(ECO_SIGNOFF_fmu_part) $(ECO_SIGNOFF_fmu); do \
	  if [ ! -f $$run/report.json ]; then echo "FAIL power report: no sign-off run $$run/report.json to compare with"; missing=1; \
	  else echo "compared with $$run/report.json"; fi; \
	done; \
	exit $$missing

endif

# MASKS
# Each level's revision GDS against the base's, layer by layer, flattened from the top cell. A
# metal revision may change the metal and via layers from M1 up, and every other layer must be
# equal. The case adds a gate shape to the top's partition in memory, which must be rejected.
# A revision without a partition change is compared at the top alone, which holds the partition.
ECO_MASK_METAL ?= 19 20 21 25 30 35 40 45 50 55 60 65 70 75 80 85 90 95
ECO_MASK_LEVELS = $(if $(strip $(ECO_CHANGE_fmu_part)),fmu_part) fmu
ECO_MASKS_DIR   = $(ECO_CHECKS_DIR)/masks
ECO_MASK_CASE   = $(CASES)/eco_masks_gate_shape.txt
ECO_MASK_REJECT = fmu_part masks: FAIL: layers outside the metal revision differ: 7/0 (Gate drawing)

gds_xor = $(KLAYOUT_PYTHON) scripts/gds_xor.py --names $(PLATFORM)/KLayout/asap7.lyp --metal "$(ECO_MASK_METAL)" \
  --threads $(THREADS)

eco-masks:
	@mkdir -p $(ECO_MASKS_DIR)
	@if $(gds_xor) --level fmu_part --base $(PART)/final/fmu_part.gds --revision $(ECO_TOP_PART)/final/fmu_part.gds \
	  --case $(ECO_MASK_CASE) > $(ECO_MASKS_DIR)/case.log 2>&1; then \
	  echo "the mask check passed $(ECO_MASK_CASE), see $(ECO_MASKS_DIR)/case.log"; exit 1; \
	elif grep -qxF '$(ECO_MASK_REJECT)' $(ECO_MASKS_DIR)/case.log; then \
	  echo "the mask check rejects $(ECO_MASK_CASE): 7/0 differs"; \
	else echo "the mask check failed $(ECO_MASK_CASE) without its fault, see $(ECO_MASKS_DIR)/case.log"; exit 1; fi
	@failed=0; \
	for level in $(ECO_MASK_LEVELS); do \
	  $(gds_xor) --level $$level --base $(BUILD)/$$level/final/$$level.gds --revision $(ECO)/$$level/final/$$level.gds \
	    > $(ECO_MASKS_DIR)/$$level.log 2>&1 || failed=1; \
	  cat $(ECO_MASKS_DIR)/$$level.log; \
	done; \
	exit $$failed
