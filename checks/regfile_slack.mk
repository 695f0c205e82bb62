.PHONY: regfile-slack

# REGISTER FILE SLACK
# The worst setup and hold paths launched at and captured by the register files, at the slow
# corner with the partition's functional constraints at the core period of CHECK_PERIOD_PS.
# REGFILE_LAYOUT may name a layout in another build folder, so that it is read without writing
# there.
REGFILE_LAYOUT ?= $(BUILD)/fmu_part/final
REGFILE_SDC    ?= constraints/fmu_part/func.sdc
REGFILE_WORK    = $(CHECKS)/regfile_slack
REGFILE_CASE    = $(CASES)/regfile_slack_unclocked.sdc

# $(1) constraints, $(2) summary
regfile_slack_run = CORE_PERIOD_PS=$(CHECK_PERIOD_PS) REGFILE_CORNER=slow REGFILE_LIBS="$(call corner_libs,SS)" REGFILE_MACRO_LIB=$(MACRO_LIBS) \
  REGFILE_ODB=$(REGFILE_LAYOUT)/final.odb REGFILE_SPEF=$(REGFILE_LAYOUT)/fmu_part.spef REGFILE_SDC=$(1) REGFILE_OUT=$(2) \
  $(PNR) scripts/regfile_slack.tcl > $(2).log 2>&1

# The case leaves the register files without a clock, so no report has a path.
regfile-slack:
	@mkdir -p $(REGFILE_WORK)
	@if $(call regfile_slack_run,$(REGFILE_CASE),$(REGFILE_WORK)/case.txt); then \
	  echo "FAIL regfile slack: $(REGFILE_CASE) passed, see $(REGFILE_WORK)/case.txt.log"; exit 1; \
	elif grep -q '^FAIL regfile slack: launched setup: no slack' $(REGFILE_WORK)/case.txt.log; then \
	  echo "the register file slack report rejects $(REGFILE_CASE)"; \
	else echo "FAIL regfile slack: $(REGFILE_CASE) failed without its fault, see $(REGFILE_WORK)/case.txt.log"; exit 1; fi
	@if $(call regfile_slack_run,$(REGFILE_SDC),$(REGFILE_WORK)/slack.txt); then \
	  cat $(REGFILE_WORK)/slack.txt; \
	else \
	  grep '^FAIL' $(REGFILE_WORK)/slack.txt.log || { tail -5 $(REGFILE_WORK)/slack.txt.log; \
	    echo "FAIL regfile slack: the timer session ended before the summary, see $(REGFILE_WORK)/slack.txt.log"; }; \
	  exit 1; \
	fi
