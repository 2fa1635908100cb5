#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh: build and run the whole-encoder smoke testbench
# ---------------------------------------------------------------------------

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_front/top}
cells=/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
cd "$root" || exit 1

# build
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module lyssa_top_tb -Mdir "$build" -o tb \
    tests/unit/top/lyssa_top_tb.sv rtl/*.sv tb/models/*.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# runs
passed=0
failed=0
run() {
  if "$build/tb" "$@" > "$build/run.log" 2>&1 && tail -n 5 "$build/run.log" | grep -q "^BENCH PASS"; then
    passed=$((passed + 1))
    echo "pass  $* ($(grep '^words' "$build/run.log"))"
  else
    failed=$((failed + 1))
    echo "FAIL  $*"
    grep -E "BENCH ERROR|stuck" "$build/run.log" | head -n 5
  fi
}

found=0
# The uhd_* cases need the UHD patch, and its own bench runs them.
for tok in tests/cases/*.tok; do
  [ -e "$tok" ] || continue
  case $tok in tests/cases/uhd_*) continue ;; esac
  found=1
  run +case="${tok%.tok}"
  run +case="${tok%.tok}" +seed=2 +gaps=30 +stalls=40
done
if [ "$found" -eq 0 ]; then
  echo "no test cases in tests/cases"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
