# ---------------------------------------------------------------------------
# handoff_check.py: hand-off check sessions, summary and spoilt copies
# ---------------------------------------------------------------------------
#
# python3 scripts/handoff_check.py [--negative] HANDOFF_DIR REPORT_DIR
#
# TIMER (the open timer's command line) and PYTHON_EXE (a Python with the
# klayout module) come from the environment. Exits 1 unless every item
# passes, or with --negative unless both spoilt copies fail for their fault.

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
VIEWS = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.spef", f"{TOP}_slow.lib", f"{TOP}_fast.lib",
         f"{TOP}_shift_slow.lib", f"{TOP}_shift_fast.lib", f"{TOP}_func.sdc", f"{TOP}_shift.sdc", f"{TOP}_pins.csv"]
CORNERS = ("slow", "fast")
ITEMS = ["views", "pins"] + [f"{item} {corner}" for corner in CORNERS for item in ("slack", "top", "ports")]
SESSION_SECONDS = 1800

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


class Check:
    def __init__(self, handoff, report):
        self.handoff = os.path.abspath(handoff)
        self.report = os.path.abspath(report)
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

    def run(self):
        if os.path.isdir(self.report):
            shutil.rmtree(self.report)
        for folder in ("work", "results", "logs"):
            os.makedirs(os.path.join(self.report, folder))
        self.log = open(os.path.join(self.report, "check.log"), "w")
        self.write(f"hand-off check of {self.handoff}")
        start = time.time()

        timer = shlex.split(os.environ.get("TIMER", ""))
        python = os.environ.get("PYTHON_EXE") or "python3"
        complete = self.views()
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
        lines = ["", "=== summary", f"{'item':<{width}}  status  figure"]
        for item in ITEMS + sorted(set(results) - set(ITEMS)):
            status, figure = results[item]
            lines.append(f"{item:<{width}}  {status:<6}  {figure}")
        verdict = "FAIL" if failed else "pass"
        lines.append(f"handoff-check: {verdict}, {len(failed)} of {len(results)} items failed, "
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


def spoilt_copy(handoff, folder, name, spoil):
    """A copy of the views with one file spoilt and MD5SUMS to match it."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for view in VIEWS:
        if view != name:
            os.symlink(os.path.join(handoff, view), os.path.join(folder, view))
    spoil(os.path.join(handoff, name), os.path.join(folder, name))
    with open(os.path.join(folder, "MD5SUMS"), "w") as writer:
        for view in VIEWS:
            writer.write(f"{md5(os.path.join(folder, view))}  {view}\n")


def negative(handoff, folder):
    handoff = os.path.abspath(handoff)
    folder = os.path.abspath(folder)
    cases = [
        ("pin_moved", f"{TOP}.lef", lambda source, target: spoil_lef(source, target, MOVED_PIN, MOVE_UM),
         f"FAIL  pins: pin {MOVED_PIN}:"),
        ("arc_removed", f"{TOP}_slow.lib", lambda source, target: spoil_liberty(source, target, CUT_PIN, CUT_ARC),
         f"FAIL  ports slow func setup {CUT_PIN}:"),
    ]
    shown = True
    for case, name, spoil, reason in cases:
        copy = os.path.join(folder, case)
        print(f"\n##### {case}: {name} spoilt in {copy}", flush=True)
        spoilt_copy(handoff, copy, name, spoil)
        passed = Check(copy, os.path.join(copy, "check")).run()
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
    print(f"\nhandoff-check-negative: {'pass' if shown else 'FAIL'}")
    return shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--negative", action="store_true")
    parser.add_argument("handoff")
    parser.add_argument("report")
    arguments = parser.parse_args()
    if arguments.negative:
        return 0 if negative(arguments.handoff, arguments.report) else 1
    return 0 if Check(arguments.handoff, arguments.report).run() else 1


if __name__ == "__main__":
    sys.exit(main())
