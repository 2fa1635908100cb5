#!/bin/sh
# ---------------------------------------------------------------------------
# reset_random.sh: Poppy bench runs from a random start state
# ---------------------------------------------------------------------------
#
# tools/reset_random.sh WORK_DIR [short|full]
#
# LYSSA_DESIGN names the design file whose RTL runs (design.json).
# LYSSA_RTL names another RTL folder in place of rtl/, for mutant copies.

set -u

sim_exe=${SIM_EXE:-poppy}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl=${LYSSA_RTL:-rtl}

work=${1:?work folder}
runs=${2:-short}

case "$runs" in
  short) seeds="1 2 3" ;;
  full)  seeds="1 2 3 4 5 6 7 8" ;;
  *)     echo "reset-random: unknown run set '$runs' (short or full)"; exit 1 ;;
esac

if ! command -v "$sim_exe" > /dev/null 2>&1; then
  echo "reset-random: simulator '$sim_exe' not found"
  exit 1
fi
if [ ! -d "$rtl" ]; then
  echo "reset-random: RTL folder '$rtl' not found"
  exit 1
fi

mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.status "$work"/*.time "$work"/files.f "$work"/start_probe.sv

# file list: RTL, SRAM models, bench
python3 - "${LYSSA_DESIGN:-design.json}" "$rtl" > "$work/files.f" <<'LIST' || exit 1
import json, sys
design = json.load(open(sys.argv[1]))
rtl = sys.argv[2].rstrip("/")
for path in design["files"]:
    print(rtl + path[3:] if path.startswith("rtl/") else path)
for name in design["macros"]:
    print(f"tb/models/{name}.v")
for path in design["bench"]["files"]:
    print(path)
LIST

# Start-state probe, bound into the top: a flop word without reset and one
# word of three SRAM models, read before the first clock edge. A run whose
# start state is unknown, or the same for two seeds, did not start at random.
cat > "$work/start_probe.sv" <<'PROBE'
`timescale 1ns/1ps
module lyssa_start_probe (
  input logic [84:0] coder_spare,
  input logic [31:0] mn_word,
  input logic [31:0] coef_word,
  input logic [31:0] fifo_word
);
  initial begin
    #0.001;
    $display("START-STATE %h %h %h %h", coder_spare, mn_word, coef_word, fifo_word);
  end
endmodule

bind lyssa_cabac lyssa_start_probe u_start_probe (
  .coder_spare (u_coder.spare_word),
  .mn_word     (u_context.u_mn_i.u_macro.mem[0]),
  .coef_word   (u_input.u_coef_buffer.u_macro.mem[0]),
  .fifo_word   (u_packer.u_out_fifo.u_macro.mem[0])
);
PROBE

# run list: reset choice and seed
list=""
for seed in $seeds; do
  for choice in both core register; do
    list="$list $choice:$seed"
  done
done

# one run, its exit code and wall time beside its log
run_seconds=600

run_one() {
  name=$1
  choice=$2
  seed=$3
  slot=$4
  log="$work/$name.log"
  start=$(date +%s%N)
  timeout "$run_seconds" "$sim_exe" sim -f "$work/files.f" "$work/start_probe.sv" -DFUNCTIONAL -DUNIT_DELAY= \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    --top lyssa_cabac_tb --seed "$seed" --threads 1 --cache "$work/cache$slot" \
    --two-state=random:"$seed" --two-state-module lyssa_cabac \
    +test=random_start +reset="$choice" +seed="$seed" > "$log" 2>&1
  echo $? > "$work/$name.status"
  echo $(( ($(date +%s%N) - start) / 1000000 )) > "$work/$name.time"
}

# Runs go in batches of four, each with a cache of its own, so that no
# two compiles write one cache at once.
jobs=4
slot=0
for entry in $list; do
  choice=${entry%%:*}
  seed=${entry##*:}
  run_one "random_start-$choice-seed$seed" "$choice" "$seed" "$slot" &
  slot=$((slot + 1))
  if [ "$slot" -eq "$jobs" ]; then
    wait
    slot=0
  fi
done
wait

# results
passed=0
failed=0
for entry in $list; do
  choice=${entry%%:*}
  seed=${entry##*:}
  name="random_start-$choice-seed$seed"
  log="$work/$name.log"
  status=$(cat "$work/$name.status" 2>/dev/null)
  millis=$(cat "$work/$name.time" 2>/dev/null)
  seconds=$(awk -v m="${millis:-0}" 'BEGIN { printf "%.1f", m / 1000 }')
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2>/dev/null | tail -n 1)
  start=$(grep -E '^START-STATE ' "$log" 2>/dev/null | tail -n 1)
  order=$(grep -cE "^random start, $choice reset: both domains out of reset" "$log" 2>/dev/null)
  if [ "$status" = "0" ] && [ "$result" = "BENCH PASS" ] && [ "$order" = "1" ] &&
     [ -n "$start" ] && ! echo "$start" | grep -qiE '[xz]'; then
    passed=$((passed + 1))
    echo "pass  $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit ${status:-none}, ${result:-no bench result}, ${start:-no start state}, $seconds s), see $log"
    grep -E 'BENCH FAIL' "$log" 2>/dev/null | head -n 5
  fi
done

# one start state for each seed
states=$(grep -hE '^START-STATE ' "$work"/random_start-both-seed*.log 2>/dev/null | sort -u | wc -l)
count=$(echo $seeds | wc -w)
if [ "$states" -ne "$count" ]; then
  failed=$((failed + 1))
  echo "FAIL  $states distinct start states for $count seeds"
fi

echo "reset-random: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
