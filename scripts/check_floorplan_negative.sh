#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_floorplan_negative.sh: compact floorplan check against spoilt layouts
# ---------------------------------------------------------------------------
#
# scripts/check_floorplan_negative.sh PLACED_DEF WORK_DIR, with LYSSA_VIEWS
# and openroad on PATH. Exits 0 only when the check fails every spoilt copy
# of the compact derivative's placed DEF with the violation made in it.

set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 PLACED_DEF WORK_DIR" >&2
  exit 1
fi
placed=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
config=$root/flow/compact.mk

if [ ! -f "$placed" ] || [ ! -f "$config" ]; then
  echo "check_floorplan_negative: missing $placed or $config" >&2
  exit 1
fi
if ! command -v openroad > /dev/null || [ -z "${LYSSA_VIEWS:-}" ]; then
  echo "check_floorplan_negative: needs openroad on PATH and LYSSA_VIEWS" >&2
  exit 1
fi
mkdir -p "$work" || exit 1

# ===========================================================================
# Spoilt copies
# ===========================================================================

# Each copy carries one violation:
#   syn_pin_west      the first syn_* pin moved to the middle of the west edge
#   error_flag_off    the error flag flop's scan input cut from its chain
#   register_spares   the register block's spare cluster moved 300 um east
python3 - "$placed" "$work" "$config" <<'EOF' || exit 1
import re
import sys

placed, work, config = sys.argv[1:4]
with open(placed) as source:
    lines = source.read().split("\n")

units = None
die_height = None
for line in lines:
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = int(match.group(1))
    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if match:
        die_height = int(match.group(4)) - int(match.group(2))
    if line.startswith("COMPONENTS"):
        break
if units is None or die_height is None:
    sys.exit("check_floorplan_negative: no UNITS or DIEAREA in the DEF")


def section(name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    return start, end


def write(name, text):
    with open(f"{work}/{name}.def", "w") as target:
        target.write("\n".join(text))


# syn_* pin on the west edge
start, end = section("PINS")
spoilt = list(lines)
pin = None
for i in range(start, end):
    match = re.match(r"\s*- (syn_\S+) ", spoilt[i])
    if match and pin is None:
        pin = match.group(1)
    elif pin and re.search(r"\+ (PLACED|FIXED) \(", spoilt[i]):
        spoilt[i] = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+",
                           rf"+ \1 ( 243 {die_height // 2} ) E", spoilt[i])
        break
else:
    sys.exit("check_floorplan_negative: no placed syn_* pin")
write("syn_pin_west", spoilt)
print(f"syn_pin_west: {pin} moved to the west edge")

# error flag scan input off its chain
flag = "( u_regs.u_axil.error_seen$_DFFE_PP0P_ SCD )"
start, end = section("NETS")
spoilt = list(lines)
found = [i for i in range(start, end) if flag in spoilt[i]]
if len(found) != 1:
    sys.exit(f"check_floorplan_negative: {len(found)} nets reach the error flag's SCD pin")
spoilt[found[0]] = spoilt[found[0]].replace(flag + " ", "").replace(flag, "")
write("error_flag_off", spoilt)
print("error_flag_off: SCD of u_regs.u_axil.error_seen$_DFFE_PP0P_ left unconnected")

# register spare cluster 300 um away
mix = None
with open(config) as source:
    for line in source:
        match = re.match(r"\s*export\s+LYSSA_REGISTER_SPARE_CELLS\s*\??=\s*(.*?)\s*$", line)
        if match:
            mix = sorted(match.group(1).split() + ["tie"])
if mix is None:
    sys.exit("check_floorplan_negative: no LYSSA_REGISTER_SPARE_CELLS in the configuration")
start, end = section("COMPONENTS")
clusters = {}
for i in range(start, end):
    match = re.match(r"\s*- spare_(\d+)_(\S+) ", lines[i])
    if match:
        kind = match.group(2) if match.group(2) == "tie" else match.group(2).rsplit("_", 1)[0]
        clusters.setdefault(match.group(1), []).append((i, kind))
register = [cluster for cluster, cells in clusters.items() if sorted(kind for _, kind in cells) == mix]
if len(register) != 1:
    sys.exit(f"check_floorplan_negative: {len(register)} spare clusters hold the register mix")
spoilt = list(lines)
shift = 300 * units
for i, _ in clusters[register[0]]:
    spoilt[i], moved = re.subn(r"\+ PLACED \( (-?\d+) (-?\d+) \)",
                               lambda m: f"+ PLACED ( {int(m.group(1)) + shift} {m.group(2)} )", spoilt[i])
    if moved != 1:
        sys.exit(f"check_floorplan_negative: cannot move line {i + 1} of the DEF")
write("register_spares", spoilt)
print(f"register_spares: cluster {register[0]} moved 300 um east")
EOF

# ===========================================================================
# Check runs
# ===========================================================================

# A copy counts as caught only when the check ran to its summary and reported
# the violation made in it; the layout may carry other violations of its own.
declare -A expected=(
  [syn_pin_west]='^FAIL  pin syn_[^ ]* is on the west edge'
  [error_flag_off]='^FAIL  the error flag .* not the axil_clk chain'
  [register_spares]='^FAIL  register spare cluster .* from the centre of the read decode'
)
status=0
for name in syn_pin_west error_flag_off register_spares; do
  log=$work/$name.log
  LYSSA_CONFIG=$config LYSSA_DEF=$work/$name.def LYSSA_STAGE=placed \
    openroad -exit -no_init -no_splash "$root/scripts/check_floorplan.tcl" > "$log" 2>&1
  rc=$?
  caught=$(grep -E "${expected[$name]}" "$log" | head -1)
  if [ $rc -ne 1 ] || ! grep -qE '^check_floorplan: [0-9]+ violations at placed' "$log"; then
    echo "$name: the check did not run to its verdict (exit $rc), see $log"
    status=1
  elif [ -z "$caught" ]; then
    echo "$name: the violation went unreported, see $log"
    status=1
  else
    echo "$name: $caught"
  fi
done

if [ $status -eq 0 ]; then
  echo "check_floorplan_negative: the check fails every spoilt copy"
fi
exit $status
