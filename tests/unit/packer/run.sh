#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh: build and run the packer output FIFO testbench
# ---------------------------------------------------------------------------
#
# RTL_FIFO names the FIFO source files to build instead of the one in rtl/.

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_packer}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fifo=""
for file in ${RTL_FIFO:-$root/rtl/lyssa_packer_fifo.sv}; do
  case $file in
    /*) ;;
    *) file=$PWD/$file ;;
  esac
  fifo="$fifo $file"
done

mkdir -p "$build"
cd "$root" || exit 1

# build
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module lyssa_packer_fifo_tb -Mdir "$build" -o tb \
    tests/unit/packer/lyssa_packer_fifo_tb.sv $fifo rtl/lyssa_sram_32x256.sv \
    rtl/lyssa_clock_gate.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# runs
passed=0
failed=0
runs=0
run() {
  runs=$((runs + 1))
  log=$build/run_$runs.log
  if timeout 120 "$build/tb" "$@" > "$log" 2>&1 && tail -n 5 "$log" | grep -q "^BENCH PASS"; then
    passed=$((passed + 1))
    echo "pass  $* ($(grep '^words' "$log"))"
    grep "^rate" "$log"
  else
    failed=$((failed + 1))
    echo "FAIL  $*, see $log"
    grep "BENCH ERROR" "$log" | head -n 5
  fi
}

# tready always high, random, in long stalls and toggling
run +seed=1 +ready=high
run +seed=2 +ready=random +ready_pct=50 +gaps=60 +need_empty=1
run +seed=3 +ready=random +ready_pct=90 +gaps=0
run +seed=4 +ready=random +ready_pct=10 +gaps=50 +min_length=100 +max_length=600 +need_full=1
run +seed=5 +ready=stall +gaps=0 +min_length=200 +max_length=1000 +need_full=1
run +seed=6 +ready=stall +gaps=10 +max_length=600 +need_full=1
run +seed=7 +ready=stall +gaps=30 +max_length=3 +need_marks=1
run +seed=8 +ready=toggle +gaps=0
run +seed=9 +ready=toggle +gaps=60 +need_empty=1
run +seed=10 +ready=random +ready_pct=70 +max_length=1 +need_marks=1
run +seed=11 +ready=random +ready_pct=30 +gaps=0 +words=6000

# one word a clock with the sink always ready
run +seed=12 +rate=1
run +seed=13 +rate=1 +min_length=3000 +max_length=3000
run +seed=14 +rate=1 +min_length=1 +max_length=8

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
