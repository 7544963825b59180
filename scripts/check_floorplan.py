#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EPSILON = 0.001


class Unreadable(Exception):
    pass


# GEOMETRY
def width(box):
    return box[2] - box[0]


def height(box):
    return box[3] - box[1]


def contains(outer, inner):
    return (outer[0] <= inner[0] + EPSILON and outer[1] <= inner[1] + EPSILON
            and outer[2] >= inner[2] - EPSILON and outer[3] >= inner[3] - EPSILON)


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON
            and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def edges(box, die):
    touched = set()
    if box[0] <= die[0] + EPSILON:
        touched.add("west")
    if box[2] >= die[2] - EPSILON:
        touched.add("east")
    if box[1] <= die[1] + EPSILON:
        touched.add("south")
    if box[3] >= die[3] - EPSILON:
        touched.add("north")
    return touched


def level_of(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    if not match:
        raise Unreadable(f"layer {layer!r} is not a metal layer")
    return int(match.group(1))


def northeast_square(die, size):
    return [die[2] - size, die[3] - size, die[2], die[3]]


# FLOW SETTINGS
def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def routing_layer_settings(patterns):
    files = []
    for pattern in patterns:
        files += sorted(glob.glob(str(ROOT / pattern)))
    if not files:
        raise Unreadable(f"no flow files match {', '.join(patterns)}")
    found = {}
    for name in files:
        text = read_text(Path(name))
        # A range whose top is a variable (M2-$::env(...)) names no layer here.
        for match in re.finditer(r"set_routing_layers\b[^\n]*?-signal\s+(?:M\d+-)?(M\d+)\b(?!-)", text):
            found.setdefault(match.group(1), []).append(Path(name).relative_to(ROOT).as_posix())
        for match in re.finditer(r"MAX_ROUTING_LAYER\)?\s*(?:[:?]?=\s*|\s+)(M\d+)\b", text):
            found.setdefault(match.group(1), []).append(Path(name).relative_to(ROOT).as_posix())
    return found


# The floorplan script builds its macro row from a list of five SRAMs and
# places them with a list of orientations in the same order. Both lists are
# read here, so that a change of either in the flow is seen.
def sram_orientation_settings(path):
    text = read_text(path)
    orients = re.findall(r"^\s*set\s+orients\s+\{([^}]*)\}", text, re.MULTILINE)
    if len(orients) != 1:
        raise Unreadable(f"{path.name} has {len(orients)} 'set orients' lines, expected 1")
    rows = re.findall(r"^\s*set\s+row_order\s+\[list\s+((?:[^\n]|\\\n)*?)\]\s*$", text, re.MULTILINE)
    if len(rows) != 1:
        raise Unreadable(f"{path.name} has {len(rows)} 'set row_order' lines, expected 1")
    if not re.search(r"foreach\s+name\s+\$row_order\s+orient\s+\$orients\b", text):
        raise Unreadable(f"{path.name} does not place $row_order with $orients")
    roles = []
    for item in re.findall(r"\[([^\[\]]+)\]", rows[0]):
        key = re.fullmatch(r"dict get \$key_srams (\d+)", item.strip())
        if key:
            roles.append(f"key{key.group(1)}")
        elif re.fullmatch(r"lindex \$digest 0", item.strip()):
            roles.append("digest")
        else:
            raise Unreadable(f"{path.name}: cannot read row entry [{item}]")
    orients = orients[0].split()
    if len(roles) != 5 or len(orients) != len(roles):
        raise Unreadable(f"{path.name}: {len(roles)} SRAMs in the row and {len(orients)} orientations")
    return dict(zip(roles, orients))


def flow_settings(level, targets):
    settings = {}
    try:
        settings["max_routing_layer"] = routing_layer_settings(targets["settings"]["flow"])
    except Unreadable as error:
        settings["max_routing_layer_error"] = str(error)
    if level == "emt_bank":
        try:
            settings["sram_orientations"] = sram_orientation_settings(ROOT / targets["settings"]["floorplan"])
        except Unreadable as error:
            settings["sram_orientations_error"] = str(error)
    return settings


def settings_value(settings, key):
    if f"{key}_error" in settings:
        raise Unreadable(settings[f"{key}_error"])
    if key not in settings:
        raise Unreadable(f"the settings have no {key}")
    return settings[key]


# RULES OF BOTH LEVELS
def rule_design(level, facts, targets, settings):
    return facts["design"] == level, f"design {facts['design']}, database {facts['odb']}"


def rule_placed(level, facts, targets, settings):
    unplaced = facts["cells"]["unplaced"]
    names = ", ".join(facts["cells"]["unplaced_names"][:3])
    return unplaced == 0, f"{unplaced} instances unplaced" + (f" ({names})" if names else "")


def rule_taps(level, facts, targets, settings):
    taps = facts["taps"]
    limit = targets["taps"]["max_distance_um"]
    ok = (taps["worst_distance_um"] <= limit and taps["cells_off_rows"] == 0
          and taps["cells_without_tap"] == 0 and taps["count"] > 0)
    return ok, (f"worst {taps['worst_distance_um']:.2f} um ({taps['worst_cell']}), limit {limit:.0f} um, "
                f"{taps['cells_off_rows']} cells off rows, {taps['cells_without_tap']} in rows without taps")


def rule_supply_pins(level, facts, targets, settings):
    layer = targets["supply_pins"]["layer"]
    supplies = [pin for pin in facts["pins"] if pin["use"] in ("POWER", "GROUND")]
    faults = []
    if not any(pin["use"] == "POWER" for pin in supplies) or not any(pin["use"] == "GROUND" for pin in supplies):
        faults.append("a power and a ground pin are needed")
    for pin in supplies:
        if not pin["boxes"]:
            faults.append(f"{pin['name']} has no shape")
        layers = sorted({box["layer"] for box in pin["boxes"]})
        if any(name != layer for name in layers):
            faults.append(f"{pin['name']} on {', '.join(layers)}")
    shapes = sum(len(pin["boxes"]) for pin in supplies)
    return not faults, f"{len(supplies)} supply pins, {shapes} shapes, on {layer}" + (": " + "; ".join(faults[:3]) if faults else "")


def rule_routing_layer(level, facts, targets, settings):
    limit = targets["routing_layer"]["max_layer"]
    declared = settings_value(settings, "max_routing_layer")
    faults = []
    if not declared:
        faults.append("the flow sets no maximum routing layer")
    elif set(declared) != {limit}:
        faults.append("the flow sets " + ", ".join(f"{layer} in {' '.join(sorted(set(files)))}" for layer, files in declared.items()))
    routing = facts["routing"]
    if routing["block_max_layer"] and routing["block_max_layer"] != limit:
        faults.append(f"the database sets {routing['block_max_layer']}")
    pin_layers = [box["layer"] for pin in facts["pins"] for box in pin["boxes"]]
    pin_top = max(pin_layers, key=level_of) if pin_layers else None
    used = {"pins": pin_top, "supply": routing["supply_top_layer"], "signal wires": routing["signal_top_layer"]}
    for what, layer in used.items():
        if layer and level_of(layer) > level_of(limit):
            faults.append(f"{what} reach {layer}")
    figure = (f"flow {'/'.join(sorted(declared)) if declared else 'none'}, database {routing['block_max_layer'] or 'unset'}, "
              + ", ".join(f"{what} {layer or 'none'}" for what, layer in used.items()) + f", limit {limit}")
    return not faults, figure + (": " + "; ".join(faults) if faults else "")


def chain_index(port):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port or "")
    return int(match.group(1)) if match else None


def rule_scan_chains(level, facts, targets, settings):
    scan = facts["scan"]
    wanted = targets["scan_chains"]["chains"]
    faults = []
    complete = 0
    for chain in scan["chains"]:
        if chain["fault"]:
            faults.append(f"{chain['input']}: {chain['fault']}")
        elif chain_index(chain["output"]) != chain_index(chain["input"]):
            faults.append(f"{chain['input']} ends at {chain['output']}")
        elif chain["flops"] == 0 and not chain["blocks"]:
            faults.append(f"{chain['input']} has no flop")
        else:
            complete += 1
    if len(scan["chains"]) != wanted:
        faults.append(f"{len(scan['chains'])} scan inputs")
    if scan["chained_flops"] != scan["scan_flops"]:
        faults.append(f"{scan['scan_flops'] - scan['chained_flops']} scan flops on no chain")
    if scan["other_registers"]:
        faults.append(f"{scan['other_registers']} registers without scan")
    lengths = [chain["flops"] for chain in scan["chains"] if not chain["blocks"]]
    figure = (f"{complete} of {wanted} chains complete, {scan['chained_flops']} of {scan['scan_flops']} scan flops chained"
              + (f", {min(lengths)} to {max(lengths)} flops in a chain of this level" if lengths else ""))
    return complete == wanted and not faults, figure + (": " + "; ".join(faults[:3]) if faults else "")


# BANK RULES
def rule_utilization(level, facts, targets, settings):
    target = targets["utilization"]
    if settings.get("routed"):
        return None, ("not judged on a routed database, whose tree, repair and fill cells the "
                      "floorplan target leaves out; it is judged on the placed base, and the ECO's "
                      "added cells are held to their own limit by the changed-cell count")
    used = facts["cells"]["area_um2"] + facts["taps"]["area_um2"] + facts["macro_area_um2"]
    core = width(facts["core"]) * height(facts["core"])
    percent = 100.0 * used / core
    ok = abs(percent - target["target_pct"]) <= target["tolerance_pct"]
    return ok, f"{percent:.2f}% ({used:.0f} of {core:.0f} um2), target {target['target_pct']:g} +-{target['tolerance_pct']:g}"


# The bank is portrait and judged as height over width, the top is
# landscape and judged as width over height.
def aspect_rule(name, box_key):
    def rule(level, facts, targets, settings):
        box = facts[box_key]
        target = targets[name]
        ratio = target.get("ratio", "height/width")
        if ratio == "height/width":
            aspect = height(box) / width(box)
        elif ratio == "width/height":
            aspect = width(box) / height(box)
        else:
            raise Unreadable(f"{name}: unknown ratio {ratio!r}")
        ok = abs(aspect - target["target"]) <= target["tolerance"]
        return ok, f"{width(box):.3f} x {height(box):.3f} um, {ratio} {aspect:.3f}, target {target['target']:g} +-{target['tolerance']:g}"
    return rule


def sram_roles(facts, targets):
    target = targets["sram_row"]
    roles = {}
    for macro in facts["macros"]:
        if macro["master"] == target["digest_master"]:
            role = "digest"
        elif macro["master"] == target["key_master"]:
            match = re.search(r"g_way\\?\[(\d+)\\?\]", macro["name"])
            role = f"key{match.group(1)}" if match else f"key? {macro['name']}"
        else:
            continue
        if role in roles:
            role = f"{role} (again) {macro['name']}"
        roles[role] = macro
    return roles


def rule_sram_row(level, facts, targets, settings):
    target = targets["sram_row"]
    roles = sram_roles(facts, targets)
    wanted = {"digest"} | {f"key{way}" for way in range(target["keys"])}
    faults = []
    if set(roles) != wanted:
        faults.append("SRAMs found: " + ", ".join(sorted(roles)))
    core = facts["core"]
    gaps = {role: macro["box"][1] - core[1] for role, macro in roles.items()}
    for role, gap in sorted(gaps.items()):
        if gap < -EPSILON or gap > target["south_gap_max_um"] + EPSILON:
            faults.append(f"{role} {gap:.3f} um above the core's south edge")
        if not contains(core, roles[role]["box"]):
            faults.append(f"{role} outside the core")
    figure = f"{len(roles)} SRAMs, south edges {max(gaps.values(), default=0):.3f} um or less above the core, limit {target['south_gap_max_um']:g} um"
    return not faults, figure + (": " + "; ".join(faults[:3]) if faults else "")


def rule_sram_order(level, facts, targets, settings):
    roles = sram_roles(facts, targets)
    order = [role for role, macro in sorted(roles.items(), key=lambda item: item[1]["box"][0])]
    boxes = [roles[role]["box"] for role in order]
    apart = all(first[2] <= second[0] + EPSILON for first, second in zip(boxes, boxes[1:]))
    wanted = targets["sram_order"]["west_to_east"]
    return order == wanted and apart, f"west to east {' '.join(order)}" + ("" if apart else ", overlapping")


def rule_sram_orientation(level, facts, targets, settings):
    declared = settings_value(settings, "sram_orientations")
    roles = sram_roles(facts, targets)
    faults = [f"{role} {roles[role]['orient'] if role in roles else 'missing'}, flow {orient}"
              for role, orient in declared.items() if role not in roles or roles[role]["orient"] != orient]
    figure = " ".join(f"{role} {roles[role]['orient'] if role in roles else '-'}" for role in declared)
    return not faults, figure + (": " + "; ".join(faults) if faults else ", as the flow declares")


def rule_signal_pins(level, facts, targets, settings):
    target = targets["signal_pins"]
    signals = [pin for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")]
    faults = []
    wrong = set()
    for pin in signals:
        if not pin["boxes"]:
            faults.append(f"{pin['name']} has no shape")
            wrong.add(pin["name"])
        for box in pin["boxes"]:
            if box["layer"] != target["layer"]:
                faults.append(f"{pin['name']} on {box['layer']}")
                wrong.add(pin["name"])
            if target["edge"] not in edges(box["box"], facts["die"]):
                faults.append(f"{pin['name']} off the {target['edge']} edge")
                wrong.add(pin["name"])
    figure = f"{len(signals) - len(wrong)} of {len(signals)} on the {target['edge']} edge on {target['layer']}"
    return bool(signals) and not faults, figure + (": " + "; ".join(faults[:3]) if faults else "")


# TOP RULES
def banks_of(facts, targets):
    target = targets["bank_grid"]
    banks = {macro["name"]: macro for macro in facts["macros"] if macro["master"] == target["master"]}
    columns = []
    for column in range(target["columns"]):
        south = banks.get(f"u_bank{2 * column}")
        north = banks.get(f"u_bank{2 * column + 1}")
        if south is None or north is None:
            raise Unreadable(f"u_bank{2 * column} or u_bank{2 * column + 1} is missing")
        columns.append((south, north))
    return banks, columns


def rule_bank_grid(level, facts, targets, settings):
    target = targets["bank_grid"]
    banks, columns = banks_of(facts, targets)
    faults = []
    if len(banks) != 2 * target["columns"]:
        faults.append(f"{len(banks)} banks")
    for column, (south, north) in enumerate(columns):
        if abs(south["box"][0] - north["box"][0]) > EPSILON:
            faults.append(f"column {column} is split")
        if south["orient"] != target["south_orient"]:
            faults.append(f"{south['name']} is {south['orient']}")
        if north["orient"] != target["north_orient"]:
            faults.append(f"{north['name']} is {north['orient']}")
        if north["box"][1] < south["box"][3] - EPSILON:
            faults.append(f"{north['name']} is not above {south['name']}")
    for row in (0, 1):
        if len({round(pair[row]["box"][1], 3) for pair in columns}) != 1:
            faults.append(f"the {'north' if row else 'south'} row is not level")
    lefts = [south["box"][0] for south, north in columns]
    if lefts != sorted(lefts):
        faults.append("columns are not in order from the west")
    figure = f"{len(banks)} banks, columns at x " + ", ".join(f"{left:.3f}" for left in lefts)
    return not faults, figure + (": " + "; ".join(faults[:3]) if faults else "")


def rule_channels(level, facts, targets, settings):
    limit = targets["channels"]["max_um"]
    banks, columns = banks_of(facts, targets)
    gaps = []
    for row in (0, 1):
        for west, east in zip(columns, columns[1:]):
            gaps.append(east[row]["box"][0] - west[row]["box"][2])
    ok = all(EPSILON < gap <= limit + EPSILON for gap in gaps)
    return ok, f"column gaps {min(gaps):.3f} to {max(gaps):.3f} um, limit {limit:g} um"


def rule_spine(level, facts, targets, settings):
    limit = targets["spine"]["max_um"]
    banks, columns = banks_of(facts, targets)
    gaps = [north["box"][1] - south["box"][3] for south, north in columns]
    ok = all(EPSILON < gap <= limit + EPSILON for gap in gaps)
    return ok, f"spine {min(gaps):.3f} to {max(gaps):.3f} um high, limit {limit:g} um"


def rule_keepout_routing(level, facts, targets, settings):
    target = targets["keepout_routing"]
    square = northeast_square(facts["die"], target["size_um"])
    missing = [layer for layer in target["layers"]
               if not any(item["layer"] == layer and contains(item["box"], square) for item in facts["obstructions"])]
    crossing = [pin["name"] for pin in facts["pins"] for box in pin["boxes"] if overlaps(box["box"], square)]
    faults = []
    if missing:
        faults.append("no obstruction on " + ", ".join(missing))
    if crossing:
        faults.append("pins inside: " + ", ".join(crossing[:3]))
    figure = f"{target['size_um']:g} x {target['size_um']:g} um obstructed on {len(target['layers']) - len(missing)} of {len(target['layers'])} layers"
    return not faults, figure + (": " + "; ".join(faults) if faults else "")


def rule_keepout_placement(level, facts, targets, settings):
    size = targets["keepout_placement"]["size_um"]
    square = northeast_square(facts["die"], size)
    blocked = any(not item["soft"] and item["max_density"] == 0 and contains(item["box"], square)
                  for item in facts["blockages"])
    clear = facts["northeast_clear_um"]
    faults = []
    if not blocked:
        faults.append("no hard placement blockage covers it")
    if clear < size - EPSILON:
        faults.append("an instance lies inside")
    return not faults, f"corner free of instances for {clear:.3f} um, needed {size:g} um" + (": " + "; ".join(faults) if faults else "")


def pin_side_rule(name):
    def rule(level, facts, targets, settings):
        target = targets[name]
        group = [pin for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")
                 and any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in target["patterns"])]
        wrong = [pin["name"] for pin in group
                 if not pin["boxes"] or any(target["edge"] not in edges(box["box"], facts["die"]) for box in pin["boxes"])]
        figure = f"{len(group) - len(wrong)} of {len(group)} on the {target['edge']} edge"
        if name == "lookup_pins" and group and not wrong:
            heights = [(box["box"][1] + box["box"][3]) / 2 for pin in group for box in pin["boxes"]]
            figure += f", y {min(heights):.1f} to {max(heights):.1f} um"
        if name == "south_pins":
            patterns = targets["lookup_pins"]["patterns"] + target["patterns"]
            strays = [pin["name"] for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")
                      and not any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]
            if strays:
                wrong += [f"{stray} (no side given)" for stray in strays]
        return bool(group) and not wrong, figure + (": " + ", ".join(wrong[:3]) if wrong else "")
    return rule


def rule_bank_chains(level, facts, targets, settings):
    target = targets["bank_chains"]
    by_input = {chain_index(chain["input"]): chain for chain in facts["scan"]["chains"]}
    faults = []
    for index in range(target["bank_chains"]):
        bank, chain = divmod(index, target["chains_per_bank"])
        wanted = [f"u_bank{bank}/scan_in[{chain}]"]
        found = by_input.get(index)
        if found is None:
            faults.append(f"scan_in[{index}] missing")
        elif found["blocks"] != wanted or found["flops"] != 0:
            faults.append(f"scan_in[{index}] runs through {' '.join(found['blocks']) or 'no bank'}")
    top = [chain for chain in facts["scan"]["chains"] if (chain_index(chain["input"]) or 0) >= target["bank_chains"]]
    if any(chain["blocks"] for chain in top):
        faults.append("a top chain enters a bank")
    mapped = target["bank_chains"] - len([fault for fault in faults if fault.startswith("scan_in")])
    return not faults, f"{mapped} of {target['bank_chains']} bank chains on chain 4*b + c" + (": " + "; ".join(faults[:3]) if faults else "")


RULES = {
    "emt_bank": [
        ("design", rule_design),
        ("placed", rule_placed),
        ("utilization", rule_utilization),
        ("die_aspect", aspect_rule("die_aspect", "die")),
        ("core_aspect", aspect_rule("core_aspect", "core")),
        ("sram_row", rule_sram_row),
        ("sram_order", rule_sram_order),
        ("sram_orientation", rule_sram_orientation),
        ("signal_pins", rule_signal_pins),
        ("supply_pins", rule_supply_pins),
        ("routing_layer", rule_routing_layer),
        ("scan_chains", rule_scan_chains),
        ("taps", rule_taps),
    ],
    "almonte_emt": [
        ("design", rule_design),
        ("placed", rule_placed),
        ("bank_grid", rule_bank_grid),
        ("channels", rule_channels),
        ("spine", rule_spine),
        ("keepout_routing", rule_keepout_routing),
        ("keepout_placement", rule_keepout_placement),
        ("lookup_pins", pin_side_rule("lookup_pins")),
        ("south_pins", pin_side_rule("south_pins")),
        ("supply_pins", rule_supply_pins),
        ("routing_layer", rule_routing_layer),
        ("scan_chains", rule_scan_chains),
        ("bank_chains", rule_bank_chains),
        ("taps", rule_taps),
        ("die_aspect", aspect_rule("die_aspect", "die")),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database's facts to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(RULES))
    parser.add_argument("--facts", required=True, help="JSON written by scripts/floorplan_facts.tcl")
    parser.add_argument("--targets", default=str(ROOT / "scripts/floorplan_targets.json"))
    parser.add_argument("--settings", help="JSON of flow settings to use instead of reading the flow")
    parser.add_argument("--routed", action="store_true", help="the database is routed (an ECO revision)")
    args = parser.parse_args()

    try:
        targets = json.loads(Path(args.targets).read_text())[args.level]
        facts = json.loads(Path(args.facts).read_text())
        if args.settings:
            settings = json.loads(Path(args.settings).read_text())
        else:
            settings = flow_settings(args.level, targets)
        settings["routed"] = args.routed
    except (OSError, ValueError, KeyError) as error:
        print(f"{args.level:12s} {'inputs':18s} cannot read: {error}  FAIL")
        print(f"{args.level} floorplan check: FAIL (inputs unreadable)")
        return 2

    failed = []
    for name, rule in RULES[args.level]:
        try:
            ok, figure = rule(args.level, facts, targets, settings)
        except Unreadable as error:
            ok, figure = False, f"cannot read: {error}"
        except (KeyError, TypeError, ValueError, IndexError, ZeroDivisionError) as error:
            ok, figure = False, f"cannot read the facts: {type(error).__name__} {error}"
        verdict = "INFO" if ok is None else "PASS" if ok else "FAIL"
        if ok is False:
            failed.append(name)
        print(f"{args.level:12s} {name:18s} {figure}  {verdict}")

    if failed:
        print(f"{args.level} floorplan check: FAIL ({', '.join(failed)})")
        return 1
    print(f"{args.level} floorplan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
