#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from common import digest


def fail(message):
    sys.exit(f"spef_check: {message}")


def undated(path):
    with open(path) as file:
        return [line for line in file if not line.startswith("*DATE")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in args.spef:
        with open(path) as file:
            head = file.read(2000)
        design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
        if not design or design.group(1) != args.design:
            fail(f"{path} is not of {args.design}")
    database = digest(args.odb)
    lines = [f"Parasitics of {args.design}, extracted from {args.odb} (sha256 {database}) with the "
             f"platform's rcx_patterns.rules. SS and FF are one extraction."]

    # Where the level's sign-off run read this very database, its extraction
    # must be the same file apart from the date.
    report_file = Path(args.run) / "report.json"
    timed = []
    if report_file.is_file():
        report = json.loads(report_file.read_text())
        timed = [path for path, value in report.get("inputs", {}).items() if value == database]
    if not timed:
        reason = "has no report" if not report_file.is_file() else "read another database"
        lines.append(f"Not compared with the sign-off run {args.run}, which {reason}.")
    else:
        ours = undated(args.spef[0])
        for corner in ("SS", "FF"):
            theirs = Path(args.run) / "parasitics" / f"{corner}.spef"
            if not theirs.is_file():
                fail(f"{theirs} does not exist, and its run read {args.odb}")
            if undated(theirs) != ours:
                fail(f"{theirs} differs from {args.spef[0]}, so the extraction is not sign-off's")
        lines.append(f"Equal, apart from the date, to SS.spef and FF.spef of the sign-off run {args.run} "
                     f"(verdict {report.get('verdict', '?')}), which read {timed[0]}.")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
