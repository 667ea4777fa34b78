#!/usr/bin/env python3
# Static drop at a level's own cells
import argparse
import csv
import fnmatch
import sys


def fail(message):
    print(f"ir_cells: {message}")
    sys.exit(2)


# Find the worst drop in one solution, leaving out the excluded instances
def worst_drop(path, supply, excluded):
    worst = None
    count = 0
    left_out = set()
    try:
        rows = csv.DictReader(open(path))
        for number, row in enumerate(rows, start=2):
            try:
                name = row["Instance"].replace("\\", "")
                volts = float(row["Voltage"])
                place = (float(row["X location"]), float(row["Y location"]))
            except (KeyError, TypeError, ValueError):
                fail(f"{path} line {number} cannot be read")
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
                left_out.add(name)
                continue
            drop = supply - volts if supply else volts
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, name, place)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if worst is None:
        fail(f"{path} holds no instance to judge")
    return worst, count, sorted(left_out)


def main():
    parser = argparse.ArgumentParser(description="worst static drop at the cells of one level")
    parser.add_argument("--power", required=True, help="voltage file of the power net")
    parser.add_argument("--ground", required=True, help="voltage file of the ground net")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--share", type=float, required=True, help="allowed drop in percent of the supply")
    parser.add_argument("--exclude", action="append", default=[], help="instance pattern to leave out")
    args = parser.parse_args()

    # Judge each net against the share
    status = 0
    for net, path, supply in (("power", args.power, args.volts), ("ground", args.ground, 0.0)):
        print(f"reading the {net} solution {path}")
        (drop, name, place), count, left_out = worst_drop(path, supply, args.exclude)
        percent = 100.0 * drop / args.volts
        result = "PASS" if percent <= args.share else "FAIL"
        if result == "FAIL":
            status = 1
        print(f"{result}  {net}: {percent:.3f} % (at most {args.share}), {1000 * drop:.2f} mV at {name} "
              f"({place[0]:.3f}, {place[1]:.3f}), worst of {count} instances")
        if left_out:
            print(f"      left out: {', '.join(left_out)}")
    print("all nets within the share" if status == 0 else "a net is over the share")
    sys.exit(status)


if __name__ == "__main__":
    main()
