#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from common import finish


def fail(message):
    sys.exit(f"lef_check: {message}")


def read_abstract(path, macro):
    size = None
    pins = defaultdict(list)
    obstructions = defaultdict(list)
    section = None
    pin = None
    layer = None
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[pin].append((layer, box))
            elif section == "obs":
                obstructions[layer].append(box)
            else:
                fail(f"a rectangle outside a pin or the obstructions: {line.strip()}")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section, pin = None, None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
    if size is None:
        fail(f"{path} has no macro {macro} with a size")
    return size, pins, obstructions


def covered_area(boxes, window):
    # Union area of the boxes inside the window, on a grid of their own edges.
    left, bottom, right, top = window
    clipped = [(max(b[0], left), max(b[1], bottom), min(b[2], right), min(b[3], top)) for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({value for b in clipped for value in (b[0], b[2])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= x0 and b[2] >= x1)
        height, low, high = 0.0, None, None
        for y0, y1 in spans:
            if high is None or y0 > high:
                if high is not None:
                    height += high - low
                low, high = y0, y1
            else:
                high = max(high, y1)
        if high is not None:
            height += high - low
        area += (x1 - x0) * height
    return area


def edge_of(box, size):
    width, height = size
    for name, touches in (("west", box[0] == 0), ("east", box[2] == width),
                          ("south", box[1] == 0), ("north", box[3] == height)):
        if touches:
            return name
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    size, pins, obstructions = read_abstract(args.lef, args.macro)
    width, height = size
    keepout = (width - args.keepout, height - args.keepout, width, height)
    keepout_area = args.keepout * args.keepout
    faults = []
    lines = [f"Abstract {Path(args.lef).name}: macro {args.macro}, {width:g} x {height:g} um", ""]

    lines.append("Pins by layer and edge")
    counts = Counter()
    for name, shapes in pins.items():
        for layer, box in shapes:
            counts[(layer, edge_of(box, size))] += 1
            overlap = (min(box[2], keepout[2]) - max(box[0], keepout[0]),
                       min(box[3], keepout[3]) - max(box[1], keepout[1]))
            if overlap[0] > 0 and overlap[1] > 0:
                faults.append(f"pin {name} has a shape on {layer} inside the keep-out")
    lines.append(f"  {len(pins)} pins, {sum(counts.values())} shapes")
    for (layer, edge), count in sorted(counts.items()):
        lines.append(f"  {layer:<4} {edge:<7} {count}")
    lines.append("")

    lines.append("Obstructions")
    for layer, boxes in sorted(obstructions.items()):
        whole = covered_area(boxes, (0, 0, width, height)) / (width * height)
        lines.append(f"  {layer:<6} {len(boxes)} rectangles, {100 * whole:.1f}% of the outline")
    lines.append("")

    lines.append(f"Keep-out {args.keepout:g} x {args.keepout:g} um at the north-east corner "
                 f"({keepout[0]:g} {keepout[1]:g} {keepout[2]:g} {keepout[3]:g})")
    for layer in args.layers:
        share = covered_area(obstructions.get(layer, []), keepout) / keepout_area
        lines.append(f"  {layer:<4} obstructed {100 * share:.1f}%")
        if share < 1 - 1e-9:
            faults.append(f"the keep-out is {100 * share:.1f}% obstructed on {layer}")
    lines.append("")
    finish(args.report, lines, faults, "PASS: the keep-out is obstructed on every layer named, and no pin enters it")


if __name__ == "__main__":
    main()
