#!/usr/bin/env python3
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d+)?)"
CLASSES = ("registers", "SRAMs", "inputs", "outputs")

CHECK = re.compile(
    rf"^FLAT (func|shift) (SS|FF) (setup|hold) ({'|'.join(CLASSES)}) worst {NUMBER} ps, TNS {NUMBER} ps, "
    r"(\d+) of (\d+) endpoints failing \((\d+) inside a bank, (\d+) across a bank's edge, (\d+) top only\)$"
)
REFERENCE = re.compile(
    rf"^FLAT (func|shift) (SS|FF) reference (clk|clk_reg) at (\S+), {NUMBER} ps, "
    rf"mean {NUMBER} ps over (\d+) top registers \({NUMBER} ps over (\d+) in both levels\)$"
)
ENDPOINTS = re.compile(r"^FLAT (func|shift) (SS|FF) endpoints (\d+) unconstrained, (\d+) register clock pins without a clock$")
ANNOTATION = re.compile(r"^FLAT (func|shift) (SS|FF) annotation (\d+) unannotated drivers with loads \((\d+) without\)$")
CLOCK = re.compile(
    rf"^FLAT (func|shift) (SS|FF) clock (clk|clk_reg) insertion {NUMBER} to {NUMBER} ps, "
    r"skew (-?\d+\.\d) ps over (\d+) pins \((\d+) in the banks, (\d+) of them SRAMs\)$"
)

# Every line that a report must hold once
KINDS = [f"{check} {group}" for check in ("setup", "hold") for group in CLASSES]
KINDS += ["reference clk", "reference clk_reg", "endpoints", "annotation", "clock clk", "clock clk_reg"]


def failure(kind, match):
    """The reason that a parsed line fails, or None."""
    if kind.startswith(("setup", "hold")):
        worst = float(match.group(5))
        failing, count = int(match.group(7)), int(match.group(8))
        regions = sum(int(match.group(index)) for index in (9, 10, 11))
        if worst < 0 or failing > 0:
            return "negative slack"
        if regions != failing:
            return "the failing endpoints by region do not add up"
        if count == 0:
            return "no endpoint timed"
    elif kind.startswith("reference"):
        # The port budgets count from a register of the top, as in the top's own sign-off.
        if re.match(r"u_bank\d+/", match.group(4)):
            return "the port reference is a register inside a bank"
    elif kind == "endpoints":
        if int(match.group(3)) > 0 or int(match.group(4)) > 0:
            return "endpoints left untimed"
    elif kind == "annotation":
        if int(match.group(3)) > 0:
            return "loaded nets without parasitics"
    # Insertion delay and skew are shown only: no limit is set for them across the levels.
    return None


def parse(line):
    for pattern, kind in (
        (CHECK, lambda m: f"{m.group(3)} {m.group(4)}"),
        (REFERENCE, lambda m: f"reference {m.group(3)}"),
        (ENDPOINTS, lambda m: "endpoints"),
        (ANNOTATION, lambda m: "annotation"),
        (CLOCK, lambda m: f"clock {m.group(3)}"),
    ):
        match = pattern.match(line)
        if match:
            return kind(match), match
    return None, None


def judge(path):
    name = Path(path).name
    run = re.fullmatch(r"flat_(func|shift)_(SS|FF)\.rpt", name)
    if not run:
        return [f"{path}: not a flat timing report name"], []
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.startswith("FLAT ")]
    except OSError as error:
        return [f"{path}: {error}"], []
    failures = []
    shown = []
    seen = []
    for line in lines:
        kind, match = parse(line)
        if kind is None:
            failures.append(f"{path}: unparsed line: {line}")
            continue
        shown.append(line)
        if match.group(1, 2) != run.groups():
            failures.append(f"{path}: line for another run: {line}")
            continue
        seen.append(kind)
        reason = failure(kind, match)
        if reason:
            failures.append(f"{line} ({reason})")
    for kind in KINDS:
        if seen.count(kind) != 1:
            failures.append(f"{path}: {seen.count(kind)} {kind} lines, 1 expected")
    return failures, shown


def main(paths):
    if not paths:
        print("FLAT FAIL (no reports given)")
        return 1
    failures = []
    for path in paths:
        found, shown = judge(path)
        for line in shown:
            print(line)
        failures += found
    for item in failures:
        print(f"FLAT miss: {item}")
    print("FLAT PASS" if not failures else "FLAT FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
