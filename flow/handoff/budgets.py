#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(\S+)\}\]$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{(\S+)\}\]")
PERIOD = re.compile(r"^create_clock -name (\S+) -period (\S+)")


def fail(message):
    sys.exit(f"budgets: {message}")


def read_sdc(path):
    periods, budgets = {}, {}
    for line in Path(path).read_text().splitlines():
        match = PERIOD.match(line)
        if match:
            periods[match.group(1)] = float(match.group(2))
        match = DELAY.match(line)
        if not match:
            if line.startswith(("set_input_delay", "set_output_delay")):
                fail(f"{path}: cannot read '{line}'")
            continue
        kind, value, clock, options, port = match.groups()
        entry = budgets.setdefault(port, {"direction": "input" if kind == "input" else "output",
                                          "clock": clock, "max": None, "min": None, "reference": ""})
        if entry["clock"] != clock:
            fail(f"{path}: {port} has delays on {entry['clock']} and {clock}")
        sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
        for side in sides:
            if entry[side] is not None:
                fail(f"{path}: {port} has two {side} delays")
            entry[side] = float(value)
        reference = REFERENCE.search(options)
        entry["reference"] = reference.group(1) if reference else ""
    return periods, budgets


def read_tsv(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return {row["port"]: row for row in (dict(zip(header, line.split("\t"))) for line in lines[1:] if line)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", nargs=5, action="append", required=True,
                        metavar=("MODE", "SLOW_SDC", "FAST_SDC", "SLOW_PORTS", "FAST_PORTS"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = []
    for mode, slow_sdc, fast_sdc, slow_ports, fast_ports in args.mode:
        periods, slow = read_sdc(slow_sdc)
        _, fast = read_sdc(fast_sdc)
        slow_paths, fast_paths = read_tsv(slow_ports), read_tsv(fast_ports)
        if set(slow) != set(fast):
            fail(f"{mode}: the SS and FF constraints give delays to different ports")
        for port, path in sorted(slow_paths.items()):
            if path["direction"] == "clock":
                rows.append([mode, port, "clock", port, f"{periods[port]:g}" if port in periods else "",
                             "", "", "", "", "", "", ""])
                continue
            if port not in slow:
                if path["setup_slack_ps"] or path["hold_slack_ps"]:
                    fail(f"{mode}: {port} has timed paths and no budget")
                rows.append([mode, port, path["direction"], "", "", "", "", "", "", "", "", ""])
                continue
            budget, other = slow[port], fast[port]
            if (budget["max"], budget["min"], budget["clock"]) != (other["max"], other["min"], other["clock"]):
                fail(f"{mode}: the budget of {port} differs between SS and FF")
            period = periods[budget["clock"]]
            rows.append([mode, port, budget["direction"], budget["clock"], f"{period:g}",
                         f"{budget['max']:g}", f"{100 * budget['max'] / period:.3g}", f"{budget['min']:g}",
                         budget["reference"], other["reference"], path["setup_slack_ps"] or "none",
                         fast_paths[port]["hold_slack_ps"] or "none"])
    with open(args.output, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["mode", "port", "direction", "clock", "period_ps", "max_delay_ps", "max_share_pct",
                         "min_delay_ps", "reference_pin_ss", "reference_pin_ff", "setup_slack_ss_ps",
                         "hold_slack_ff_ps"])
        writer.writerows(rows)
    print(f"BUDGETS {args.output}: {len(rows)} rows")


if __name__ == "__main__":
    main()
