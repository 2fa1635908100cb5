#!/bin/sh
# ---------------------------------------------------------------------------
# eqcheck.sh: a netlist proved against the RTL by eqcheck
# ---------------------------------------------------------------------------
#
# tools/eqcheck.sh WORK_DIR NETLIST STAGES TOP FILES..
#
# With EQUIV_SCAN=1 the netlist holds stitched scan chains: scan_en and
# scan_mode are held at 0, and scan_out is taken off both designs.
# EQUIV_LET_OFF names a file of netlist instances, one a line, that the
# check drops (spare cells left unused), and EQUIV_THREADS its threads.

set -eu

synth_exe=${SYNTH_EXE:-gatesyn}
equiv_exe=${EQUIV_EXE:-eqcheck}

work=$1
netlist=$2
stages=$3
top=$4
shift 4

kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
views=$(realpath build/flow/views)
libs="$kit $views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib $views/sky130_sram_1kbyte_1rw1r_32x256_8.lib"

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

scan=${EQUIV_SCAN:-0}
ref_flags=""
constants=""
if [ "$scan" = 1 ]; then
  sed -e '/^ *scan_out,$/d' -e 's/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
    "$netlist" > "$work/in/net.v"
  if grep -Eq '^ *(output .*scan_out;|scan_out[,)])' "$work/in/net.v"; then
    echo "eqcheck.sh: scan_out is still a port of $work/in/net.v" >&2
    exit 4
  fi
  ref_flags="--remove-port scan_out"
  constants="constants: {scan_en: 0, scan_mode: 0}"
else
  cp "$netlist" "$work/in/net.v"
fi

let_off=""
if [ -n "${EQUIV_LET_OFF:-}" ]; then
  [ -s "$EQUIV_LET_OFF" ] || { echo "eqcheck.sh: no instances in $EQUIV_LET_OFF" >&2; exit 4; }
  names=$(awk 'NF { printf "%s\x27%s\x27", (n++ ? ", " : ""), $1 }' "$EQUIV_LET_OFF")
  let_off="ignored_cells: [$names]"
fi

lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# reference of the RTL
"$synth_exe" ref --top "$top" $lib_flags $ref_flags -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"

# An x, undriven net or case pragma of the RTL lets the netlist take any value there.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'axil_clk']
control_rule: off
$constants
$let_off
hints: ['in/stages']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof: 1 is a difference and 2 no answer.
cd "$work"
"$equiv_exe" --config job.yaml
