#!/bin/bash
set -u

cd "$(dirname "$0")/.."
out=${1:-build/slots_check}
mkdir -p "$out"

# TOOLS AND MODELS
if ! command -v verilator > /dev/null; then
  echo "slots_check: verilator is not on PATH"
  exit 1
fi
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "slots_check: no ASAP7 sequential cell models at $cells"
  exit 1
fi

rtl="rtl/fmu_pkg.sv $(ls rtl/*.sv | grep -v '/fmu_pkg.sv$')"
bench="models/fakeregfile_128x64.sv $cells model/fmu_model_pkg.sv tb/fmu_model_cases_pkg.sv tb/fmu_stimulus_pkg.sv tb/fmu_tb.sv"
failed=0

# The bench takes SURFACE_SLOTS from the package, so one define resizes design and model together.
for slots in 2 4; do
  dir=$out/slots$slots
  rm -rf "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       -DFMU_SURFACE_SLOTS=$slots --Mdir "$dir" --top-module fmu_tb -o bench $rtl $bench > "$dir.build.log" 2>&1; then
    echo "slots $slots: build failed, see $dir.build.log"
    failed=1
    continue
  fi

  for run in "+test=collide" "+test=random +seed=1"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log=$dir.$name.log
    "$dir/bench" $run +period_ns=0.909 > "$log" 2>&1
    code=$?
    verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
    if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      echo "slots $slots $run: FAIL ($verdict), see $log"
      failed=1
    else
      echo "slots $slots $run: pass"
    fi
  done
done

exit $failed
