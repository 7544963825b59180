#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from common import digest

MK = "flow/handoff.mk"

# Every delivered file, by its path in the revision's folder: what it holds,
# the make target in flow/handoff.mk that writes it, and its script.
FILES = [
    (r"db/(emt_bank|almonte_emt)\.odb", "routed database of {0} (copy of the flow's final.odb)",
     "REV/db/LEVEL.odb (DATABASES)", "cp"),
    (r"netlist/(emt_bank|almonte_emt)\.v", "Verilog netlist of {0} with its scan chains, taps and fill left out "
     "(copy of the flow's final.v)", "REV/netlist/LEVEL.v (DATABASES)", "cp"),
    (r"spef/(emt_bank|almonte_emt)_(slow|fast)\.spef", "parasitics of {0} for {corner}, extracted from the "
     "database with sign-off's rules", "REV/spef/LEVEL_CORNER.spef (DATABASES)", "flow/handoff/extract.tcl"),
    (r"reports/spef_(emt_bank|almonte_emt)\.rpt", "the extraction of {0} against the sign-off run's own files",
     "REV/spef/LEVEL_CORNER.spef (DATABASES)", "flow/handoff/spef_check.py"),
    (r"pins/(emt_bank|almonte_emt)_pins\.csv", "pin order of {0}: every pin shape with its layer, edge, order "
     "along the edge and location, from the database", "REV/pins/LEVEL_pins.csv (DATABASES)",
     "flow/handoff/pins.tcl"),
    (r"sdc/(emt_bank|almonte_emt)_(func|shift)_(slow|fast)\.sdc", "constraints of {0}, {1} mode, with the "
     "registers of the {corner} corner as port references; stands alone", "REV/sdc/LEVEL_MODE_CORNER.sdc "
     "(CONSTRAINTS)", "flow/handoff/constraints.tcl, flow/handoff/standalone_sdc.py"),
    (r"lib/almonte_emt_(func|shift)_(slow|fast)\.lib", "max (late) Liberty timing model of almonte_emt, {0} mode, "
     "{corner}, read with read_liberty -max", "REV/lib/almonte_emt_MODE_CORNER.lib (TIMING MODEL, REVISION)",
     "flow/handoff/timing_model.tcl, flow/handoff/model_views.py"),
    (r"lib/almonte_emt_(func|shift)_(slow|fast)_early\.lib", "min (early) Liberty timing model of almonte_emt, {0} "
     "mode, {corner}, read with read_liberty -min", "REV/lib/almonte_emt_MODE_CORNER.lib (TIMING MODEL, REVISION)",
     "flow/handoff/timing_model.tcl, flow/handoff/model_views.py"),
    (r"reports/model_vs_sta\.rpt", "every arc of the read-back models against the block's own timing",
     "REV/reports/model_vs_sta.rpt (REVISION)", "flow/handoff/block_timing.tcl, flow/handoff/model_readback.tcl, "
     "flow/handoff/model_views.py"),
    (r"gds/almonte_emt\.gds", "GDS of almonte_emt with the eight banks merged in (copy of the flow's final.gds)",
     "REV/gds/almonte_emt.gds (REVISION)", "cp"),
    (r"reports/gds\.rpt", "check of the GDS: one top cell, the banks placed, the merged bank equal to the "
     "revision's bank GDS", "REV/gds/almonte_emt.gds (REVISION)", "flow/handoff/gds_check.py"),
    (r"lef/almonte_emt\.lef", "LEF abstract of almonte_emt: outline, pins by layer and obstructions",
     "REV/lef/almonte_emt.lef (REVISION)", "flow/handoff/abstract.tcl"),
    (r"reports/abstract\.rpt", "check of the abstract: pins by layer and edge, obstructions, the keep-out",
     "REV/lef/almonte_emt.lef (REVISION)", "flow/handoff/lef_check.py"),
    (r"budgets/emt_bank_port_budgets\.csv", "port budgets of emt_bank, every port in both modes, with the "
     "reference registers at SS and FF and the worst port slack", "REV/budgets/emt_bank_port_budgets.csv "
     "(REVISION)", "flow/handoff/budgets.py"),
]
WORK = [
    ("work/*.raw.sdc", "write_sdc of the session that read the project's SDC", "flow/handoff/constraints.tcl"),
    ("work/*.facts.tsv", "units, clocks and the registers that at_mean_arrival chose", "flow/handoff/constraints.tcl"),
    ("work/*.ports.tsv", "each port's worst slacks and the macro and SRAM pins of its cone",
     "flow/handoff/constraints.tcl"),
    ("work/*.readback.sdc", "write_sdc of a fresh session that read the hand-off SDC, equal to the raw one",
     "flow/handoff/readback.tcl"),
    ("work/*.model.sdc", "the top's hand-off SDC without its driving cells", "flow/handoff/standalone_sdc.py"),
    ("work/*.model.lib", "write_timing_model's own output, which gives the cell, pins and arcs",
     "flow/handoff/timing_model.tcl"),
    ("work/*.block.tsv", "the block's timing of every arc, as sign-off times it", "flow/handoff/block_timing.tcl"),
    ("work/*.slews.tsv", "each input's slew from the SDC's driving cell, and its gate and net loads",
     "flow/handoff/block_timing.tcl"),
    ("work/*.arcs.tsv", "every arc timed from the pins with derates, at each load of the table axis",
     "flow/handoff/timing_model.tcl"),
    ("work/*.readback.tsv", "every arc timed through the model pair in the wrapper",
     "flow/handoff/model_readback.tcl"),
    ("work/almonte_emt_readback.v", "the wrapper netlist that reads the model back", "flow/handoff/model_views.py"),
    ("logs/*.log, logs/*.time", "each step's log and its wall time and peak memory", "flow/handoff.mk"),
]
CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    sys.exit(f"manifest: {message}")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)
    inputs = dict(item.split("=", 1) for item in args.input)

    # Every file of the folder but make's signatures, the work files and the logs.
    delivered = sorted(path for path in folder.rglob("*") if path.is_file()
                       and path.relative_to(folder).parts[0] not in ("work", "logs")
                       and not path.name.endswith((".sig", ".settings")) and path.name != "MANIFEST.rst")
    rows = []
    found = set()
    for path in delivered:
        name = path.relative_to(folder).as_posix()
        for pattern, text, rule, script in FILES:
            match = re.fullmatch(pattern, name)
            if match:
                groups = match.groups()
                corner = next((CORNERS[group] for group in groups if group in CORNERS), "")
                rows.append((name, text.format(*groups, corner=corner), rule.replace("REV/", f"{args.revision}/"),
                             script, f"{path.stat().st_size:,}", digest(path)[:16]))
                found.add(pattern)
                break
        else:
            fail(f"{name} is in the folder, and the manifest has no entry for it")
    for pattern, *_ in FILES:
        if pattern not in found:
            fail(f"no file in {folder} matches {pattern}")

    # FACTS OF THE REVISION
    reports = folder / "reports"
    signoff = {}
    for key in ("bank_signoff", "top_signoff"):
        report = Path(inputs[key]) / "report.json"
        signoff[key] = json.loads(report.read_text()).get("verdict", "?") if report.is_file() else "no report"
    model = (reports / "model_vs_sta.rpt").read_text().splitlines()
    start = model.index("Largest optimism of the model at the compared ports (ps)") + 1
    largest = [line.strip() for line in model[start:model.index("", start)]]
    abstract = (reports / "abstract.rpt").read_text().splitlines()
    gds = (reports / "gds.rpt").read_text().splitlines()
    for name, lines in (("abstract.rpt", abstract), ("gds.rpt", gds)):
        if not any(line.startswith("PASS") for line in lines):
            fail(f"reports/{name} does not pass")
    spef_notes = [f"{path.stem[len('spef_'):]}: {' '.join(path.read_text().splitlines()[1:])}"
                  for path in sorted(reports.glob("spef_*.rpt"))]
    estimates = sorted({line for path in folder.glob("lib/*.lib")
                        for line in re.findall(r'comment\s*: "([^"]*)"', path.read_text()[:4000])})

    revision = {"base": "base revision", "eco943": "ECO revision"}.get(args.revision, args.revision)
    out = [f"Almonte-EMT hand-off, {revision} ({args.period} ps)",
           "=" * len(f"Almonte-EMT hand-off, {revision} ({args.period} ps)"), ""]
    out += [f"The views of almonte_emt and of its partition emt_bank, as built by ``make handoff`` in this "
            f"folder from the routed databases of the {revision}. "
            f"The main clock ``clk`` runs at {args.period} ps. Every file below was written by the make "
            f"target and the script named with it (targets are those of {MK}, by section). "
            f"Checksums are the first 16 hex digits of the SHA-256.", ""]
    out += ["Files", "-----", ""]
    out += table(("File", "Contents", "Make target", "Script", "Bytes", "SHA-256"), rows)
    out += ["", "The folders ``work/`` and ``logs/`` hold the steps' intermediate files and logs:", ""]
    out += table(("Files", "Contents", "Script"), WORK)
    out += ["", "Sources", "-------", ""]
    source_rows = []
    for key in ("top_database", "bank_database", "top_gds", "bank_gds"):
        path = Path(inputs[key])
        source_rows.append((key.replace("_", " "), inputs[key], digest(path)[:16] if path.is_file() else "missing"))
    source_rows.append(("bank views", inputs["bank_views"], "read by the top's sessions"))
    source_rows.append(("bank sign-off", inputs["bank_signoff"], f"verdict {signoff['bank_signoff']}"))
    source_rows.append(("top sign-off", inputs["top_signoff"], f"verdict {signoff['top_signoff']}"))
    for key in sorted(key for key in inputs if key.endswith("_sdc")):
        source_rows.append((key[:-4].replace("_func", " func").replace("_shift", " shift") + " SDC", inputs[key], ""))
    out += table(("Source", "Path", "Checksum or note"), source_rows)
    out += ["", "Notes", "-----", ""]
    out += [
        "- GDS. The top's ``final.gds`` already holds the eight banks, streamed with the revision's bank GDS, "
        "so it is copied, not streamed again. The SRAM cells (fakeram) are empty, because the platform has no "
        "layout for them. The check found " + "; ".join(line.strip() for line in gds[1:3]) + ".",
        "- LEF. The abstract is ``write_abstract_lef -bloat_occupied_layers``: the outline, every pin on its "
        "layer, and an obstruction over the whole outline on every layer that the layout uses (M1 to M7 and the "
        "Vt layers), which covers the keep-out at the north-east corner. "
        + " ".join(line.strip() for line in abstract if line.startswith("PASS")),
        "- Parasitics. The SPEF files are extracted anew from the hand-off database with the platform's "
        "rcx_patterns.rules, as sign-off extracts, and declare the bar as divider, since some flat net names "
        "hold a slash. ASAP7 has one set of extraction rules, so the SS and FF files are one extraction. "
        + " ".join(spef_notes),
        "- Constraints. Each SDC is write_sdc of a session that read the project's SDC at one corner, "
        "with the port references that at_mean_arrival computed written as fixed register pins (their arrival "
        "and the mean are in each file's header), the reasons of the project's SDC as comments, and "
        "``set_units``. A fresh session read each file back to the same constraints (``work/*.readback.sdc``). "
        "The reference register differs between SS and FF, so each mode has a file for each corner. "
        "Sign-off also times recovery, removal and clock gating checks, which are not SDC commands.",
        "- Liberty. One session for each mode and corner, with that corner alone loaded, and with the banks by "
        "their own views. Each view is a pair, a max library with the late arcs and a min library with the "
        "early arcs, read with read_liberty -max and -min. The arcs hold the block's 5% early and late "
        "derates, so the chip does not derate the instance again, and start at the pins, with each input's "
        "slew from the SDC's driving cell. ``reports/model_vs_sta.rpt`` compares every arc, read back in a "
        "wrapper, with the block's own timing. Largest optimism (ps): " + "; ".join(largest) + ".",
        "- SRAM estimates. Every arc through an SRAM is an estimate, since the SRAMs have a typical-only view. "
        "The models say: " + "; ".join(estimates) + ". The banks' own SRAM paths, in the bank's netlist and "
        "SPEF, are estimates for the same reason.",
        "- Budgets. ``budgets/emt_bank_port_budgets.csv`` gives the bank's input and output delays as its own "
        "constraints give them in both modes, the register that each corner counts them from, and the worst "
        "setup slack at SS and hold slack at FF of the port's paths in the bank's own timing. A port held by "
        "case analysis has no timed path (none).",
        "- Pin orders. Each pin shape of both levels, with its layer, the edge it touches (supply straps "
        "inside the outline are listed as inside) and its order along the edge from the south or west end.",
    ]
    Path(args.output).write_text("\n".join(out) + "\n")
    print(f"MANIFEST {args.output}: {len(rows)} files")


if __name__ == "__main__":
    main()
