#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_steps.sh: run the CI steps and count the results
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log"
  fi
}

# model and cases
step cases      python3 model/generate.py --check
step model      python3 model/check.py

# the 83 MHz grade's design file against design.json
step grades     make grade-designs GRADE_CHECK=1

# unit benches
for unit in input regs binarizer core top packer packer_in fifo; do
  step "unit-$unit" sh "tests/unit/$unit/run.sh"
done

# bench and mutants of the RTL
step function   make function

# flow through global placement, early sign-off, floorplan check
step flow       make ci-flow

# four-state runs, runs from a random start state, and scan shift through
# the placed netlist's chains
step four-state make four-state
step reset-random make reset-random
step scan-shift make scan-shift

# equivalence of the synthesized netlist and of the netlist after global
# placement, with its scan chains
step equivalence make equivalence
step equivalence-placed make equivalence-placed

# the compact derivative: its flow through global placement with the early
# sign-off and its floorplan check, and the proofs of its synthesized and
# placed netlists against the patched RTL
step flow-compact make ci-flow LAYOUT=compact
step equivalence-compact make equivalence LAYOUT=compact
step equivalence-placed-compact make equivalence-placed LAYOUT=compact

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
