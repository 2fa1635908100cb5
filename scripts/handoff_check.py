# ---------------------------------------------------------------------------
# handoff_check.py: hand-off check sessions, summary and spoilt copies
# ---------------------------------------------------------------------------
#
# python3 scripts/handoff_check.py [--negative] HANDOFF_DIR REPORT_DIR GRADE=SDC...
#
# HANDOFF_DIR holds a folder of views for each grade, and SDC is the grade's
# own mission-mode file. TIMER (the open timer's command line) and
# PYTHON_EXE (a Python with the klayout module) come from the environment.
# Exits 1 unless every item of every grade passes, or with --negative unless
# each spoilt copy of the first grade fails for its fault.

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

TOP = "lyssa_cabac"
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
LAYOUT_VIEWS = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_pins.csv", f"{TOP}_max.spef", f"{TOP}_min.spef"]
VIEWS = LAYOUT_VIEWS + [f"{TOP}_slow.lib", f"{TOP}_fast.lib", f"{TOP}_shift_slow.lib", f"{TOP}_shift_fast.lib",
                        f"{TOP}_func.sdc", f"{TOP}_shift.sdc"]
CORNERS = ("slow", "fast")
CORNER_RULES = {"slow": "max", "fast": "min"}
ITEMS = ["views", "grade", "spef", "pins"] + [f"{item} {corner}" for corner in CORNERS
                                             for item in ("slack", "top", "ports")]
SESSION_SECONDS = 1800

# The grade's SDC sets these periods, and the resolved SDC must hold them.
CLOCK_PERIODS = {"clk": "core_period", "axil_clk": "register_period"}
PERIOD_TOLERANCE = 0.001

# Spoilt copies: the pin moved 0.46 um along its edge, and the setup arc
# taken from an input of the slow model.
MOVED_PIN = "syn_valid"
MOVE_UM = 0.46
CUT_PIN = "syn_valid"
CUT_ARC = "setup_rising"


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_totals(path):
    """Design name, net count and total capacitance (pF) of a SPEF file."""
    design, scale, nets, total = None, None, 0, 0.0
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    with open(path, errors="replace") as source:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    raise ValueError(f"unread net line: {line.strip()}")
                nets += 1
                total += float(fields[2]) * scale
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise ValueError(f"unread unit line: {line.strip()}")
                scale = float(fields[1]) * units[fields[2].upper()]
    return design, nets, total


class Check:
    def __init__(self, handoff, report, grade, grade_sdc):
        self.handoff = os.path.abspath(handoff)
        self.report = os.path.abspath(report)
        self.grade = grade
        self.grade_sdc = grade_sdc
        self.sessions = []

    def write(self, text):
        self.log.write(text + "\n")
        self.log.flush()

    def session(self, name, command, environment=None, items=()):
        """Runs one tool session, its output into the log, and notes its exit code."""
        start = time.time()
        self.write(f"\n=== {name}: {' '.join(command)}")
        print(f"=== {name}", flush=True)
        try:
            run = subprocess.run(command, env={**os.environ, **(environment or {})}, stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=SESSION_SECONDS)
            output, code = run.stdout, run.returncode
        except subprocess.TimeoutExpired as error:
            output, code = error.stdout or "", "timeout"
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
        except OSError as error:
            output, code = str(error), "not started"
        seconds = time.time() - start
        with open(os.path.join(self.report, "logs", f"{name.replace(' ', '_')}.log"), "w") as channel:
            channel.write(output)
        self.write(output.rstrip())
        self.write(f"=== {name}: exit {code}, {seconds:.0f} s")
        for line in output.splitlines():
            if line.startswith("FAIL"):
                print(f"  {line}")
        print(f"  exit {code}, {seconds:.0f} s", flush=True)
        self.sessions.append((name, code, items))
        return code

    def views(self):
        missing = [name for name in VIEWS if not os.path.isfile(os.path.join(self.handoff, name))]
        listed = {}
        sums = os.path.join(self.handoff, "MD5SUMS")
        if os.path.isfile(sums):
            with open(sums) as source:
                for line in source:
                    fields = line.split()
                    if len(fields) == 2:
                        listed[fields[1].lstrip("*")] = fields[0]
        else:
            missing.append("MD5SUMS")
        wrong = [name for name in VIEWS if name not in missing and listed.get(name) != md5(os.path.join(self.handoff, name))]
        self.write("\n=== views")
        for name in missing:
            self.write(f"FAIL  views: {name} is missing")
        for name in wrong:
            self.write(f"FAIL  views: {name} does not match MD5SUMS")
        status = "fail" if missing or wrong else "pass"
        figure = f"{len(VIEWS) - len(missing)} of {len(VIEWS)} views, {len(VIEWS) - len(missing) - len(wrong)} match MD5SUMS"
        with open(os.path.join(self.report, "results", "views.txt"), "w") as channel:
            channel.write(f"views\t{status}\t{figure}\n")
        return not missing

    def result(self, item, failures, figure):
        """Writes one item's result, failing it with its reasons."""
        self.write(f"\n=== {item}")
        for text in failures:
            self.write(f"FAIL  {item}: {text}")
            print(f"  FAIL  {item}: {text}")
        self.write(figure)
        with open(os.path.join(self.report, "results", f"{item}.txt"), "w") as channel:
            channel.write(f"{item}\t{'fail' if failures else 'pass'}\t{figure}\n")

    def periods(self):
        """The resolved mission-mode SDC against the periods of the grade's SDC."""
        failures = []
        wanted = {}
        try:
            with open(self.grade_sdc) as source:
                for line in source:
                    match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                    if match and match.group(1) in CLOCK_PERIODS.values():
                        wanted[match.group(1)] = float(match.group(2))
        except (OSError, ValueError) as error:
            failures.append(f"grade SDC {self.grade_sdc} not read: {error}")
        found = {}
        resolved = os.path.join(self.handoff, f"{TOP}_func.sdc")
        if os.path.isfile(resolved):
            with open(resolved) as source:
                for line in source:
                    match = re.match(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", line)
                    if match:
                        found[match.group(1)] = float(match.group(2))
        shown = []
        for clock, variable in CLOCK_PERIODS.items():
            if variable not in wanted:
                failures.append(f"{variable} is not set in {self.grade_sdc}")
            elif clock not in found:
                failures.append(f"no clock {clock} in {TOP}_func.sdc")
            elif abs(found[clock] - wanted[variable]) > PERIOD_TOLERANCE:
                failures.append(f"{clock} has a period of {found[clock]:.3f} ns, "
                                f"{os.path.basename(self.grade_sdc)} sets {wanted[variable]:.3f} ns")
            else:
                shown.append(f"{clock} {found[clock]:.3f} ns")
        self.result("grade", failures, f"{self.grade}: {', '.join(shown) or 'no period matched'}"
                                       f" as in {os.path.basename(self.grade_sdc)}")

    def parasitics(self):
        """Both SPEF files of the design and net count, the max one the larger."""
        failures = []
        totals = {}
        for rules in ("max", "min"):
            path = os.path.join(self.handoff, f"{TOP}_{rules}.spef")
            if not os.path.isfile(path):
                failures.append(f"{TOP}_{rules}.spef is missing")
                continue
            try:
                design, nets, total = spef_totals(path)
            except (OSError, ValueError) as error:
                failures.append(f"{TOP}_{rules}.spef not read: {error}")
                continue
            if design != TOP:
                failures.append(f"{TOP}_{rules}.spef is of design {design}")
            if nets == 0:
                failures.append(f"{TOP}_{rules}.spef holds no net")
            totals[rules] = (nets, total)
        if len(totals) == 2:
            (max_nets, max_total), (min_nets, min_total) = totals["max"], totals["min"]
            if max_nets != min_nets:
                failures.append(f"{max_nets} nets in the max SPEF, {min_nets} in the min SPEF")
            if max_total <= min_total:
                failures.append(f"the max SPEF holds {max_total:.1f} pF, not more than the min SPEF's "
                                f"{min_total:.1f} pF")
            figure = (f"{max_nets} nets, max {max_total:.1f} pF for slow, min {min_total:.1f} pF for fast, "
                      f"ratio {max_total / min_total:.3f}" if min_total > 0 else "min SPEF holds no capacitance")
        else:
            figure = "not both SPEF files read"
        self.result("spef", failures, figure)

    def run(self):
        if os.path.isdir(self.report):
            shutil.rmtree(self.report)
        for folder in ("work", "results", "logs"):
            os.makedirs(os.path.join(self.report, folder))
        self.log = open(os.path.join(self.report, "check.log"), "w")
        self.write(f"hand-off check of grade {self.grade} in {self.handoff}")
        print(f"##### grade {self.grade}: {self.handoff}", flush=True)
        start = time.time()

        timer = shlex.split(os.environ.get("TIMER", ""))
        python = os.environ.get("PYTHON_EXE") or "python3"
        complete = self.views()
        self.periods()
        self.parasitics()
        if not timer:
            self.write("FAIL  no timer command in TIMER")
        elif complete:
            self.session("pins", [python, os.path.join(SCRIPTS, "handoff_pins.py"), self.handoff,
                                  os.path.join(self.report, "results", "pins.txt")], items=["pins"])
            for corner in CORNERS:
                environment = {"LYSSA_HANDOFF": self.handoff, "LYSSA_CHECK": self.report, "LYSSA_CORNER": corner}
                script = os.path.join(SCRIPTS, "handoff_check.tcl")
                self.session(f"flat {corner}", timer + [script], {**environment, "LYSSA_PART": "flat"},
                             items=[f"slack {corner}"])
                self.session(f"model {corner}", timer + [script], {**environment, "LYSSA_PART": "model"},
                             items=[f"top {corner}", f"ports {corner}"])

        # summary
        results = {}
        folder = os.path.join(self.report, "results")
        for name in sorted(os.listdir(folder)):
            with open(os.path.join(folder, name)) as source:
                for line in source:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) == 3:
                        results[fields[0]] = fields[1:]
                    elif line.strip():
                        results[f"{name}: unread line"] = ["fail", line.strip()]
        for name, code, items in self.sessions:
            if code != 0 and all(results.get(item, ["fail"])[0] == "pass" for item in items):
                results[f"session {name}"] = ["fail", f"exit {code} with its items passed"]
        for item in ITEMS:
            results.setdefault(item, ["fail", "no result, the session did not finish"])
        failed = [item for item, (status, _) in results.items() if status != "pass"]

        width = max(len(item) for item in results)
        lines = ["", f"=== summary, grade {self.grade}", f"{'item':<{width}}  status  figure"]
        for item in ITEMS + sorted(set(results) - set(ITEMS)):
            status, figure = results[item]
            lines.append(f"{item:<{width}}  {status:<6}  {figure}")
        verdict = "FAIL" if failed else "pass"
        lines.append(f"handoff-check {self.grade}: {verdict}, {len(failed)} of {len(results)} items failed, "
                     f"{time.time() - start:.0f} s, report in {self.report}")
        for line in lines:
            self.write(line)
            print(line)
        self.log.close()
        return not failed


def spoil_lef(source, target, pin, move):
    """Writes the LEF with every shape of one pin moved along its edge."""
    inside = False
    found = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif words[:2] == ["END", pin]:
                inside = False
            elif inside and words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                if x1 - x0 < y1 - y0:
                    x0, x1 = x0 + move, x1 + move
                else:
                    y0, y1 = y0 + move, y1 + move
                line = f"{line[:line.index('RECT')]}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"
                found += 1
            writer.write(line)
    if not found:
        raise ValueError(f"no shape of pin {pin} in {source}")


def closing_brace(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def spoil_liberty(source, target, pin, arc):
    """Writes the Liberty model without one timing group of one pin."""
    with open(source) as reader:
        text = reader.read()
    start = text.index(f'pin("{pin}")')
    end = closing_brace(text, start)
    for match in re.finditer(r"\n\s*timing\(\)\s*\{", text[start:end]):
        group = start + match.start()
        group_end = closing_brace(text, group)
        if f"timing_type : {arc};" in text[group:group_end]:
            with open(target, "w") as writer:
                writer.write(text[:group] + text[group_end:])
            return
    raise ValueError(f"no {arc} arc on pin {pin} in {source}")


def spoilt_copy(handoff, folder, spoilt):
    """A copy of the views with some files spoilt, left out or linked to
    another view, and MD5SUMS to match what is there."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for view in VIEWS:
        target = os.path.join(folder, view)
        if view not in spoilt:
            os.symlink(os.path.join(handoff, view), target)
        elif spoilt[view] is not None:
            spoilt[view](handoff, target)
    with open(os.path.join(folder, "MD5SUMS"), "w") as writer:
        for view in VIEWS:
            if os.path.exists(os.path.join(folder, view)):
                writer.write(f"{md5(os.path.join(folder, view))}  {view}\n")


def negative(handoff, folder, grade, grade_sdc):
    handoff = os.path.abspath(handoff)
    folder = os.path.abspath(folder)
    lef, slow_model = f"{TOP}.lef", f"{TOP}_slow.lib"
    max_spef, min_spef = f"{TOP}_max.spef", f"{TOP}_min.spef"
    cases = [
        ("pin_moved",
         {lef: lambda source, target: spoil_lef(os.path.join(source, lef), target, MOVED_PIN, MOVE_UM)},
         f"FAIL  pins: pin {MOVED_PIN}:"),
        ("arc_removed",
         {slow_model: lambda source, target: spoil_liberty(os.path.join(source, slow_model), target,
                                                           CUT_PIN, CUT_ARC)},
         f"FAIL  ports slow func setup {CUT_PIN}:"),
        ("min_spef_missing", {min_spef: None}, f"FAIL  views: {min_spef} is missing"),
        ("spef_swapped",
         {max_spef: lambda source, target: os.symlink(os.path.join(source, min_spef), target),
          min_spef: lambda source, target: os.symlink(os.path.join(source, max_spef), target)},
         "FAIL  spef: the max SPEF holds"),
    ]
    shown = True
    for case, spoilt, reason in cases:
        copy = os.path.join(folder, case)
        print(f"\n##### {case}: {', '.join(spoilt)} spoilt in a copy of grade {grade}, {copy}", flush=True)
        spoilt_copy(handoff, copy, spoilt)
        passed = Check(copy, os.path.join(copy, "check"), grade, grade_sdc).run()
        with open(os.path.join(copy, "check", "check.log")) as source:
            reasons = [line.rstrip() for line in source if line.startswith(reason)]
        for line in reasons:
            print(f"  why: {line}")
        if passed:
            print(f"negative {case}: the check passed a spoilt copy")
            shown = False
        elif not reasons:
            print(f"negative {case}: the check failed, but without '{reason}'")
            shown = False
        else:
            print(f"negative {case}: failed as it must")
    print(f"\nhandoff-check-negative: {'pass' if shown else 'FAIL'}, {len(cases)} spoilt copies of grade {grade}")
    return shown


def read_slacks(report):
    """Netlist slacks of a grade's check by corner, mode and check."""
    slacks = {}
    problems = []
    for corner in CORNERS:
        path = os.path.join(report, "work", f"slack_{corner}.txt")
        if not os.path.isfile(path):
            problems.append(f"no slack file {path}")
            continue
        with open(path) as source:
            for line in source:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) < 5 or fields[2] not in ("setup", "hold"):
                    problems.append(f"unread line in {path}: {line.strip()}")
                    continue
                mode, spef, check, slack = fields[0], fields[1], fields[2], fields[3]
                slacks[(corner, mode, check)] = (spef, slack)
    return slacks, problems


def grade_summary(handoff, report, grades, verdicts):
    """The netlist's slack of every grade with each corner's SPEF, and the
    layout views alike in every grade."""
    lines = ["", "=== netlist slack with the hand-off SPEF of each corner",
             f"{'grade':<7} {'corner':<6} {'spef':<4} {'mode':<6} {'setup ns':>9} {'hold ns':>9}"]
    problems = []
    for grade, _ in grades:
        slacks, unread = read_slacks(os.path.join(report, grade))
        problems += [f"{grade}: {text}" for text in unread]
        for corner in CORNERS:
            for mode in ("func", "shift"):
                setup = slacks.get((corner, mode, "setup"), ("-", "-"))
                hold = slacks.get((corner, mode, "hold"), ("-", "-"))
                spef = setup[0] if setup[0] != "-" else hold[0]
                if spef not in ("-", CORNER_RULES[corner]):
                    problems.append(f"{grade} {corner} {mode} timed with the {spef} SPEF")
                if "-" in (setup[1], hold[1]):
                    problems.append(f"{grade} {corner} {mode}: no slack")
                lines.append(f"{grade:<7} {corner:<6} {spef:<4} {mode:<6} {setup[1]:>9} {hold[1]:>9}")

    sums = {}
    for grade, _ in grades:
        path = os.path.join(handoff, grade, "MD5SUMS")
        if not os.path.isfile(path):
            problems.append(f"{grade}: no MD5SUMS")
            continue
        with open(path) as source:
            for line in source:
                fields = line.split()
                if len(fields) == 2 and fields[1].lstrip("*") in LAYOUT_VIEWS:
                    sums.setdefault(fields[1].lstrip("*"), {})[grade] = fields[0]
    differing = [view for view in LAYOUT_VIEWS if len(set(sums.get(view, {}).values())) != 1
                 or len(sums.get(view, {})) != len(grades)]
    for view in differing:
        problems.append(f"{view} is not alike in every grade")
    lines.append(f"layout views alike in every grade: {len(LAYOUT_VIEWS) - len(differing)} of {len(LAYOUT_VIEWS)}")

    for text in problems:
        lines.append(f"FAIL  {text}")
    for grade, _ in grades:
        lines.append(f"grade {grade}: {'pass' if verdicts[grade] else 'FAIL'}")
    passed = not problems and all(verdicts.values())
    lines.append(f"handoff-check: {'pass' if passed else 'FAIL'}, {len(grades)} grades, "
                 f"{sum(not value for value in verdicts.values())} failed")
    with open(os.path.join(report, "summary.txt"), "w") as channel:
        channel.write("\n".join(lines[1:]) + "\n")
    for line in lines:
        print(line)
    return passed


def grade_argument(text):
    grade, _, sdc = text.partition("=")
    if not grade or not sdc:
        raise argparse.ArgumentTypeError(f"'{text}' is not GRADE=SDC")
    return grade, sdc


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--negative", action="store_true")
    parser.add_argument("handoff")
    parser.add_argument("report")
    parser.add_argument("grades", nargs="+", type=grade_argument)
    arguments = parser.parse_args()
    if arguments.negative:
        grade, sdc = arguments.grades[0]
        return 0 if negative(os.path.join(arguments.handoff, grade), arguments.report, grade, sdc) else 1
    os.makedirs(arguments.report, exist_ok=True)
    verdicts = {}
    for grade, sdc in arguments.grades:
        verdicts[grade] = Check(os.path.join(arguments.handoff, grade), os.path.join(arguments.report, grade),
                                grade, sdc).run()
    return 0 if grade_summary(arguments.handoff, arguments.report, arguments.grades, verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
