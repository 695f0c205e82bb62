# SPEED GRADES
# Each grade by its core clock in MHz, with its period rounded to whole ps. The full-load aim of a
# grade is one energy a cycle of the standard cells and clock tree at the grade's clock.
GRADES_MHZ        = 1100 1200
grade_period_1100 = 909
grade_period_1200 = 833
FULL_LOAD_PJ      = 106.2

# The own checks run at the 1.1 GHz grade unless CORE_PERIOD_PS is given on the command line.
# The layout's period is exported to every tool, so each check that depends on the period hands
# CHECK_PERIOD_PS to its own sessions instead of taking it from the environment.
check_period     = $(if $(filter command line,$(origin CORE_PERIOD_PS)),$(CORE_PERIOD_PS),$(grade_period_1100))
CHECK_CLOCK_MHZ  = $(or $(strip $(foreach mhz,$(GRADES_MHZ),$(if $(filter $(check_period),$(grade_period_$(mhz))),$(mhz)))),\
  $(error no speed grade has a core period of $(check_period) ps))
CHECK_PERIOD_PS  = $(grade_period_$(CHECK_CLOCK_MHZ))
CHECK_PERIOD_NS  = $(shell awk 'BEGIN { print $(CHECK_PERIOD_PS) / 1000 }')

# 1.2 GHZ CHECKS
# The own checks whose result follows the core period run again at 833 ps, each step in a make
# call of its own, with every output under $(GRADE_1200_DIR). The power reports compare against
# the grade's own sign-off runs, so checks-1200-power runs after those.
.PHONY: checks-1200 checks-1200-own checks-1200-power

GRADE_1200_DIR    = $(BUILD)/checks_1200
GRADE_1200_OWN   ?= check-flat-timing regfile-slack check-power check-bist-netlist mutant-tests
GRADE_1200_POWER ?= power-report power-breakdown

# Read while the shared makefiles are parsed, so given on the command line.
GRADE_1200_VARS = CORE_PERIOD_PS=$(grade_period_1200) CHECKS=$(GRADE_1200_DIR) BENCH_DESIGN=designs/fmu_1200.json \
  POWER_DIR=$(GRADE_1200_DIR)/power POWER_REPORT_DIR=$(GRADE_1200_DIR)/power_report \
  POWER_BREAKDOWN_DIR=$(GRADE_1200_DIR)/power_breakdown REPORT_SIGNOFF_PART=fmu_part_1200 REPORT_SIGNOFF_TOP=fmu_1200

# $(1) steps
define grade_1200_steps
	@mkdir -p $(GRADE_1200_DIR)
	@start=$$(date +%s); passed=0; failed=0; \
	for step in $(1); do \
	  begin=$$(date +%s); \
	  echo "=== $$step at 1.2 GHz"; \
	  if $(MAKE) --no-print-directory $$step $(GRADE_1200_VARS); then \
	    passed=$$((passed + 1)); echo "=== $$step passed at 1.2 GHz in $$(( $$(date +%s) - begin )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED at 1.2 GHz in $$(( $$(date +%s) - begin )) s"; \
	  fi; \
	done; \
	echo "1.2 GHz checks: $$passed passed, $$failed failed, of $(words $(1)), in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
endef

checks-1200-own:
	$(call grade_1200_steps,$(GRADE_1200_OWN))

checks-1200-power:
	$(call grade_1200_steps,$(GRADE_1200_POWER))

checks-1200:
	$(call grade_1200_steps,$(GRADE_1200_OWN) $(GRADE_1200_POWER))
