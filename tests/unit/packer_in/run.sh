#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh: build and run the packer records-to-stream testbench
# ---------------------------------------------------------------------------
#
# RTL_PACKER names the packer source file to build instead of the one in rtl/.

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_packer_in}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

packer=${RTL_PACKER:-$root/rtl/lyssa_packer.sv}
case $packer in
  /*) ;;
  *) packer=$PWD/$packer ;;
esac

mkdir -p "$build"
cd "$root" || exit 1

# build
if [ ! -f "$packer" ] || ! timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module lyssa_packer_tb -Mdir "$build" -o tb \
    tests/unit/packer_in/lyssa_packer_tb.sv "$packer" rtl/lyssa_packer_bytes.sv \
    rtl/lyssa_packer_words.sv rtl/lyssa_packer_fifo.sv rtl/lyssa_sram_32x256.sv \
    rtl/lyssa_clock_gate.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
  echo "build failed for $packer, see $build/build.log"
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
  if timeout 60 "$build/tb" "$@" > "$log" 2>&1 && tail -n 5 "$log" | grep -q "^BENCH PASS"; then
    passed=$((passed + 1))
    echo "pass  $* ($(grep '^records' "$log"))"
  else
    failed=$((failed + 1))
    echo "FAIL  $*, see $log"
    grep "BENCH ERROR" "$log" | head -n 5
  fi
}

# 64-bit records with gaps, so pushes meet an empty head the bytes stage holds off
run +seed=1 +count=full +valid_pct=30 +ready=high +need_stalls=300
run +seed=2 +count=full +valid_pct=20 +ready=toggle +need_stalls=500 +need_backup=1
run +seed=3 +count=full +valid_pct=50 +ready=random +ready_pct=30 +need_stalls=30 +need_backup=1
run +seed=4 +count=full +valid_pct=25 +ready=stall +stall_max=400 +need_stalls=300 +need_backup=1

# back to back, and mixed record lengths
run +seed=5 +count=full +valid_pct=100 +ready=random +ready_pct=50 +need_backup=1
run +seed=6 +count=random +valid_pct=40 +ready=random +ready_pct=60 +need_stalls=200
run +seed=7 +count=small +valid_pct=90 +ready=toggle +align_pct=20

# emulation prevention on zero-heavy data
run +seed=8 +count=random +data=zeros +valid_pct=35 +ready=random +ready_pct=50 +need_stalls=200
run +seed=9 +count=full +data=zeros +valid_pct=25 +ready=stall +stall_max=300 +need_stalls=200 +need_backup=1

# short slices, so the four marks stop the writes
run +seed=10 +min_records=0 +max_records=4 +slices=400 +valid_pct=40 +ready=stall +stall_max=200 +need_backup=1
run +seed=11 +min_records=0 +max_records=2 +slices=600 +data=zeros +valid_pct=100 +ready=random +ready_pct=20

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
