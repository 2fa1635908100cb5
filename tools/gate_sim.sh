#!/bin/sh
# ---------------------------------------------------------------------------
# gate_sim.sh: gate-level Poppy run with the kit's cell models
# ---------------------------------------------------------------------------
#
# tools/gate_sim.sh WORK_DIR TOP FILE.. [+PLUSARG..]

set -u

sim_exe=${SIM_EXE:-poppy}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

work=${1:?work folder}
top=${2:?top module}
shift 2

# With GATE_START=random the design under test starts in two states from a
# random state, its memories filled, as the sign-off command's gate runs do.
start=""
if [ "${GATE_START:-}" = random ]; then
  start="--two-state=random:1 --two-state-scope $top.dut"
fi

mkdir -p "$work"
exec "$sim_exe" sim "$@" -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  --top "$top" --seed 1 --threads 3 --cache "$work/cache" $start
