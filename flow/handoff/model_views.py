#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
CELL = "almonte_emt"
WRAPPER = "almonte_emt_readback"
INSTANCE = "u_block"
PROCESS = {"slow": "SS", "fast": "FF"}
KINDS = ("setup", "hold", "late", "early")


def fail(message):
    sys.exit(f"model_views: {message}")


def wrap(text, width=86):
    return textwrap.wrap(text, width)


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


def model_cell(library):
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [CELL]]
    if len(cells) != 1:
        fail(f"the model holds no single cell {CELL}")
    return cells[0]


def model_pins(cell):
    for child in cell.groups:
        if child.kind == "pin":
            yield child, None
        elif child.kind == "bus":
            for pin in child.groups:
                if pin.kind == "pin":
                    yield pin, child


# BLOCK FACTS
def read_tsv(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: a line of {len(fields)} fields under a header of {len(header)}: '{line[:80]}'")
        rows.append(dict(zip(header, fields)))
    return rows


def clock_pins(sdc):
    pins = {}
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", line)
        if match:
            pins[match.group(1)] = match.group(2)
    if not pins:
        fail(f"{sdc} creates no clock on a port")
    return pins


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


def figure_key(row):
    return (row["port"], row["clock"], row["clock_edge"], row["arc"], row["data_edge"])


def read_figures(path):
    figures = {}
    for row in read_tsv(path):
        key = figure_key(row)
        if row["arc"] not in KINDS or row["clock_edge"] not in ("rise", "fall") or row["data_edge"] not in ("rise", "fall"):
            fail(f"{path}: unknown arc '{' '.join(key)}'")
        if key in figures:
            fail(f"{path}: '{' '.join(key)}' twice")
        figures[key] = row
    if not figures:
        fail(f"{path} holds no arc")
    return figures


def read_arcs(path):
    # Checks have one value, outputs one row for each load of the table axis.
    checks, tables = {}, {}
    for row in read_tsv(path):
        key = figure_key(row)
        if row["arc"] in ("setup", "hold"):
            if key in checks:
                fail(f"{path}: '{' '.join(key)}' twice")
            checks[key] = float(row["value_ps"])
        elif row["arc"] in ("late", "early"):
            tables.setdefault(key, []).append((float(row["load_ff"]), float(row["value_ps"]), float(row["slew_ps"])))
        else:
            fail(f"{path}: unknown arc '{' '.join(key)}'")
    for key, points in tables.items():
        points.sort()
    return checks, tables


# HAND-OFF VIEWS
# Each timing group that write_timing_model wrote is replaced: a check keeps
# its related pin and type with the block's derated figures, and an output's
# clock-to-output group takes the late figures in the max library and the
# early ones in the min library. Both libraries hold the same checks.
def edge_word(edge):
    return "rising" if edge == "rise" else "falling"


def scalar(name, value, indent):
    return [f"{indent}{name}(scalar) {{", f'{indent}  values("{value:.5f}");', f"{indent}}}"]


def table(name, template, points, column, indent):
    index = ",  ".join(f"{point[0]:.5f}" for point in points)
    values = ",".join(f"{point[column]:.5f}" for point in points)
    return [f"{indent}{name}({template}) {{", f'{indent}  index_1("{index}");', f'{indent}  values("{values}");',
            f"{indent}}}"]


def check_group(port, clock_pin, clock, clock_edge, kind, checks, indent):
    lines = [f"{indent}timing() {{", f'{indent}  related_pin : "{clock_pin}";',
             f"{indent}  timing_type : {kind}_{edge_word(clock_edge)};"]
    for data_edge in ("rise", "fall"):
        key = (port, clock, clock_edge, kind, data_edge)
        if key in checks:
            lines += scalar(f"{data_edge}_constraint", checks.pop(key), indent + "  ")
    lines.append(f"{indent}}}")
    return lines


def output_group(port, clock_pin, clock, clock_edge, side, tables, template, loads, indent):
    lines = [f"{indent}timing() {{", f'{indent}  related_pin : "{clock_pin}";',
             f"{indent}  timing_type : {edge_word(clock_edge)}_edge;"]
    for data_edge in ("rise", "fall"):
        key = (port, clock, clock_edge, side, data_edge)
        if key not in tables:
            fail(f"{port} has no {side} {data_edge} arc from {clock}, and write_timing_model wrote one")
        points = tables.pop(key)
        if [point[0] for point in points] != loads:
            fail(f"{port} {side} {data_edge}: timed at loads {[point[0] for point in points]}, the axis is {loads}")
        lines += table(f"cell_{data_edge}", template, points, 1, indent + "  ")
        lines += table(f"{data_edge}_transition", template, points, 2, indent + "  ")
    lines.append(f"{indent}}}")
    return lines


def rebuild_arcs(raw_path, checks, tables, clock_pins, side, gate_loads):
    text = Path(raw_path).read_text()
    templates = re.findall(r'lu_table_template\((\w+)\)\s*\{\s*variable_1 : total_output_net_capacitance;\s*'
                           r'index_1\("([^"]*)"\);\s*\}', text)
    if len(templates) != 1 or text.count("lu_table_template(") != 1:
        fail(f"{raw_path}: one load template expected")
    template = templates[0][0]
    loads = [float(value) for value in templates[0][1].split(",")]
    clocks = {pin: clock for clock, pin in clock_pins.items()}
    other = "early" if side == "late" else "late"
    checks = dict(checks)
    tables = {key: points for key, points in tables.items() if key[3] != other}
    out = []
    lines = text.splitlines()
    pin = None
    direction = None
    position = 0
    groups = 0
    while position < len(lines):
        line = lines[position]
        match = re.match(r'\s*(pin|bus)\("([^"]+)"\) \{$', line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            direction = None
        match = re.match(r"(\s*)direction : (\w+);$", line)
        if match and pin is not None:
            direction = match.group(2)
        # The block's own wire and pin load are inside every output arc, so
        # an output pin adds no load of its own to the chip's net. An input
        # of the min library loads the chip's net with the block's gates
        # alone, since a lumped load that holds the block's wire would
        # overstate the driver's delay and so make hold optimistic.
        if pin is not None and re.match(r"\s*capacitance : \S+;$", line):
            if direction == "output":
                line = re.sub(r"capacitance : \S+;", "capacitance : 0.0000;", line)
            elif direction == "input" and side == "early" and pin in gate_loads:
                line = re.sub(r"capacitance : \S+;", f"capacitance : {gate_loads.pop(pin):.4f};", line)
            out.append(line)
            position += 1
            continue
        if line.strip() != "timing() {":
            out.append(line)
            position += 1
            continue
        indent = line[:len(line) - len(line.lstrip())]
        start = position
        end = lines.index(f"{indent}}}", start)
        body = "\n".join(lines[start:end])
        related = re.search(r'related_pin : "([^"]+)";', body)
        kind = re.search(r"timing_type : (\w+);", body).group(1)
        position = end + 1
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            out += lines[start:position]
            continue
        if related is None or related.group(1) not in clocks:
            fail(f"{raw_path}: a {kind} arc of {pin} from a pin that is no clock port")
        clock = clocks[related.group(1)]
        groups += 1
        match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
        if match:
            clock_edge = "rise" if match.group(2) == "rising" else "fall"
            if not any((pin, clock, clock_edge, match.group(1), edge) in checks for edge in ("rise", "fall")):
                fail(f"{raw_path}: {pin} has a {kind} arc from {clock}, and the block times no such path")
            out += check_group(pin, related.group(1), clock, clock_edge, match.group(1), checks, indent)
            continue
        match = re.fullmatch(r"(rising|falling)_edge", kind)
        if match:
            clock_edge = "rise" if match.group(1) == "rising" else "fall"
            out += output_group(pin, related.group(1), clock, clock_edge, side, tables, template, loads, indent)
            continue
        fail(f"{raw_path}: {pin} has a {kind} arc, which this script does not place")
    left = sorted(" ".join(key) for key in list(checks) + list(tables))
    if left:
        fail(f"the block times {len(left)} arcs that write_timing_model did not write, first '{left[0]}'")
    if side == "early" and gate_loads:
        fail(f"{raw_path} has no input pin {sorted(gate_loads)[0]}, which the block session lists")
    return "\n".join(out) + "\n", groups


def early_path(path):
    return str(Path(path).with_name(Path(path).stem + "_early.lib"))


def write_view(text, out_path, header, srams, library_comment):
    text, count = re.subn(r"(\n\s*area : \S+)[ \t]*\n", r"\1;\n", text)
    if count != 1:
        fail(f"{out_path}: {count} area lines without a semicolon, one expected")
    text, count = re.subn(r'(\n  comment\s*: )"";', lambda match: f'{match.group(1)}"{library_comment}";', text)
    if count != 1:
        fail(f"{out_path}: no empty library comment to fill")
    for port, reasons in srams.items():
        marker = f'pin("{port}") {{'
        if marker not in text:
            fail(f"no pin group of {port} in {out_path}")
        text = text.replace(marker, f"{marker}\n      /* estimate: passes through an SRAM with a typical-only view, "
                                    f"{reasons[0]} */", 1)
    comment = "\n".join(f" * {line}" if line else " *" for line in header)
    Path(out_path).write_text(f"/*\n{comment}\n */\n{text}")


def write_wrapper(cell, path):
    ports, declarations, connections = [], [], []
    buses = {}
    for pin, bus in model_pins(cell):
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            fail(f"pin {name} of the model has direction {direction}")
        if bus is None:
            ports.append(name)
            declarations.append(f"  {direction} {name};")
            connections.append(f"    .{name}({name})")
        else:
            buses.setdefault(bus.args[0], []).append(int(re.fullmatch(r".+\[(\d+)\]", name).group(1)))
            if len(buses[bus.args[0]]) == 1:
                ports.append(bus.args[0])
                declarations.append((bus.args[0], direction))
                connections.append(f"    .{bus.args[0]}({bus.args[0]})")
    lines = [f"module {WRAPPER} ("]
    lines.append(",\n".join(f"  {port}" for port in ports))
    lines.append(");")
    for declaration in declarations:
        if isinstance(declaration, tuple):
            name, direction = declaration
            bits = buses[name]
            if sorted(bits) != list(range(len(bits))):
                fail(f"bus {name} of the model is not numbered from 0")
            lines.append(f"  {direction} [{max(bits)}:0] {name};")
        else:
            lines.append(declaration)
    lines.append(f"  {CELL} {INSTANCE} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def build(args):
    first_cell = None
    for mode, corner, raw_lib, arcs_path, slews_path, sdc, top_ports_path, bank_ports_path, out_lib in args.view:
        process = PROCESS[corner]
        cell = model_cell(parse_liberty(raw_lib))
        gate_loads = {row["port"]: float(row["gate_load_ff"]) for row in read_tsv(slews_path)}
        first_cell = first_cell or cell
        checks, tables = read_arcs(arcs_path)
        top_ports = read_tsv(top_ports_path)
        srams = sram_arcs(top_ports, read_tsv(bank_ports_path))
        late_name = Path(out_lib).name
        early_name = Path(early_path(out_lib)).name
        for side, path in (("late", out_lib), ("early", early_path(out_lib))):
            text, groups = rebuild_arcs(raw_lib, checks, tables, clock_pins(sdc), side, dict(gate_loads))
            if side == "early":
                text, count = re.subn(r"^library \((\w+)\)", r"library (\1_early)", text, count=1, flags=re.M)
                if count != 1:
                    fail(f"{raw_lib}: no library name to change")
            use = ("max" if side == "late" else "min")

            # Every arc of the model that passes through an SRAM is marked,
            # here and in the view itself.
            header = wrap(f"Timing model of almonte_emt, {mode} mode, {process} corner, {args.revision} revision "
                          f"(clk {args.period} ps), {side} arcs: the {use} library of the pair {late_name} (max) "
                          f"and {early_name} (min).")
            header += wrap("Generated by make handoff: the cell, its pins and its set of arcs by "
                           "write_timing_model in OpenROAD (flow/handoff/timing_model.tcl), the value of every "
                           "arc from the block's own timing in the same session, and this text by "
                           "flow/handoff/model_views.py.")
            header.append("")
            header += wrap(f"Every arc is the block's timing at this corner as sign-off times it: extracted "
                           f"parasitics, the 5% early and late derates of {Path(sdc).name}, and at each input pin "
                           f"the slew of that file's driving cell. The arcs start at the pins, and an output pin "
                           f"adds no capacitance, since the block's own wire and pin load are inside its arcs. "
                           f"An input pin loads the chip's net with the block's whole net in the max library and "
                           f"with the block's gates alone in the min library, which keeps the driver's delay "
                           f"late in max and early in min analysis. "
                           f"The checks are the same in both libraries. The clock-to-output arcs of this library "
                           f"are the {'latest arrival and largest slew' if side == 'late' else 'earliest arrival and smallest slew'}"
                           f" at each load. The chip reads the pair with read_liberty -max {late_name} and "
                           f"read_liberty -min {early_name} (with -corner in a multi-corner session). The "
                           f"derates are inside the arcs, so the chip must not derate this cell again. The banks "
                           f"are timed by their own views of this corner.")
            header.append("")
            if srams:
                header += wrap("Estimates: the arcs of these pins pass through an SRAM, which has a typical-only "
                               "view, and each pin group says so: " + ", ".join(sorted(srams)) + ".")
            else:
                header += wrap("No arc of this model passes through an SRAM: the timing cone of no port reaches "
                               "an SRAM pin, at this level or behind a bank port. The SRAMs have a typical-only "
                               "view, and an arc through one would be an estimate.")
            header.append("")
            header += wrap(f"{groups} timing groups of write_timing_model were given the block's values. The pair "
                           "read back in a wrapper against the block's own timing at every port: "
                           "reports/model_vs_sta.rpt.")
            note = ("arcs through SRAMs (typical-only views) are estimates: "
                    + (", ".join(sorted(srams)) if srams else "none in this model"))
            write_view(text, path, header, srams, note)
    write_wrapper(first_cell, args.wrapper)


# DELIBERATELY WRONG MODEL
# A copy of one library with one arc moved by the given amount towards
# optimism, for the comparison's own failure case. A late or early arc is the
# clock-to-output arc of the max or min library that is given.
def degrade(args):
    text = Path(args.lib).read_text()
    pin = f'pin("{args.port}") {{'
    start = text.find(pin)
    if start < 0:
        fail(f"{args.lib} has no pin {args.port}")
    end = text.find("\n    pin(", start + len(pin))
    end = len(text) if end < 0 else end
    block = text[start:end]
    if args.arc in ("late", "early"):
        group = re.search(r"timing\(\) \{[^{]*timing_type : rising_edge;.*?\n      \}", block, re.S)
        table = f"cell_{args.edge}"
        sign = -1.0 if args.arc == "late" else 1.0
    else:
        group = re.search(rf"timing\(\) \{{[^{{]*timing_type : {args.arc}_rising;.*?\n      \}}", block, re.S)
        table = f"{args.edge}_constraint"
        sign = -1.0
    if group is None:
        fail(f"{args.lib}: no {args.arc} arc at {args.port}")

    def shifted(match):
        values = [float(value) + sign * args.by for value in match.group(2).split(",")]
        return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)

    body, count = re.subn(rf'({table}\([^)]*\) \{{(?:\s*index_1\("[^"]*"\);)?\s*values\(")([^"]*)("\);)', shifted,
                          group.group(0))
    if count != 1:
        fail(f"{args.lib}: no {table} table in the {args.arc} arc of {args.port}")
    block = block.replace(group.group(0), body)
    Path(args.output).write_text(text[:start] + block + text[end:])
    print(f"DEGRADED {args.output}: {args.port} {args.arc} {args.edge} made {args.by:g} ps optimistic")


# COMPARISON
# Optimism is by how much the model is kinder than the block: a smaller setup
# or hold requirement, an earlier late arrival or a later early arrival.
def optimism(kind, block, model):
    return model - block if kind == "early" else block - model


def compare(args):
    tolerance = float(args.tolerance)
    report = [f"Timing model of almonte_emt against the block's own timing, {args.revision} revision "
              f"(clk {args.period} ps)", ""]
    report += wrap("The block is timed as sign-off times it: the routed database with the hand-off parasitics, "
                   "the hand-off SDC with its 5% early and late derates, driving cells and loads "
                   "(flow/handoff/block_timing.tcl). The model is read back into OpenSTA as a chip flow "
                   "reads it, as one instance in a wrapper netlist with the same clocks, derates, drivers and "
                   "loads on the wrapper's ports and no derate on the model itself "
                   "(flow/handoff/model_readback.tcl). Both sessions turn the worst path of every data port, "
                   "clock, clock edge, data edge and side into the figure of an arc with the same procedures "
                   "(flow/handoff/port_timing.tcl): setup and hold of an input against the clock edge at its "
                   "clock port, the late and early arrival at an output after that edge. Figures in ps.")
    report += ["",
               "  block     the block's own timing, as sign-off times it",
               "  model     the same figure through the model in the wrapper",
               "  optimism  by how much the model is kinder than the block: for setup, hold and late",
               "            outputs block minus model, for early outputs model minus block; a negative",
               "            figure is pessimism",
               "",
               f"A model fails where any arc is optimistic by more than {tolerance:g} ps (the tolerance of the",
               "integration notes, Timing models and OCV).", ""]
    faults = []
    summary = []
    listing = []
    for mode, corner, block_path, readback_path, lib in args.view:
        process = PROCESS[corner]
        block = read_figures(block_path)
        model = read_figures(readback_path)
        missing = sorted(set(block) - set(model))
        extra = sorted(set(model) - set(block))
        for key in missing:
            faults.append(f"{mode} {process}: the block times {' '.join(key)}, and the model has no such arc")
        for key in extra:
            faults.append(f"{mode} {process}: the model has {' '.join(key)}, which the block does not time")
        worst = {}
        rows = []
        for key in sorted(set(block) & set(model)):
            port, clock, clock_edge, kind, data_edge = key
            value = optimism(kind, float(block[key]["value_ps"]), float(model[key]["value_ps"]))
            rows.append(f"  {port:<18}{clock:<9}{kind:<7}{data_edge:<6}{float(block[key]['value_ps']):>10.2f}"
                        f"{float(model[key]['value_ps']):>10.2f}{value:>10.2f}  {block[key]['path_end']}")
            low, high = worst.get(kind, ((value, port), (value, port)))
            worst[kind] = (min(low, (value, port)), max(high, (value, port)))
            if value > tolerance:
                faults.append(f"{mode} {process}: {port} {kind} {data_edge} from {clock} is {value:.2f} ps "
                              f"optimistic, over the tolerance of {tolerance:g} ps")
        ports = {key[0] for key in block}
        pins = {pin.args[0]: pin for pin, _ in model_pins(model_cell(parse_liberty(lib)))}
        for port in sorted(ports - set(pins)):
            faults.append(f"{mode} {process}: the block times {port}, which is no pin of {Path(lib).name}")
        clocks = sorted(name for name, pin in pins.items() if pin.attributes.get("clock") == "true")
        others = sorted(set(pins) - ports - set(clocks))
        summary.append((mode, process, Path(lib).name, len(ports), len(block), worst))
        listing.append(f"{mode} mode, {process} ({Path(lib).name}), {len(ports)} ports, {len(block)} arcs")
        listing.append(f"  Pins without an arc: clock pins {', '.join(clocks)}; no timed path {', '.join(others)}")
        listing.append(f"  {'port':<18}{'clock':<9}{'arc':<7}{'edge':<6}{'block':>10}{'model':>10}"
                       f"{'optimism':>10}  block path end or start")
        listing += rows
        listing.append("")

    report.append("Largest optimism of the model at the compared ports (ps)")
    for mode, process, _, _, _, worst in summary:
        parts = [f"{kind} {worst[kind][1][0]:.2f} ({worst[kind][1][1]})" for kind in KINDS if kind in worst]
        report.append(f"  {mode} {process}: " + ", ".join(parts))
    report.append("")
    report.append("Largest pessimism of the model (ps, the most negative optimism)")
    for mode, process, _, _, _, worst in summary:
        parts = [f"{kind} {-worst[kind][0][0]:.2f} ({worst[kind][0][1]})" for kind in KINDS if kind in worst]
        report.append(f"  {mode} {process}: " + ", ".join(parts))
    report.append("")
    report.append("Ports and arcs compared")
    for mode, process, name, ports, arcs, _ in summary:
        report.append(f"  {mode} {process} ({name}): {ports} ports, {arcs} arcs")
    report.append("")
    report += listing
    report.append("FAIL" if faults else "PASS")
    report += [f"  {fault}" for fault in faults[:50]]
    if len(faults) > 50:
        report.append(f"  and {len(faults) - 50} more")
    text = "\n".join(report) + "\n"

    # A failing report is kept out of the delivered folder, so that the next
    # make runs the comparison again.
    if faults:
        Path(args.failed).write_text(text)
        print("\n".join(report[:report.index("Ports and arcs compared")]))
        print("\n".join(report[-min(len(faults), 50) - 1:]))
        fail(f"{len(faults)} arcs of the model are optimistic or unmatched, report in {args.failed}")
    Path(args.report).write_text(text)
    print("\n".join(report[report.index("Largest optimism of the model at the compared ports (ps)"):
                           report.index("Ports and arcs compared")]))
    print("PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("build")
    command.add_argument("--revision", required=True)
    command.add_argument("--period", required=True)
    command.add_argument("--wrapper", required=True)
    command.add_argument("--view", nargs=9, action="append", required=True,
                         metavar=("MODE", "CORNER", "RAW_LIB", "ARCS", "SLEWS", "SDC", "TOP_PORTS", "BANK_PORTS", "LIB"))
    command = commands.add_parser("compare")
    command.add_argument("--revision", required=True)
    command.add_argument("--period", required=True)
    command.add_argument("--tolerance", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--failed", required=True)
    command.add_argument("--view", nargs=5, action="append", required=True,
                         metavar=("MODE", "CORNER", "BLOCK", "READBACK", "LIB"))
    command = commands.add_parser("degrade")
    command.add_argument("--lib", required=True)
    command.add_argument("--port", required=True)
    command.add_argument("--arc", required=True, choices=KINDS)
    command.add_argument("--edge", required=True, choices=("rise", "fall"))
    command.add_argument("--by", required=True, type=float)
    command.add_argument("--output", required=True)
    args = parser.parse_args()
    {"build": build, "compare": compare, "degrade": degrade}[args.command](args)


if __name__ == "__main__":
    main()
