#!/usr/bin/env python3
import argparse
from pathlib import Path

import klayout.db as db

from common import finish


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--bank-gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--banks", type=int, required=True)
    parser.add_argument("--empty", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    lines = [f"GDS {Path(args.gds).name}: top cells {', '.join(tops)}, {layout.cells()} cells"]
    if tops != [args.top]:
        faults.append(f"the top cells are {tops}, not {args.top} alone")
    top = layout.cell(args.top)
    bank = layout.cell(args.bank)
    if top is None or bank is None:
        faults.append(f"no cell {args.top if top is None else args.bank}")
    else:
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == args.bank)
        lines.append(f"  {args.bank} placed {placed} times in {args.top}")
        if placed != args.banks:
            faults.append(f"{args.bank} is placed {placed} times, {args.banks} expected")

        # The merged bank must be the revision's own bank layout, shape for shape.
        own = db.Layout()
        own.read(args.bank_gds)
        own_top = own.top_cells()
        if len(own_top) != 1 or own_top[0].name != args.bank:
            faults.append(f"{args.bank_gds} is not a layout of {args.bank} alone")
        else:
            merged = shape_counts(layout, bank)
            expected = shape_counts(own, own_top[0])
            lines.append(f"  {args.bank}: {sum(merged.values())} shapes on {len(merged)} layers and "
                         f"{bank.child_instances()} instances, against {sum(expected.values())} shapes and "
                         f"{own_top[0].child_instances()} instances in {Path(args.bank_gds).name}")
            if merged != expected or bank.child_instances() != own_top[0].child_instances():
                faults.append(f"the merged {args.bank} differs from {args.bank_gds}")
        for name in args.empty:
            cell = layout.cell(name)
            if cell is not None:
                lines.append(f"  {name}: {'empty, as on the platform' if cell.is_empty() else 'holds shapes'}")
    finish(args.report, lines, faults)


if __name__ == "__main__":
    main()
