#!/bin/sh
# ---------------------------------------------------------------------------
# four_state.sh: four-state Poppy runs of the top-level bench
# ---------------------------------------------------------------------------
#
# tools/four_state.sh WORK_DIR ["PLUSARGS" ..]
#
# LYSSA_DESIGN names the design file whose RTL runs (design.json).

set -u

sim_exe=${SIM_EXE:-poppy}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

work=${1:?work folder}
shift
if [ $# -eq 0 ]; then
  set -- "+test=regs +case=smoke" "+test=stream +case=slices"
fi

mkdir -p "$work"
rm -f "$work"/*.log "$work"/files.f "$work"/monitor.sv

# file list: RTL, SRAM models, bench
python3 - "${LYSSA_DESIGN:-design.json}" > "$work/files.f" <<'LIST' || exit 1
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print(path)
for name in design["macros"]:
    print(f"tb/models/{name}.v")
for path in design["bench"]["files"]:
    print(path)
LIST

# Port monitor, bound into the top. It is armed at the first rising edge
# with both reset pins high and stays armed through later resets.
cat > "$work/monitor.sv" <<'MONITOR'
`timescale 1ns/1ps
module lyssa_four_state_monitor (
  input logic       clk,
  input logic       axil_clk,
  input logic       rst_n,
  input logic       axil_rst_n,
  input logic       syn_ready,
  input logic       m_axis_tvalid,
  input logic       m_axis_tlast,
  input logic [3:0] m_axis_tkeep,
  input logic       s_axil_awready,
  input logic       s_axil_wready,
  input logic       s_axil_bvalid,
  input logic [1:0] s_axil_bresp,
  input logic       s_axil_arready,
  input logic       s_axil_rvalid,
  input logic [1:0] s_axil_rresp
);
  bit     armed = 1'b0;
  longint edges = 0;
  longint unknown = 0;

  function automatic void look(input string port, input logic [3:0] value, input int width);
    string bits;
    if ($isunknown(value)) begin
      unknown++;
      bits = $sformatf("%b", value);
      if (unknown <= 20)
        $error("FOUR-STATE unknown %s = %s at %0t", port, bits.substr(4 - width, 3), $time);
    end
  endfunction

  task automatic sample();
    if (!armed && rst_n === 1'b1 && axil_rst_n === 1'b1)
      armed = 1'b1;
    if (armed) begin
      edges++;
      look("syn_ready", 4'(syn_ready), 1);
      look("m_axis_tvalid", 4'(m_axis_tvalid), 1);
      look("m_axis_tlast", 4'(m_axis_tlast), 1);
      look("m_axis_tkeep", m_axis_tkeep, 4);
      look("s_axil_awready", 4'(s_axil_awready), 1);
      look("s_axil_wready", 4'(s_axil_wready), 1);
      look("s_axil_bvalid", 4'(s_axil_bvalid), 1);
      look("s_axil_bresp", 4'(s_axil_bresp), 2);
      look("s_axil_arready", 4'(s_axil_arready), 1);
      look("s_axil_rvalid", 4'(s_axil_rvalid), 1);
      look("s_axil_rresp", 4'(s_axil_rresp), 2);
    end
  endtask

  always @(posedge clk) sample();
  always @(posedge axil_clk) sample();

  final $display("FOUR-STATE edges %0d unknown %0d", edges, unknown);
endmodule

bind lyssa_cabac lyssa_four_state_monitor u_four_state_monitor (.*);
MONITOR

passed=0
failed=0
index=0
for args in "$@"; do
  index=$((index + 1))
  log="$work/run$index.log"
  # shellcheck disable=SC2086
  "$sim_exe" sim -f "$work/files.f" "$work/monitor.sv" -DFUNCTIONAL -DUNIT_DELAY= \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    --top lyssa_cabac_tb --seed 1 --threads 1 --cache "$work/cache" $args > "$log" 2>&1
  status=$?
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  count=$(grep -E '^FOUR-STATE edges' "$log" | tail -n 1)
  edges=$(echo "$count" | awk '{print $3}')
  unknown=$(echo "$count" | awk '{print $5}')
  if [ "$status" -eq 0 ] && [ "$result" = "BENCH PASS" ] && [ -n "$edges" ] && [ "$edges" -gt 0 ] &&
     [ "$unknown" = "0" ]; then
    passed=$((passed + 1))
    echo "pass  $args ($edges edges, no unknown output)"
  else
    failed=$((failed + 1))
    echo "FAIL  $args (exit $status, ${result:-no bench result}, ${count:-no monitor count}), see $log"
    grep -E 'FOUR-STATE unknown|BENCH FAIL' "$log" | head -n 5
  fi
done

echo "four-state: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
