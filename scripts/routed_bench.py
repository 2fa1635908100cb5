#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# routed_bench.py: the locked benches on a routed netlist
# ---------------------------------------------------------------------------
#
# routed_bench.py DESIGN.json SIGNOFF.toml NETLIST WORK_DIR
#
# Runs every run of the design file's top-level bench and of the sign-off
# configuration's extra benches on the netlist, with the SRAM models, in the
# gate-level simulation that GATE_SIM names. A run passes when it exits 0
# and prints BENCH PASS with no BENCH FAIL; any other ending, or no run at
# all, fails.

import json
import os
import shlex
import subprocess
import sys
import tomllib

design_file, toml_file, netlist, work = sys.argv[1:5]
gate_sim = shlex.split(os.environ.get("GATE_SIM", "tools/gate_sim.sh"))

design = json.load(open(design_file))
config = tomllib.load(open(toml_file, "rb"))
models = [f"tb/models/{name}.v" for name in design["macros"]]

runs = []
for plusargs in design["bench"]["plusargs"]:
    runs.append((design["bench"]["top"], design["bench"]["files"], plusargs))
for bench in config.get("extra_bench", []):
    for plusargs in bench.get("plusargs", [""]):
        runs.append((bench["top"], bench["files"], plusargs))
if not runs:
    sys.exit("routed_bench: no bench runs")

os.makedirs(work, exist_ok=True)
failed = 0
for number, (top, files, plusargs) in enumerate(runs, 1):
    log = os.path.join(work, f"run{number:02d}.log")
    command = gate_sim + [os.path.join(work, f"run{number:02d}"), top, netlist] + models + files + plusargs.split()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log, errors="replace").read()
    passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} {top} {plusargs} (exit {status}, {log})")
print(f"routed_bench: {len(runs) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
