#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = ("sized", "Vt swapped", "added", "removed", "moved")


class Unreadable(Exception):
    pass


# DATABASE
# OpenROAD's own Python reads the database, and this script runs there with
# --dump to list one instance a line. The END line carries the count, so that
# a listing cut short is never compared.
def dump_instances(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"no block in {path}", file=sys.stderr)
        return 1
    print(f"BLOCK {block.getName()}")
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getLocation()
        kind = "BLOCK" if master.isBlock() else master.getType()
        print(f"INST {inst.getName()} {master.getName()} {kind} {x} {y} {inst.getOrient()}")
        count += 1
    print(f"END {count}")
    return 0


def database_listing(path, openroad, timeout):
    command = [openroad, "-python", "-no_init", "-exit", "-threads", "1", __file__, "--dump", path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"cannot run {openroad} on {path}: {error}")
    if result.returncode != 0:
        messages = [line.strip() for line in result.stderr.splitlines()
                    if line.strip() and not re.match(r"\d+# |Stack trace|Signal \d+", line.strip())]
        raise Unreadable(f"{openroad} exit {result.returncode} on {path}: {' '.join(messages)[-300:] or 'no message'}")
    return result.stdout.splitlines()


# LISTING
# A listing file holds the same lines as a database dump, with # comments.
# Tool messages are passed over only in a dump.
def parse_listing(lines, source, strict):
    design = None
    instances = {}
    end = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or (strict and fields[0].startswith("#")):
            continue
        if fields[0] == "BLOCK" and len(fields) == 2:
            design = fields[1]
        elif fields[0] == "INST" and len(fields) == 7 and re.fullmatch(r"-?\d+", fields[4]) \
                and re.fullmatch(r"-?\d+", fields[5]):
            name, master, kind, x, y, orient = fields[1:]
            if name in instances:
                raise Unreadable(f"{source}:{number}: instance {name} listed twice")
            instances[name] = (master, kind, int(x), int(y), orient)
        elif fields[0] == "END" and len(fields) == 2 and fields[1].isdigit():
            end = int(fields[1])
        elif strict or fields[0] in ("BLOCK", "INST", "END"):
            raise Unreadable(f"{source}:{number}: unparsed line: {line.strip()}")
    if design is None:
        raise Unreadable(f"{source}: no block")
    if end is None or end != len(instances):
        raise Unreadable(f"{source}: listing ends after {len(instances)} instances"
                         + (f", {end} announced" if end is not None else ", without its END line"))
    return design, instances


def read_level(path, openroad, timeout):
    if not Path(path).is_file():
        raise Unreadable(f"no database {path}")
    if path.endswith(".odb"):
        return parse_listing(database_listing(path, openroad, timeout), path, strict=False)
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    return parse_listing(lines, path, strict=True)


# CLASSES
def is_standard(master, kind):
    return kind.startswith("CORE") and kind not in PHYSICAL_TYPES and not PHYSICAL_NAMES.match(master)


def split(instances):
    standard = {}
    others = Counter()
    for name, (master, kind, x, y, orient) in instances.items():
        if is_standard(master, kind):
            standard[name] = (master, x, y, orient)
        elif kind == "CORE_WELLTAP" or master.startswith("TAPCELL"):
            others["taps"] += 1
        elif kind in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master):
            others["fill and decap"] += 1
        elif kind == "BLOCK":
            others["macros and banks"] += 1
        else:
            others[kind] += 1
    return standard, others


def change_of(base, eco):
    if base[0] != eco[0]:
        base_cell = CELL.match(base[0])
        eco_cell = CELL.match(eco[0])
        if base_cell and eco_cell and base_cell.group(1) == eco_cell.group(1):
            return "Vt swapped"
        return "sized"
    if base[1:] != eco[1:]:
        return "moved"
    return None


# COUNT
def main():
    parser = argparse.ArgumentParser(
        description="Count the standard cells that an ECO sized, Vt-swapped, added, removed or moved.")
    parser.add_argument("frozen", help="frozen .odb, or an instance listing")
    parser.add_argument("eco", nargs="?", help="ECO .odb, or an instance listing")
    parser.add_argument("--limit", type=float, help="largest share of the frozen standard cells, in percent")
    parser.add_argument("--design", help="design that both databases must hold")
    parser.add_argument("--changes", help="file for one line per changed instance")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--dump", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        return dump_instances(args.frozen)
    if args.eco is None or args.limit is None:
        parser.error("the frozen and the ECO inputs and --limit are required")

    label = args.design or "ECO"
    try:
        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(read_level, path, args.openroad, args.timeout) for path in (args.frozen, args.eco)]
            (frozen_design, frozen), (eco_design, eco) = [job.result() for job in jobs]
        for design, path in ((frozen_design, args.frozen), (eco_design, args.eco)):
            if args.design and design != args.design:
                raise Unreadable(f"{path} holds design {design}, not {args.design}")
        if frozen_design != eco_design:
            raise Unreadable(f"{args.frozen} holds {frozen_design} and {args.eco} holds {eco_design}")
    except Unreadable as error:
        print(f"ECOCOUNT {label} cannot read: {error}")
        print(f"ECOCOUNT {label} FAIL")
        return 2

    label = frozen_design
    frozen_cells, frozen_others = split(frozen)
    eco_cells, eco_others = split(eco)
    if not frozen_cells:
        print(f"ECOCOUNT {label} no standard cells in {args.frozen}")
        print(f"ECOCOUNT {label} FAIL")
        return 2

    changes = []
    for name, base in frozen_cells.items():
        if name not in eco_cells:
            changes.append(("removed", name, base[0], "-"))
            continue
        kind = change_of(base, eco_cells[name])
        if kind:
            changes.append((kind, name, base[0], eco_cells[name][0]))
    for name, cell in eco_cells.items():
        if name not in frozen_cells:
            changes.append(("added", name, "-", cell[0]))
    counts = Counter(kind for kind, *_ in changes)

    if args.changes:
        with open(args.changes, "w") as listing:
            for change in sorted(changes):
                listing.write(" ".join(change) + "\n")

    print(f"ECOCOUNT {label} frozen {args.frozen}, ECO {args.eco}")
    for kind in KINDS:
        print(f"ECOCOUNT {label:12s} {kind:11s} {counts[kind]:6d}")
    for title, others in (("frozen", frozen_others), ("ECO", eco_others)):
        print(f"ECOCOUNT {label:12s} not counted in the {title}: "
              + (", ".join(f"{kind} {count}" for kind, count in sorted(others.items())) or "none"))
    changed = len(changes)
    share = 100.0 * changed / len(frozen_cells)
    verdict = "PASS" if changed * 100 <= args.limit * len(frozen_cells) else "FAIL"
    print(f"ECOCOUNT {label} {changed} of {len(frozen_cells)} standard cells changed ({share:.2f}%), "
          f"limit {args.limit:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
