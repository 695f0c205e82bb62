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
