#!/usr/bin/env python3
"""Compare the routed wires of an ECO round's DEF with its base DEF.

Every clock net must keep its wires exactly, and so must every other net that
no changed cell touches, but for a net whose base wire crosses the outline of
a changed cell, which the detailed router may have to move off the new pins. A changed cell is one that was added,
removed, moved or given another master, and a net is touched where it reaches
a changed cell or where its pins changed.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def fail(message):
    sys.exit(f"ECOWIRES FAIL: {message}")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def statements(body):
    return [item.strip() for item in body.split(";\n") if item.strip()]


def read_components(text, path):
    count, body = section(text, "COMPONENTS", path)
    cells = {}
    for item in statements(body):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            fail(f"{path}: cannot read the component '{item[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    if len(cells) != count:
        fail(f"{path}: COMPONENTS gives {count}, {len(cells)} read")
    return cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail("no cell size in the LEF files given")
    return sizes


def element_box(element):
    xs = [int(point[0]) for point in element[1]]
    ys = [int(point[1]) for point in element[1]]
    return min(xs), min(ys), max(xs), max(ys)


def wire_elements(route):
    """The multiset of wire elements of a routed net: each segment or via as
    (layer, points, via), with the DEF's '*' coordinates filled in."""
    elements = Counter()
    for part in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b|\+\s*NOSHIELD\b", route)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", part.strip())
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        extras = []
        previous = None
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("()").split()
                if previous is None and "*" in values[:2]:
                    fail(f"a wire element on {layer} starts with '*'")
                x = previous[0] if values[0] == "*" else values[0]
                y = previous[1] if values[1] == "*" else values[1]
                previous = (x, y)
                points.append((x, y, *values[2:]))
            else:
                extras.append(token)
        elements[(layer, tuple(points), tuple(extras))] += 1
    return elements


def read_nets(text, path):
    count, body = section(text, "NETS", path)
    nets = {}
    for item in statements(body):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            fail(f"{path}: cannot read the net '{item[:60]}'")
        name, rest = match.groups()
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", rest, maxsplit=1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        use = re.search(r"\+\s*USE\s+(\S+)", rest)
        route_start = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", rest)
        route = rest[route_start.start():] if route_start else ""
        nets[name] = {
            "pins": pins,
            "use": use.group(1) if use else "SIGNAL",
            "wires": wire_elements(route) if route else Counter(),
        }
    if len(nets) != count:
        fail(f"{path}: NETS gives {count}, {len(nets)} read")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the changed cells' outlines")
    args = parser.parse_args()

    texts = {}
    for key in ("base", "eco"):
        path = Path(getattr(args, key))
        if not path.is_file():
            fail(f"{path}: no such file")
        texts[key] = path.read_text()
    base_cells = read_components(texts["base"], args.base)
    eco_cells = read_components(texts["eco"], args.eco)
    base_nets = read_nets(texts["base"], args.base)
    eco_nets = read_nets(texts["eco"], args.eco)

    # Fillers and taps carry no net, so only cells with signal pins count.
    connected = {instance for nets in (base_nets, eco_nets) for net in nets.values()
                 for instance, _ in net["pins"] if instance != "PIN"}
    changed_cells = {name for name in connected
                     if base_cells.get(name) != eco_cells.get(name)}
    # A net is touched where it reaches a changed cell or where its pins
    # changed (a pin swap, say).
    touched = set()
    for nets in (base_nets, eco_nets):
        for name, net in nets.items():
            if any(instance in changed_cells for instance, _ in net["pins"]):
                touched.add(name)
    for name in base_nets.keys() & eco_nets.keys():
        if sorted(base_nets[name]["pins"]) != sorted(eco_nets[name]["pins"]):
            touched.add(name)

    # Outlines of the changed cells, in database units
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", texts["eco"], re.M)
    if not units:
        fail(f"{args.eco}: no UNITS line")
    units = int(units.group(1))
    sizes = read_sizes(args.lef)
    outlines = []
    for name in changed_cells:
        for cells in (base_cells, eco_cells):
            if name in cells and cells[name][1] is not None:
                master, (x, y) = cells[name][0], cells[name][1][:2]
                if master not in sizes:
                    fail(f"no size for {master} in the LEF files")
                width, height = sizes[master]
                outlines.append((name, int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))

    def crossed_cell(net):
        for element in net["wires"]:
            x0, y0, x1, y1 = element_box(element)
            for name, cx0, cy0, cx1, cy1 in outlines:
                if x0 <= cx1 and x1 >= cx0 and y0 <= cy1 and y1 >= cy0:
                    return name
        return None

    kept = []
    crossing = []
    rerouted = []
    faults = []
    clock_total = 0
    clock_kept = 0
    for name, net in sorted(eco_nets.items()):
        base = base_nets.get(name)
        if base is None:
            continue
        same = base["wires"] == net["wires"]
        clock = "CLOCK" in (base["use"], net["use"])
        clock_total += clock
        clock_kept += clock and same
        if same:
            kept.append(name)
            continue
        rerouted.append(name)
        if clock:
            faults.append(f"clock net {name} has other wires than in the base")
        elif name not in touched:
            cell = crossed_cell(base)
            if cell:
                crossing.append(f"{name} (its base wire crosses {cell})")
            else:
                faults.append(f"net {name} has other wires than in the base and no changed cell")
    new_nets = sorted(eco_nets.keys() - base_nets.keys())
    removed_nets = sorted(base_nets.keys() - eco_nets.keys())
    touched_common = sorted(touched & eco_nets.keys() & base_nets.keys())

    lines = [
        f"ECO wires of {args.level}: {args.eco} against {args.base}",
        f"cells changed (added, removed, moved or resized): {len(changed_cells)}",
        f"nets in both: {len(kept) + len(rerouted)} ({clock_total} clock), new: {len(new_nets)}, removed: {len(removed_nets)}",
        f"nets touched (on changed cells or with other pins): {len(touched_common)} in both",
        f"wires kept: {len(kept)} nets, routed again: {len(rerouted)} nets",
        f"clock nets with the base's wires: {clock_kept} of {clock_total}",
        f"routed again on no changed cell, with a base wire across a changed cell: {len(crossing)}",
    ]
    lines += [f"  crossing: {item}" for item in crossing]
    lines += [f"  routed again: {name}" for name in rerouted]
    lines += [f"  new: {name}" for name in new_nets]
    lines += [f"  removed: {name}" for name in removed_nets]
    lines += [f"  FAULT {fault}" for fault in faults]
    verdict = "ECOWIRES PASS" if not faults else f"ECOWIRES FAIL: {len(faults)} nets"
    lines.append(verdict)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:7] + lines[-1:] + [f"  FAULT {fault}" for fault in faults[:10]]))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
