#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

LIBRARY = "/opt/signoff/sdc.tcl"
EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_case_analysis", "set_disable_timing", "set_clock_groups"}
CLOCK_COMMANDS = {"create_clock", "create_generated_clock", "set_clock_uncertainty",
                  "set_propagated_clock", "set_clock_latency", "set_clock_transition"}
ELECTRICAL = {"set_driving_cell", "set_load", "set_input_transition", "set_max_transition",
              "set_max_capacitance", "set_max_fanout"}
PORT_DELAYS = {"set_input_delay", "set_output_delay"}
FLAGS = {"-setup", "-hold", "-rise", "-fall", "-early", "-late", "-cell_delay", "-cell_check",
         "-net_delay", "-ignore_clock_latency", "-start", "-end"}


def comment(text, indent=""):
    return textwrap.wrap(text, 88, initial_indent="# " + indent, subsequent_indent="# " + indent)


def fail(message):
    sys.exit(f"standalone_sdc: {message}")


# SOURCE CONSTRAINTS
def is_label(text):
    return text == text.upper() and len(text.split()) <= 6


def read_source(path, commands, calls, seen):
    # A comment holds for the commands below it, up to a blank line or the next comment.
    if path in seen:
        fail(f"{path} is sourced twice")
    seen.add(path)
    notes = []
    after_command = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("#"):
            if after_command:
                notes = []
                after_command = False
            note = text.lstrip("#").strip()
            if note and not is_label(note):
                notes.append(note)
            continue
        if not text:
            notes = []
            after_command = False
            continue
        after_command = True
        words = text.split()
        if words[0] == "source":
            if words[1] == LIBRARY:
                calls.append(("library", path, number, text, None))
            else:
                read_source(words[1], commands, calls, seen)
        for clock in re.findall(r"\[at_mean_arrival\s+(\S+?)\]", text):
            calls.append(("at_mean_arrival", path, number, text, clock))
        if "mean_clock_arrival" in text:
            fail(f"{path}:{number} calls mean_clock_arrival, whose number this script does not record")
        commands.append({"file": path, "line": number, "text": text, "words": words,
                         "reason": " ".join(notes)})


def object_names(text, option):
    # None where a variable stands for the objects
    match = re.search(rf"{option}[\s\\]+", text)
    if not match:
        return frozenset()
    start = match.end()
    if text[start] == "$":
        return None
    if text[start] in "[{":
        closing = {"[": "]", "{": "}"}[text[start]]
        depth = 0
        for end in range(start, len(text)):
            if text[end] == text[start]:
                depth += 1
            elif text[end] == closing:
                depth -= 1
                if depth == 0:
                    break
        argument = text[start:end + 1]
    else:
        argument = text[start:].split()[0]
    names = set()
    for kind, braced, bare in re.findall(r"get_(\w+)\s+(?:\{([^}]*)\}|([^\s\]]+))", argument):
        for name in (braced or bare).split():
            names.add((kind, name))
    return frozenset(names)


def value_of(words):
    for word in words[1:]:
        try:
            return float(word)
        except ValueError:
            continue
    return None


def exception_key(words, text):
    flags = frozenset(word for word in words if word in FLAGS)
    if words[0] == "set_case_analysis":
        return ("set_case_analysis", words[1], object_names(text, r"set_case_analysis\s+\S+"))
    return (words[0], flags, value_of(words), object_names(text, "-from"))


def reasons_for(raw_commands, source_commands):
    # Exceptions and derates on objects must each match exactly one source
    # command. Any other command takes the comment of the one source command
    # of its name, where there is only one.
    keyed = []
    for command in source_commands:
        if command["words"][0] in EXCEPTIONS or command["words"][0] == "set_timing_derate":
            keyed.append((exception_key(command["words"], command["text"]), command))
    reasons = {}
    for index, command in enumerate(raw_commands):
        name = command["words"][0]
        if name == "set_clock_uncertainty":
            # The last source command for the clock and check holds, as a later one overrides.
            flags = {word for word in command["words"] if word in FLAGS}
            alike = [source for source in source_commands if source["words"][0] == name
                     and {word for word in source["words"] if word in FLAGS} == flags
                     and re.search(rf"\[get_clocks \{{?{re.escape(command['words'][-1])}\}}?\]$", source["text"])]
            if alike and alike[-1]["reason"]:
                reasons[index] = alike[-1]
            continue
        if name not in EXCEPTIONS and not (name == "set_timing_derate" and "[get_" in command["text"]):
            alike = [source for source in source_commands if source["words"][0] == name]
            if len(alike) == 1 and alike[0]["reason"]:
                reasons[index] = alike[0]
            continue
        raw_key = exception_key(command["words"], command["text"])
        found = []
        for key, source in keyed:
            if key[0] != raw_key[0] or key[1] != raw_key[1]:
                continue
            if name != "set_case_analysis" and key[2] != raw_key[2]:
                continue
            if key[-1] is not None and key[-1] != raw_key[-1]:
                continue
            found.append(source)
        if len(found) != 1:
            fail(f"{len(found)} source commands match '{command['text'][:90]}'")
        source = found[0]
        if not source["reason"] and name in EXCEPTIONS:
            fail(f"{source['file']}:{source['line']} has no reason above it")
        reasons[index] = source
    return reasons


# TIMER'S VIEW
def read_raw(path):
    commands = []
    pending = []
    for line in Path(path).read_text().splitlines():
        if not pending and (not line.strip() or line.startswith("#")):
            continue
        pending.append(line)
        if line.endswith("\\"):
            continue
        text = "\n".join(pending)
        commands.append({"text": text, "words": text.replace("\\\n", " ").split()})
        pending = []
    if pending:
        fail(f"{path} ends inside a command")
    return commands


def read_facts(path):
    clocks, references, units = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "reference":
            references[fields[1]] = {"pin": fields[2], "arrival": float(fields[3]),
                                     "mean": float(fields[4]), "registers": int(fields[5])}
        elif fields[0] == "units":
            units[fields[1]] = float(fields[2])
        else:
            fail(f"{path}: unknown line '{line}'")
    if any(abs(units.get(kind, 0.0) - 1.0) > 1e-6 for kind in ("time", "capacitance")):
        fail(f"{path}: the session's units are not ps and fF ({units})")
    return clocks, references


def delay_clock(words):
    clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", " ".join(words))
    return clock.group(1) if clock else ""


def share(value, period):
    return f"{value:g} ps ({100.0 * value / period:.3g}% of the period)" if value else "0 ps"


def budget_summary(commands, period):
    maxima, minima = {}, {}
    for command in commands:
        words = command["words"]
        value = float(words[1])
        if "-max" in words or "-min" not in words:
            maxima[value] = maxima.get(value, 0) + 1
        if "-min" in words or "-max" not in words:
            minima[value] = minima.get(value, 0) + 1
    parts = [f"{share(value, period)} at {count} ports" if count > 1 else f"{share(value, period)} at 1 port"
             for value, count in sorted(maxima.items(), reverse=True)]
    lows = ", ".join(f"{value:g} ps" for value in sorted(minima))
    return f"max {', '.join(parts)}; min {lows}"


# HAND-OFF SDC
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--model-output")
    args = parser.parse_args()

    source_commands, calls = [], []
    read_source(args.source, source_commands, calls, set())
    raw = read_raw(args.raw)
    clocks, references = read_facts(args.facts)
    reasons = reasons_for(raw, source_commands)
    process = {"slow": "SS", "fast": "FF"}[args.corner]
    other = {"slow": "fast", "fast": "slow"}[args.corner]

    groups = {"clock": {}, "derate": [], "mode": [], "electrical": [], "delay": {}, "exception": []}
    design = None
    for index, command in enumerate(raw):
        name = command["words"][0]
        if name == "current_design":
            design = command
        elif name in CLOCK_COMMANDS:
            clock = re.search(r"(?:-name (\S+)|\{(\S+)\}\]?$|(\S+)$)", command["text"])
            label = next(part for part in clock.groups() if part)
            groups["clock"].setdefault(label.strip("{}[]"), []).append(index)
        elif name == "set_timing_derate":
            groups["derate"].append(index)
        elif name == "set_case_analysis":
            groups["mode"].append(index)
        elif name in ELECTRICAL:
            groups["electrical"].append(index)
        elif name in PORT_DELAYS:
            groups["delay"].setdefault((delay_clock(command["words"]), name), []).append(index)
        elif name in EXCEPTIONS:
            groups["exception"].append(index)
        else:
            fail(f"the timer's view holds '{name}', which this script does not place")
    if design is None or design["words"][1] != args.level:
        fail(f"the timer's view is not of {args.level}")
    for clock in groups["clock"]:
        if clock not in clocks:
            fail(f"clock command for '{clock}', which the session does not list")

    out = []
    entry = Path(args.source).as_posix()
    out.append(f"# Hand-off constraints of {args.level}, {args.mode} mode, {args.revision} revision, "
               f"{process} corner.")
    out.extend(comment(f"Generated by flow/handoff/standalone_sdc.py (make handoff) from write_sdc of an "
                       f"OpenROAD session that read {entry} on the routed database, with the {process} "
                       f"corner alone and the hand-off extraction. It sources no other file. Times are in ps "
                       f"and capacitances in fF. Reasons are those written in the project's SDC."))
    mean_calls = [call for call in calls if call[0] == "at_mean_arrival"]
    if mean_calls:
        out.append("#")
        out.append("# COMPUTED VALUES")
        out.append("# The project's SDC counts each port budget from the register nearest the mean")
        out.append(f"# clock arrival, which at_mean_arrival of {LIBRARY} picks on the")
        out.append(f"# routed layout. Picked at {process}, each register and its clock arrival, the middle")
        out.append("# of early and late, are:")
        for clock in sorted({call[4] for call in mean_calls}):
            if clock not in references:
                fail(f"at_mean_arrival {clock} is called, and the session recorded no register for it")
            reference = references[clock]
            out.append(f"#   {clock}: {reference['pin']}, {reference['arrival']:.2f} ps, against a mean of "
                       f"{reference['mean']:.2f} ps over {reference['registers']} registers")
            for call in mean_calls:
                if call[4] == clock:
                    out.append(f"#     ({call[1]} line {call[2]}: {call[3]})")
        out.append(f"# The {other} corner picks its own, in the {other} file of this mode.")
    out.append("")
    out.append("set_units -time ps -capacitance fF")
    out.append(design["text"])
    out.append("")
    out.append("# The early and late derates need on-chip variation analysis, as in sign-off.")
    out.append("set_operating_conditions -analysis_type on_chip_variation")

    told = set()

    def emit(index, every=False):
        source = reasons.get(index)
        if source is not None and source["reason"] and (every or source["reason"] not in told):
            out.extend(comment(f"{source['reason']} ({source['file']} line {source['line']})"))
            told.add(source["reason"])
        out.append(raw[index]["text"])

    for clock, indexes in groups["clock"].items():
        out.append("")
        out.append(f"# CLOCK {clock.upper()}")
        if any(raw[index]["words"][0] == "set_propagated_clock" for index in indexes):
            out.append("# The routed block is timed with propagated clocks.")
        margins = []
        for index in indexes:
            words = raw[index]["words"]
            if words[0] == "set_clock_uncertainty" and clock in clocks:
                value = float(words[-2])
                if "-hold" in words:
                    margins.append(f"hold {value:g} ps")
                else:
                    margins.append(f"setup {share(value, clocks[clock])}")
        if margins:
            out.extend(comment(f"Uncertainty: {', '.join(margins)}."))
        for index in indexes:
            emit(index)
    for title, key in (("DERATES", "derate"), ("MODE", "mode"), ("PORT ELECTRICAL", "electrical")):
        if groups[key]:
            out.append("")
            out.append(f"# {title}")
            for index in groups[key]:
                emit(index)
    for (clock, name), indexes in sorted(groups["delay"].items()):
        kind = "INPUTS" if name == "set_input_delay" else "OUTPUTS"
        out.append("")
        out.append(f"# {kind} ON {clock.upper()}" if clock else f"# {kind} WITHOUT A CLOCK")
        if clock in clocks:
            out.extend(comment(budget_summary([raw[index] for index in indexes], clocks[clock])))
        if clock in references and any("-reference_pin" in raw[index]["text"] for index in indexes):
            out.extend(comment(f"Budgets with a reference pin count from the clock's arrival at "
                               f"{references[clock]['pin']}."))
        for index in indexes:
            out.append(raw[index]["text"])
    if groups["exception"]:
        out.append("")
        out.append("# EXCEPTIONS")
        for index in groups["exception"]:
            emit(index, every=True)
    text = "\n".join(out) + "\n"
    # Nothing of the sign-off library or of Tcl variables may be left.
    leftover = re.compile(r"^source\s|/opt/|at_mean_arrival|mean_clock_arrival|(^|\s)(\{\*\})?\$\w")
    for line in text.splitlines():
        if not line.startswith("#") and leftover.search(line):
            fail(f"the hand-off SDC still holds '{line[:80]}'")
    Path(args.output).write_text(text)
    if args.model_output:
        model = [line for line in text.splitlines() if not line.startswith("set_driving_cell")]
        Path(args.model_output).write_text("\n".join(model) + "\n")


if __name__ == "__main__":
    main()
