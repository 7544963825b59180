#!/usr/bin/env python3
"""Verdict of the flat timing runs.

Reads the FLAT lines of each report written by scripts/flat_timing.tcl. Each
report must hold a setup line, a hold line, an annotation line and a clock
line for clk and clk_reg, for its mode and corner. Port paths have lines of
their own, which are shown and not judged (see flat_timing.tcl). Any negative
slack between registers, any
unannotated driver on a net with a load, a missing report or line, or a line
that does not parse is a failure. Insertion delay and skew are reported, not
judged: no target is set for them across the levels.
"""
import re
import sys
from pathlib import Path

CHECK = re.compile(
    r"^FLAT (func|shift) (SS|FF) (setup|hold) worst (-?\d+(?:\.\d+)?) ps, TNS (-?\d+(?:\.\d+)?) ps, "
    r"(\d+) failing endpoints \((\d+) inside a bank, (\d+) across a bank's edge, (\d+) top only\)$"
)
ANNOTATION = re.compile(r"^FLAT (func|shift) (SS|FF) annotation (\d+) unannotated drivers with loads \((\d+) without\)$")
PORTS = re.compile(r"^FLAT (func|shift) (SS|FF) (setup|hold) ports worst (-?\d+\.\d) ps, (\d+) failing, not judged$")
CLOCK = re.compile(
    r"^FLAT (func|shift) (SS|FF) clock (clk|clk_reg) insertion (-?\d+\.\d) to (-?\d+\.\d) ps, "
    r"skew (-?\d+\.\d) ps over (\d+) pins \((\d+) in the banks, (\d+) of them SRAMs\)$"
)



def judge(path):
    name = Path(path).name
    match = re.fullmatch(r"flat_(func|shift)_(SS|FF)\.rpt", name)
    if not match:
        return [f"{path}: not a flat timing report name"], []
    mode, corner = match.groups()
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.startswith("FLAT ")]
    except OSError as error:
        return [f"{path}: {error}"], []
    failures = []
    shown = []
    seen = set()
    for line in lines:
        check = CHECK.match(line)
        annotation = ANNOTATION.match(line)
        if check:
            if check.group(1) != mode or check.group(2) != corner:
                failures.append(f"{path}: line for another run: {line}")
                continue
            kind = check.group(3)
            seen.add(kind)
            shown.append(line)
            if float(check.group(4)) < 0 or int(check.group(6)) > 0:
                failures.append(line)
        elif PORTS.match(line):
            ports = PORTS.match(line)
            if ports.group(1) != mode or ports.group(2) != corner:
                failures.append(f"{path}: line for another run: {line}")
                continue
            seen.add(ports.group(3) + " ports")
            shown.append(line)
        elif CLOCK.match(line):
            clock = CLOCK.match(line)
            if clock.group(1) != mode or clock.group(2) != corner:
                failures.append(f"{path}: line for another run: {line}")
                continue
            seen.add(clock.group(3))
            shown.append(line)
        elif annotation:
            if annotation.group(1) != mode or annotation.group(2) != corner:
                failures.append(f"{path}: line for another run: {line}")
                continue
            seen.add("annotation")
            shown.append(line)
            if int(annotation.group(3)) > 0:
                failures.append(line)
        else:
            failures.append(f"{path}: unparsed line: {line}")
    for kind in ("setup", "hold", "setup ports", "hold ports", "annotation", "clk", "clk_reg"):
        if kind not in seen:
            failures.append(f"{path}: no {kind} line")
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
    for failure in failures:
        print(f"FLAT miss: {failure}")
    print("FLAT PASS" if not failures else "FLAT FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
