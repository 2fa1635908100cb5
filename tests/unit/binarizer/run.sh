#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh: build and run the binarizer bench over the bin traces
# ---------------------------------------------------------------------------
#
# run.sh [CASE_DIR [NAME ...]]
#
# A build error, a missing case or any mismatch fails the run.

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=${1:-$root/tests/cases}
[ $# -gt 0 ] && shift
build=$root/build/unit_binarizer
bypass_list=${BYPASS_LIST:-"4 2 8"}
mkdir -p "$build"
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

if [ $# -gt 0 ]; then
  names="$*"
else
  # The uhd_* cases need the UHD patch, and its own bench runs them.
  names=$(ls "$case_dir"/*.bins 2>/dev/null | sed 's|.*/||; s|\.bins$||' | grep -v '^uhd_')
fi
if [ -z "$names" ]; then
  echo "FAIL: no cases in $case_dir"
  exit 1
fi

# ---------------------------------------------------------------- build
for bypass in $bypass_list; do
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module lyssa_binarizer_tb -GBYPASS_BINS="$bypass" \
    --Mdir "$build/obj_bypass$bypass" -o tb_binarizer \
    "$root/tests/unit/binarizer/lyssa_binarizer_tb.sv" \
    "$root"/rtl/lyssa_binarizer*.sv "$root/rtl/lyssa_sram_32x512.sv" "$root/rtl/lyssa_clock_gate.sv" \
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/build_bypass$bypass.log" 2>&1 \
    || { echo "FAIL: build with BYPASS_BINS=$bypass, see $build/build_bypass$bypass.log"; exit 1; }
done

# ---------------------------------------------------------------- runs
# Knobs are element gaps and bundle stalls in percent. The run without either
# gives the bins-per-cycle figure.
knob_sets="0,0 20,30"
failed=0
runs=0
for name in $names; do
  for bypass in $bypass_list; do
    seed=1
    for knobs in $knob_sets; do
      gap=${knobs%,*}
      stall=${knobs#*,}
      log=$build/run_${name}_bypass${bypass}_seed$seed.log
      runs=$((runs + 1))
      if timeout 1800 "$build/obj_bypass$bypass/tb_binarizer" +case="$case_dir/$name" \
           +seed=$seed +gap=$gap +stall=$stall > "$log" 2>&1 && grep -q "^PASS" "$log"; then
        echo "$(grep "^PASS" "$log") bypass $bypass gap $gap stall $stall"
      else
        echo "FAIL: $name BYPASS_BINS=$bypass seed=$seed, see $log"
        grep -A 8 "^FAIL" "$log" || tail -n 5 "$log"
        failed=$((failed + 1))
      fi
      seed=$((seed + 1))
    done
  done
done

echo "$((runs - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
