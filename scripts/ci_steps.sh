#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_steps.sh: run the CI steps and count the results
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.results build/ci/*.out

# A step's log goes to build/ci/NAME.log, and its result to its lane's file.
step() {
  local lane=$1 name=$2
  shift 2
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    echo "PASS $name" >>"build/ci/$lane.results"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log"
    echo "FAIL $name" >>"build/ci/$lane.results"
  fi
}

# Lanes share no build folder, so they run side by side: the RTL and its
# benches, the block's flow, the derivative's flow and the UHD ECO's RTL.
# The SRAM views that the block's and the UHD lanes read are made first.
rtl_lane() {
  step rtl cases python3 model/generate.py --check
  step rtl model python3 model/check.py
  step rtl grades make grade-designs GRADE_CHECK=1
  for unit in input regs binarizer core top packer packer_in fifo; do
    step rtl "unit-$unit" sh "tests/unit/$unit/run.sh"
  done
  step rtl function make function
  step rtl four-state make four-state
  step rtl reset-random make reset-random
}

# flow through global placement, early sign-off and floorplan check, scan
# shift through the placed netlist's chains, and the proofs of the
# synthesized and placed netlists
block_lane() {
  step block flow make ci-flow
  step block scan-shift make scan-shift
  step block equivalence make equivalence
  step block equivalence-placed make equivalence-placed
}

# the compact derivative: its flow through global placement with the early
# sign-off and its floorplan check, and the proofs of its synthesized and
# placed netlists against the patched RTL
compact_lane() {
  step compact flow-compact make ci-flow LAYOUT=compact
  step compact equivalence-compact make equivalence LAYOUT=compact
  step compact equivalence-placed-compact make equivalence-placed LAYOUT=compact
}

# the UHD ECO: benches, coverage and mutants of the twice-patched RTL, the
# resolve stage's unit bench, the synthesis with the early sign-off of both
# grades, and its proof
uhd_lane() {
  step uhd uhd-function make uhd-function
  step uhd uhd-unit make uhd-unit
  step uhd uhd-early make uhd-early
  step uhd uhd-equivalence make uhd-equivalence
}

step views views make build/flow/views/views.done

for lane in rtl block compact uhd; do
  "${lane}_lane" >"build/ci/$lane.out" 2>&1 &
done
wait

for lane in views rtl block compact uhd; do
  [ -f "build/ci/$lane.out" ] && cat "build/ci/$lane.out"
done

passed=$(cat build/ci/*.results 2>/dev/null | grep -c '^PASS')
failed=$(cat build/ci/*.results 2>/dev/null | grep -c '^FAIL')
echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: $(grep -h '^FAIL' build/ci/*.results | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed"

# Every step above reports once: views 1, rtl 14 (three checks, eight unit
# benches, three bench runs), block 4, compact 3, uhd 4. A lane that stops
# before its last step leaves the count short, and the run fails.
expected=26
if [ "$((passed + failed))" -ne "$expected" ]; then
  echo "ci: $((passed + failed)) steps reported, $expected expected"
fi
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
