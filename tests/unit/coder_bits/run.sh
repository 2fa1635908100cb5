#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh: build and run the coder resolve stage testbench
# ---------------------------------------------------------------------------
#
# RTL_BITS names the resolve stage source file to build instead of the one in rtl/.

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_coder_bits}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

bits=${RTL_BITS:-$root/rtl/lyssa_coder_bits.sv}
case $bits in
  /*) ;;
  *) bits=$PWD/$bits ;;
esac

case $build in
  /*) ;;
  *) build=$PWD/$build ;;
esac

mkdir -p "$build"
cd "$root" || exit 1

# build
if [ ! -f "$bits" ] || ! timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module lyssa_coder_bits_tb -Mdir "$build" -o tb \
    tests/unit/coder_bits/lyssa_coder_bits_tb.sv "$bits" rtl/lyssa_clock_gate.sv \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
  echo "build failed for $bits, see $build/build.log"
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
  start=$(date +%s)
  if timeout 120 "$build/tb" "$@" > "$log" 2>&1 && tail -n 5 "$log" | grep -q "^BENCH PASS" \
      && ! grep -q "BENCH ERROR" "$log" && grep -q "^bits [0-9]* checked" "$log"; then
    passed=$((passed + 1))
    echo "pass  $* ($(($(date +%s) - start)) s, $(grep '^bits' "$log"))"
  else
    failed=$((failed + 1))
    echo "FAIL  $* ($(($(date +%s) - start)) s), see $log"
    grep "BENCH ERROR" "$log" | head -n 5
  fi
}

# a group just over 2^25 bits, closed by a 0 and by a carry
run +test=run +ones=33554442 +close=zero
run +test=run +ones=33554442 +close=carry
run +test=run +ones=33554442 +close=carry +ready_pct=50

# groups either side of 2^25 bits
run +test=run +ones=33554431 +close=zero
run +test=run +ones=33554432 +close=zero

# a group as long as the largest slice, 32,400 macroblocks of 3,200 bits
run +test=run +ones=103680000 +close=zero

# random slices with gaps and pk_ready held low
run +test=random +seed=1 +chunks=4000 +ready_pct=50 +gaps=20
run +test=random +seed=2 +chunks=4000 +ready_pct=90 +gaps=0
run +test=random +seed=3 +chunks=3000 +ready_pct=15 +gaps=5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
