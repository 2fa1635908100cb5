#!/usr/bin/env python3
"""Design file of a speed grade, generated from design.json.

    grade_design.py DESIGN.json CLK_NS AXIL_CLK_NS FUNC_SDC > OUT.json
    grade_design.py --check DESIGN.json CLK_NS AXIL_CLK_NS FUNC_SDC OUT.json

The grade shares the RTL, benches, cases, model and macros of design.json;
only the clock periods and the flow's SDC differ, so the two files cannot
drift apart. With --check, the committed OUT.json must equal what this
script writes, or the script fails.
"""
import json
import sys


def grade(source: str, clk_ns: float, axil_ns: float, sdc: str) -> str:
    with open(source) as handle:
        design = json.load(handle)
    periods = {"clk": clk_ns, "axil_clk": axil_ns}
    seen = set()
    for clock in design["clocks"]:
        port = clock["port"]
        if port not in periods:
            raise SystemExit(f"grade_design: unknown clock {port}")
        clock["period_ns"] = periods[port]
        clock["target_ns"] = periods[port]
        seen.add(port)
    if seen != set(periods):
        raise SystemExit(f"grade_design: clocks {sorted(set(periods) - seen)} missing in {source}")
    design["flow"]["sdc"] = [sdc]
    return json.dumps(design, indent=2) + "\n"


def main() -> None:
    args = sys.argv[1:]
    check = bool(args) and args[0] == "--check"
    if check:
        args = args[1:]
    if len(args) != (5 if check else 4):
        raise SystemExit(__doc__)
    text = grade(args[0], float(args[1]), float(args[2]), args[3])
    if check:
        with open(args[4]) as handle:
            if handle.read() != text:
                raise SystemExit(f"grade_design: {args[4]} differs from what design.json gives; run make grade-designs")
        print(f"grade_design: {args[4]} matches design.json")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
