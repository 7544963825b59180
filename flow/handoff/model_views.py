#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from bisect import bisect_left
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def fail(message):
    sys.exit(f"model_views: {message}")


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith("/*")]
    position = 0

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                # The writer leaves the semicolon out after a cell's area.
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    statements(child)
                    position += 1
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes[name] = args
            else:
                fail(f"{path}: cannot read the statement at '{name} {tokens[position]}'")

    root = Group("file", [])
    statements(root)
    if position != len(tokens):
        fail(f"{path}: text after the last group")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(values):
    return [float(value) for value in ",".join(values).split(",") if value.strip()]


def table_at(table, load):
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0]
    index = numbers(table.attributes["index_1"])
    if len(index) != len(values):
        fail("a one-dimensional table whose index and values differ in length")
    at = min(max(bisect_left(index, load), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def model_arcs(library, cell_name):
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [cell_name]]
    if len(cells) != 1:
        fail(f"the model holds no single cell {cell_name}")
    arcs = {}

    def pins(group):
        for child in group.groups:
            if child.kind == "pin":
                yield child
            elif child.kind == "bus":
                yield from pins(child)

    for pin in pins(cells[0]):
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            tables = {child.kind: child for child in timing.groups}
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            arcs.setdefault((pin.args[0], related, kind), []).append(tables)
    return arcs


def model_figure(arcs, port, clock_pin, kind, load):
    if kind in ("setup", "hold"):
        found = arcs.get((port, clock_pin, f"{kind}_rising"))
        if not found:
            return None
        return max(table_at(table, 0.0) for tables in found for name, table in tables.items()
                   if name in ("rise_constraint", "fall_constraint"))
    found = arcs.get((port, clock_pin, "rising_edge"))
    if not found:
        return None
    values = [table_at(table, load) for tables in found for name, table in tables.items()
              if name in ("cell_rise", "cell_fall")]
    return max(values) if kind == "output_late" else min(values)


# BLOCK FACTS
def read_tsv(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def sdc_facts(path):
    loads, clock_pins = {}, {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
        match = re.match(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", line)
        if match:
            clock_pins[match.group(1)] = match.group(2)
    return loads, clock_pins


def sram_arcs(top_ports, bank_ports):
    # Each top port whose cone holds an SRAM pin, itself or through a bank port
    # whose own start or end points are SRAM pins.
    bank = {row["port"]: row for row in bank_ports}
    found = {}
    for row in top_ports:
        reasons = [pin for pin in row["sram_ends"].split() if pin]
        for pin in row["macro_pins"].split():
            master, name = pin.split(":", 1)
            if master != "emt_bank":
                continue
            bank_port = name.split("/", 1)[1]
            if bank_port not in bank:
                fail(f"{name} is in the cone of {row['port']}, and the bank's port list has no {bank_port}")
            if bank[bank_port]["sram_ends"]:
                reasons.append(f"{name} ({bank[bank_port]['sram_ends'].split()[0]})")
        if reasons:
            found[row["port"]] = reasons
    return found


def bank_ports_of(top_ports):
    return {row["port"] for row in top_ports if any(pin.startswith("emt_bank:") for pin in row["macro_pins"].split())}


# HAND-OFF VIEW
def write_view(raw_path, out_path, header, srams, library_comment):
    text = Path(raw_path).read_text()
    text, count = re.subn(r"(\n\s*area : \S+)[ \t]*\n", r"\1;\n", text)
    if count != 1:
        fail(f"{raw_path}: {count} area lines without a semicolon, one expected")
    text, count = re.subn(r'(\n  comment\s*: )"";', lambda match: f'{match.group(1)}"{library_comment}";', text)
    if count != 1:
        fail(f"{raw_path}: no empty library comment to fill")
    for port, reasons in srams.items():
        marker = f'    pin("{port}") {{'
        note = f"      /* estimate: passes through an SRAM with a typical-only view, {reasons[0]} */"
        if marker not in text:
            text = text.replace(f'pin("{port}") {{', f'pin("{port}") {{\n{note}', 1)
            if note not in text:
                fail(f"no pin group of {port} in {raw_path}")
        else:
            text = text.replace(marker, f"{marker}\n{note}", 1)
    comment = "\n".join(f" * {line}" if line else " *" for line in header)
    Path(out_path).write_text(f"/*\n{comment}\n */\n{text}")


def wrap(text):
    return textwrap.wrap(text, 86)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--view", nargs=8, action="append", required=True,
                        metavar=("MODE", "CORNER", "RAW_LIB", "ARCS", "SDC", "TOP_PORTS", "BANK_PORTS", "LIB"))
    args = parser.parse_args()

    report = [f"Timing model of almonte_emt against the block's own timing, {args.revision} revision "
              f"(clk {args.period} ps)", ""]
    report += wrap("Each model was written by write_timing_model in an OpenROAD session with one corner "
                   "loaded, from the hand-off SDC less its set_driving_cell lines. For each compared port "
                   "and clock, the same session times the block's worst path and turns it into the figure "
                   "of the arc (setup or hold against the clock port, clock to output late and early). "
                   "Figures in ps:")
    report += ["",
               "  model      the arc in the hand-off Liberty, an output at the SDC's set_load",
               "  underated  the block without derates or driver, as write_timing_model times it",
               "  derated    with the SDC's derates (5% early and late), no driver",
               "  signoff    with the derates and the SDC's driving cells, as sign-off times the block",
               "  optimism   by how much the model is kinder than signoff: for setup, hold and late",
               "             outputs signoff minus model, for early outputs model minus signoff", ""]
    summary = []
    models = {}
    for mode, corner, raw_lib, arcs_path, sdc, top_ports_path, bank_ports_path, out_lib in args.view:
        process = {"slow": "SS", "fast": "FF"}[corner]
        library = parse_liberty(raw_lib)
        arcs = model_arcs(library, "almonte_emt")
        models[(mode, process)] = arcs
        loads, clock_pins = sdc_facts(sdc)
        top_ports = read_tsv(top_ports_path)
        srams = sram_arcs(top_ports, read_tsv(bank_ports_path))
        through_banks = bank_ports_of(top_ports)
        rows = read_tsv(arcs_path)
        if not rows:
            fail(f"{arcs_path} holds no compared arc")
        report.append(f"{mode} mode, {process} ({Path(out_lib).name})")
        report.append(f"  {'port':<16}{'clock':<9}{'arc':<14}{'model':>9}{'underated':>11}{'derated':>9}"
                      f"{'signoff':>9}{'optimism':>10}  note")
        worst = {}
        for row in rows:
            port, clock, kind = row["port"], row["clock"], row["arc"]
            if clock not in clock_pins:
                fail(f"{arcs_path}: clock {clock} is not created in {sdc}")
            value = model_figure(arcs, port, clock_pins[clock], kind, loads.get(port, 0.0))
            if value is None:
                fail(f"the block times a {kind} path at {port} on {clock} in {mode} at {process}, "
                     f"and {raw_lib} has no such arc")
            signoff = float(row["signoff_ps"])
            optimism = value - signoff if kind == "output_early" else signoff - value
            notes = []
            if port in srams:
                notes.append("estimate (SRAM)")
            if port in through_banks:
                notes.append("through a bank view")
            report.append(f"  {port:<16}{clock:<9}{kind:<14}{value:>9.1f}{float(row['underated_ps']):>11.1f}"
                          f"{float(row['derated_ps']):>9.1f}{signoff:>9.1f}{optimism:>10.1f}  {', '.join(notes)}")
            if kind not in worst or optimism > worst[kind][0]:
                worst[kind] = (optimism, port)
        report.append("")
        summary.append((mode, process, worst))

        # Every arc of the model that passes through an SRAM is marked, here
        # and in the view itself.
        header = [f"Timing model of almonte_emt, {mode} mode, {process} corner, {args.revision} revision "
                  f"(clk {args.period} ps)."]
        header += wrap("Generated by make handoff: write_timing_model in OpenROAD (flow/handoff/timing_model.tcl) "
                       "with this corner alone loaded, and this comment by flow/handoff/model_views.py.")
        header.append("")
        header += wrap(f"Written from {Path(sdc).name} less its set_driving_cell lines, so the arcs start at the "
                       "pins, and with the constraints' derates set aside, which write_timing_model does: the "
                       "arcs are the block's underated timing. Each clock-to-output arc holds the late delay "
                       "alone, which is also what an early (hold) analysis outside will read. The banks are "
                       "timed by their own views of this corner.")
        header.append("")
        if srams:
            header += wrap("Estimates: the arcs of these pins pass through an SRAM, which has a typical-only "
                           "view, and each pin group says so: " + ", ".join(sorted(srams)) + ".")
        else:
            header += wrap("No arc of this model passes through an SRAM: the timing cone of no port reaches an "
                           "SRAM pin, at this level or behind a bank port. The SRAMs have a typical-only view, "
                           "and an arc through one would be an estimate.")
        header.append("")
        header += wrap("The model against the block's own timing at compared ports: reports/model_vs_sta.rpt.")
        note = ("arcs through SRAMs (typical-only views) are estimates: "
                + (", ".join(sorted(srams)) if srams else "none in this model"))
        write_view(raw_lib, out_lib, header, srams, note)

    report.append("Largest optimism of the model at the compared ports (ps)")
    for mode, process, worst in summary:
        parts = [f"{kind} {value:.1f} ({port})" for kind, (value, port) in sorted(worst.items())]
        report.append(f"  {mode} {process}: " + ", ".join(parts))
    report.append("")

    # The modes' models differ only where case analysis removes an arc, since
    # a model holds no period.
    report.append("Models of the two modes at one corner")
    for process in ("SS", "FF"):
        if ("func", process) not in models or ("shift", process) not in models:
            continue
        func, shift = models[("func", process)], models[("shift", process)]
        largest = 0.0
        for key in set(func) & set(shift):
            for one, other in zip(func[key], shift[key]):
                for name in set(one) & set(other):
                    pairs = zip(numbers(one[name].attributes["values"]), numbers(other[name].attributes["values"]))
                    largest = max([largest] + [abs(a - b) for a, b in pairs])
        only = len(set(func) ^ set(shift))
        report.append(f"  {process}: {len(func)} arcs in func and {len(shift)} in shift, {only} in one mode alone; "
                      f"the largest difference between common arcs is {largest:.4f} ps")
    report.append("")
    report += wrap("The optimism is the 5% derate that the model leaves out, together with the driving "
                   "cell on the clock ports, and for early outputs the late delay that the model holds in "
                   "place of the early one. An integration that times the model must add its own derate "
                   "to the arcs or margin of this size.")
    Path(args.report).write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
