.PHONY: check-bist-netlist check-xprop-netlist

# FINAL NETLISTS
# The top's netlist holds the eight partitions as instances of the partition's netlist. Every run
# starts from an unknown state, on the cell models with their timing off.
NETSIM_TOP_NETLIST  ?= $(BUILD)/fmu/final/final.v
NETSIM_PART_NETLIST ?= $(BUILD)/fmu_part/final/final.v
NETSIM_TIMEOUT      ?= 1800
NETSIM               = $(CHECKS)/netlist_sim
NETSIM_MODELS        = $(wildcard models/*.sv) $$(cat $(XPROP_CELLS)/models.txt)
NETSIM_TOP           = $(SIM_NOTIMING) rtl/fmu_pkg.sv $(NETSIM_TOP_NETLIST) $(NETSIM_PART_NETLIST) $(NETSIM_MODELS)
NETSIM_PART          = $(SIM_NOTIMING) rtl/fmu_pkg.sv $(NETSIM_PART_NETLIST) $(NETSIM_MODELS)

netsim_elapsed = $$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f s", (end - start) / 1e9 }')

define netsim_netlists
	@for netlist in $(1); do \
	  test -s $$netlist || { echo "netlist simulation: $$netlist is missing"; exit 1; }; \
	done
endef

# BIST ON THE WHOLE NETLIST
# The bench of the design description runs its bist test, and its bist_stuck test once for each
# partition in BIST_PARTITIONS, with the register files' stuck bits given by +sram_stuck. Each line
# of a run list is the mask of partitions that hold stuck bits, then the plusargs. Every run takes
# the core period of the grade under check, as the sign-off's bench runs do.
BIST_BENCH_TOP   := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_DESIGN))
BIST_BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(BENCH_DESIGN))
BIST_PARTITIONS  ?= 0 1 2 3 4 5 6 7

# Every line of the case must be rejected: a pattern that matches no instance, stuck bits in
# another partition than the line names, and stuck bits given or named alone.
BIST_CASES = $(CASES)/bist_netlist_runs

# The bench's bist_stuck test expects partition 3 to fail (mask 08), whatever the pattern. A run
# with the stuck bits elsewhere therefore fails the bench's STATUS compares, and the verdict reads
# them: in every BIST run of the log, STATUS must read as the bench expects with partition 3
# replaced by the stuck partitions. Data errors that name a stuck partition are the fault's own
# effect on the traffic around the runs, and are allowed and counted. With BIST_BENCH_FAIL empty,
# the bench is taken to expect the partitions that the pattern names (g_part[N]).
BIST_BENCH_FAIL ?= 08

define BIST_VERDICT
import re
import sys

log, status, stuck, bench_fail, args = sys.argv[1], int(sys.argv[2]), int(sys.argv[3], 16), sys.argv[4], sys.argv[5]
if "+test=bist_stuck" not in args:
    expected = 0
elif bench_fail:
    expected = int(bench_fail, 16)
else:
    expected = sum(1 << int(part) for part in set(re.findall(r"g_part\[([0-7])\]", args)))
lines = open(log, errors="replace").read().splitlines()
verdicts = [line for line in lines if line.startswith("BENCH ")]
runs = sum(line.startswith("BIST run:") for line in lines)
compares = []
effects = []
others = []
for line in lines:
    if not line.startswith("ERROR"):
        continue
    compare = re.search(r"STATUS ([0-9a-f]{8}) after BIST, expected ([0-9a-f]{8})", line)
    partition = re.search(r"\(partition ([0-7]),", line)
    if compare:
        compares.append((int(compare[1], 16), int(compare[2], 16)))
    elif partition and (stuck >> int(partition[1])) & 1:
        effects.append(line)
    else:
        others.append(line)

flagged = " ".join(f"{(status_word >> 16) & 0xFF:02x}" for status_word, _ in compares)
if status != 0:
    reason = f"the simulator exited with {status}"
elif not verdicts:
    reason = "the bench gave no verdict"
elif runs == 0:
    reason = "no BIST run ended"
elif stuck == expected:
    reason = "" if verdicts[-1] == "BENCH PASS" else verdicts[-1]
elif others:
    reason = others[0]
elif len(compares) != runs:
    reason = f"{len(compares)} of {runs} BIST runs differ from the bench's expectation"
elif any(got != (want & ~(expected << 16)) | (stuck << 16) for got, want in compares):
    reason = f"BIST_FAIL read {flagged}, not the bench's expectation with partitions {expected:02x} replaced by {stuck:02x}"
else:
    reason = ""

if reason:
    print(reason)
    sys.exit(1)
if compares:
    print(f"BIST_FAIL read {flagged} in {runs} runs, data errors in the stuck partitions: {len(effects)}")
else:
    print(f"BENCH PASS, {runs} BIST runs")
endef
export BIST_VERDICT

# $(1) run list, $(2) log folder, $(3) accept or reject
define bist_runs
	@rm -rf $(2)
	@mkdir -p $(2)
	@set -f; failed=0; count=0; \
	while read -r mask args; do \
	  count=$$((count + 1)); \
	  log=$(2)/$$(echo "$$args" | tr -c 'a-zA-Z0-9=\n' _).log; \
	  start=$$(date +%s%N); \
	  timeout $(NETSIM_TIMEOUT) $(SIM_TOP) $(BIST_BENCH_TOP) $(NETSIM_TOP) $(BIST_BENCH_FILES) $$args +period_ns=$(CHECK_PERIOD_NS) \
	    > $$log 2>&1; \
	  status=$$?; \
	  took=$(netsim_elapsed); \
	  if result=$$(python3 -c "$$BIST_VERDICT" $$log $$status $$mask "$(BIST_BENCH_FAIL)" "$$args"); then verdict=accept; else verdict=reject; fi; \
	  if [ $(3) = accept ] && [ $$verdict = accept ]; then echo "PASS $$args: $$result ($$took)"; \
	  elif [ $(3) = accept ]; then echo "FAIL $$args: $$result, see $$log"; failed=1; \
	  elif [ $$verdict = reject ]; then echo "the check rejects $$mask $$args: $$result ($$took)"; \
	  else echo "the check passed $$mask $$args from $(1): $$result"; failed=1; fi; \
	done < $(1); \
	if [ $$count -eq 0 ]; then echo "no runs in $(1)"; failed=1; fi; \
	exit $$failed
endef

# Result depends on the period: the bench counts the clk_core cycles of the BIST window from
# simulated time, against the March length plus 40, and the start and status cross from the
# 5 ns register clock, whose share of that window grows as the core clock gets faster.
check-bist-netlist: $(XPROP_CELLS)/models.txt
	$(call netsim_netlists,$(NETSIM_TOP_NETLIST) $(NETSIM_PART_NETLIST))
	@mkdir -p $(NETSIM)
	@echo "00 +test=bist" > $(NETSIM)/bist_runs.txt
	@for partition in $(BIST_PARTITIONS); do \
	  printf '%02x +test=bist_stuck +sram_stuck=g_part[%d]\n' $$((1 << partition)) $$partition; \
	done >> $(NETSIM)/bist_runs.txt
	$(call bist_runs,$(BIST_CASES),$(NETSIM)/bist_cases,reject)
	$(call bist_runs,$(NETSIM)/bist_runs.txt,$(NETSIM)/bist,accept)

# FOUR-STATE RUN ON THE NETLISTS
# The partition's netlist runs alone under its own bench, and the top's netlist, with the
# partition's in its eight instances, once for each reset event. Each line of the case names a
# level and a register whose flop loses its reset in a copy of that level's netlist: its D pin is
# tied to its own QN, so it starts and stays unknown, and the run must be rejected.
XPROP_NETLIST_CASE = $(CASES)/xprop_netlist_no_reset

define XPROP_OPEN_RESET
import re
import sys

netlist, register, copy = sys.argv[1:]
text = open(netlist).read()
cells = list(re.finditer(r"^ \S+ \\" + re.escape(register) + r"\$$\S* +\(.*?\);", text, re.M | re.S))
if len(cells) != 1:
    sys.exit(f"{len(cells)} flops hold {register} in {netlist}")
cell = cells[0]
inverted = re.search(r"\.QN\(([^)]*)\)", cell[0])
if not inverted:
    sys.exit(f"the flop of {register} has no QN pin")
opened = re.sub(r"\.D\([^)]*\)", ".D(" + inverted[1] + ")", cell[0])
open(copy, "w").write(text[:cell.start()] + opened + text[cell.end():])
endef
export XPROP_OPEN_RESET

# Result independent of the period: the bench sets its own 909 ps clock, timing is off, and
# an unknown is read at clock edges, so only the order of edges counts. Its 20 ns resets hold 22
# core cycles at 909 ps, the fewest the interface allows, and 24 at 833 ps.
check-xprop-netlist: $(XPROP_CELLS)/models.txt
	$(call netsim_netlists,$(NETSIM_TOP_NETLIST) $(NETSIM_PART_NETLIST))
	@rm -rf $(NETSIM)/xprop
	@mkdir -p $(NETSIM)/xprop/case
	@failed=0; count=0; \
	while read -r level register; do \
	  count=$$((count + 1)); \
	  copy=$(NETSIM)/xprop/case/$$level.v; \
	  log=$(NETSIM)/xprop/case_$$level.log; \
	  case $$level in \
	    fmu) python3 -c "$$XPROP_OPEN_RESET" $(NETSIM_TOP_NETLIST) "$$register" $$copy \
	         && scripts/xprop_check $$log $(XPROP_RUN) $(SIM_NOTIMING) rtl/fmu_pkg.sv $$copy $(NETSIM_PART_NETLIST) \
	            $(NETSIM_MODELS) $(FOURSTATE_BENCH) > $$log.out 2>&1 ;; \
	    fmu_part) python3 -c "$$XPROP_OPEN_RESET" $(NETSIM_PART_NETLIST) "$$register" $$copy \
	         && scripts/xprop_check $$log $(XPROP_PART_RUN) $(SIM_NOTIMING) rtl/fmu_pkg.sv $$copy \
	            $(NETSIM_MODELS) $(FOURSTATE_BENCH) > $$log.out 2>&1 ;; \
	    *) echo "unknown level $$level in $(XPROP_NETLIST_CASE)"; false ;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^X ' $$log 2>/dev/null; then \
	    echo "the four-state check rejects $$level with $$register open"; grep -m 2 '^X ' $$log; \
	  else echo "the four-state check did not reject $$level with $$register open, see $$log"; failed=1; fi; \
	done < $(XPROP_NETLIST_CASE); \
	if [ $$count -eq 0 ]; then echo "no lines in $(XPROP_NETLIST_CASE)"; failed=1; fi; \
	echo "four-state run, netlist of the partition"; \
	start=$$(date +%s%N); \
	scripts/xprop_check $(NETSIM)/xprop/part.log $(XPROP_PART_RUN) $(NETSIM_PART) $(FOURSTATE_BENCH) || failed=1; \
	echo "took $(netsim_elapsed)"; \
	for event in $(XPROP_EVENTS); do \
	  echo "four-state run, netlist of the top with the partition's, reset event $$event"; \
	  start=$$(date +%s%N); \
	  scripts/xprop_check $(NETSIM)/xprop/top_$$event.log $(XPROP_RUN) $(NETSIM_TOP) $(FOURSTATE_BENCH) +reset=$$event \
	    || failed=1; \
	  echo "took $(netsim_elapsed)"; \
	done; \
	exit $$failed
