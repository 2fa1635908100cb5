#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh: build and run the output FIFO testbench
# ---------------------------------------------------------------------------

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_fifo}
mkdir -p "$build"
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cd "$root" || exit 1

# build
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module lyssa_packer_fifo_tb -Mdir "$build" -o tb \
    tests/unit/fifo/lyssa_packer_fifo_tb.sv rtl/lyssa_packer_fifo.sv rtl/lyssa_sram_32x256.sv \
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
    echo "pass  $* ($(grep '^words' "$build/run.log"))"
  else
    failed=$((failed + 1))
    echo "FAIL  $*"
    grep "BENCH ERROR" "$build/run.log" | head -n 5
  fi
}

run +seed=1
run +seed=2 +gaps=50 +stalls=50
run +seed=3 +gaps=0 +stalls=80
run +seed=4 +gaps=90 +stalls=10
run +seed=5 +gaps=0 +stalls=95 +packet=3
run +seed=6 +gaps=30 +stalls=30 +packet=1
run +seed=7 +gaps=0 +stalls=0 +rate=1
run +seed=8 +gaps=0 +stalls=0 +hold=2000 +rate=1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
