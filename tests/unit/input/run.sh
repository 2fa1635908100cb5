#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh: build and run the input stage testbench
# ---------------------------------------------------------------------------

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_front/input}
mkdir -p "$build"
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cd "$root" || exit 1

# build
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module lyssa_input_tb -Mdir "$build" -o tb \
    tests/unit/input/lyssa_input_tb.sv rtl/lyssa_input.sv rtl/lyssa_sram_32x256.sv \
    rtl/lyssa_clock_gate.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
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
    echo "pass  $*"
  else
    failed=$((failed + 1))
    echo "FAIL  $*"
    grep "BENCH ERROR" "$build/run.log" | head -n 5
  fi
}

run +seed=1
run +seed=2 +gaps=0 +stalls=0
run +seed=3 +gaps=60 +stalls=10
run +seed=4 +stalls=80
run +seed=5 +lazy=1 +slices=200
run +seed=6 +lazy=1 +slices=200 +gaps=0 +stalls=0
run +seed=7 +reset_at=500
run +seed=8 +reset_at=37
run +rate=1 +gaps=0 +stalls=0
for tok in tests/cases/*.tok; do
  [ -e "$tok" ] || continue
  run +case="${tok%.tok}" +seed=11
  run +case="${tok%.tok}" +seed=12 +gaps=30 +stalls=30 +lazy=1
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
