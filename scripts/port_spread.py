#!/usr/bin/env python3
# Clock arrival spread at the port registers of both levels
import argparse
import csv
import sys


def fail(message):
    print(f"port_spread: {message}")
    sys.exit(2)


# Read the arrivals that flat timing wrote, one clock pin a row
def read_table(path):
    clocks = {}
    try:
        with open(path, newline="") as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            if rows.fieldnames != ["clock", "level", "pin", "late", "early"]:
                fail(f"{path} has the columns {rows.fieldnames}")
            for number, row in enumerate(rows, start=2):
                try:
                    late, early = float(row["late"]), float(row["early"])
                except (TypeError, ValueError):
                    fail(f"{path} line {number} cannot be read")
                if row["level"] not in ("top", "slices") or not row["clock"] or not row["pin"]:
                    fail(f"{path} line {number} cannot be read")
                clocks.setdefault(row["clock"], []).append((row["level"], row["pin"], late, early))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not clocks:
        fail(f"{path} holds no port register")
    return clocks


def main():
    parser = argparse.ArgumentParser(description="Check that the port registers of both levels meet in time.")
    parser.add_argument("tables", nargs="+", help="port register tables of flat timing, one per corner")
    parser.add_argument("--limit", type=float, required=True, help="largest spread of late arrival, in ps")
    args = parser.parse_args()

    failed = False
    for path in args.tables:
        for clock, pins in sorted(read_table(path).items()):
            levels = {level for level, _, _, _ in pins}
            earliest = min(pins, key=lambda pin: pin[2])
            latest = max(pins, key=lambda pin: pin[2])
            spread = latest[2] - earliest[2]
            passed = spread <= args.limit and levels == {"top", "slices"}
            failed |= not passed
            counts = ", ".join(f"{sum(1 for pin in pins if pin[0] == level)} {level}" for level in ("top", "slices"))
            print(f"{'PASS' if passed else 'FAIL'}  {path}, {clock}: {len(pins)} port registers ({counts}), "
                  f"late arrival {earliest[2]:.1f} ps ({earliest[1]}) to {latest[2]:.1f} ps ({latest[1]}), "
                  f"spread {spread:.1f} ps against {args.limit:.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
