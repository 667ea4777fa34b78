#!/usr/bin/env python3
# Vt share and cell count
import argparse
import re
import sys

import netlist

FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"vt_share: {message}")
    sys.exit(2)


# List the master of every component in a DEF
def def_masters(path):
    masters = []
    declared = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "COMPONENTS":
            declared = int(words[1])
        elif declared is None:
            continue
        elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            if len(masters) != declared:
                fail(f"{path} declares {declared} components and lists {len(masters)}")
            return masters
        elif words[0] == "-" and len(words) >= 3:
            masters.append(words[2])
        elif words[0] != "+":
            fail(f"cannot read the component line '{line.strip()}'")
    fail(f"{path} has no complete COMPONENTS section")


# List the master of every instance of a module in a netlist
def netlist_masters(path, top):
    modules = netlist.read_modules(path)
    if top not in modules:
        fail(f"no module {top} in {path}")
    return [instance.master for instance in modules[top].instances]


# Read cell areas from the LEF views
def lef_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def main():
    parser = argparse.ArgumentParser(description="Count a level's standard cells by Vt")
    parser.add_argument("design", help="placed DEF or Verilog netlist")
    parser.add_argument("--top", help="module to count, for a netlist")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF views, for the area share")
    parser.add_argument("--estimate", type=int, required=True, help="planned cell count of the level")
    parser.add_argument("--aim", type=float, default=25.0, help="SLVT share aimed at, percent")
    parser.add_argument("--cap", type=float, default=35.0, help="SLVT share allowed, percent")
    args = parser.parse_args()

    # Sort instances into standard cells by Vt, physical cells and macros
    if args.design.endswith(".def"):
        masters = def_masters(args.design)
    else:
        if not args.top:
            fail("a netlist needs --top")
        masters = netlist_masters(args.design, args.top)
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    physical = 0
    macros = {}
    for master in masters:
        match = CELL.search(master)
        if PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[FLAVORS[match.group(1)]] += 1
        else:
            macros[master] = macros.get(master, 0) + 1
    cells = sum(counts.values())
    if cells == 0:
        fail(f"no standard cells found in {args.design}")

    # Sum the areas where the views are given
    areas = lef_areas(args.lef) if args.lef else {}
    area = {flavor: 0.0 for flavor in FLAVORS.values()}
    unsized = set()
    for master in masters:
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            if master in areas:
                area[FLAVORS[match.group(1)]] += areas[master]
            else:
                unsized.add(master)
    if args.lef and unsized:
        fail(f"no LEF size for {len(unsized)} masters, such as {sorted(unsized)[0]}")

    # Report
    print(f"design {args.design}")
    total_area = sum(area.values())
    print(f"{'Vt':<6} {'cells':>8} {'share':>7}" + (f" {'area um2':>10} {'share':>7}" if args.lef else ""))
    for flavor, count in counts.items():
        line = f"{flavor:<6} {count:>8,} {100.0 * count / cells:>6.1f}%"
        if args.lef:
            line += f" {area[flavor]:>10.1f} {100.0 * area[flavor] / total_area:>6.1f}%"
        print(line)
    print(f"{'total':<6} {cells:>8,}" + (f" {'':>7} {total_area:>10.1f}" if args.lef else ""))
    print(f"physical cells (taps, fill) {physical:,}, left out")
    for master, count in sorted(macros.items()):
        print(f"macro or block {master}: {count}, left out")
    if counts["RVT"]:
        print(f"note: {counts['RVT']} RVT cells, which the flow does not read")

    share = 100.0 * counts["SLVT"] / cells
    over = 100.0 * (cells - args.estimate) / args.estimate
    print(f"SLVT share by count {share:.1f}% against {args.aim:.0f}% aimed at and {args.cap:.0f}% allowed: "
          + ("over the cap" if share > args.cap else "over the aim" if share > args.aim else "within the aim"))
    print(f"cell count {cells:,} against an estimate of {args.estimate:,} ({over:+.0f}%)")
    sys.exit(1 if share > args.cap else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError) as error:
        fail(str(error))
