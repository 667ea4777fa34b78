#!/usr/bin/env python3
# Design files of the 1.0 GHz revision
import argparse
import json
import sys

# The revision's files are generated here from the base's, and differ only in the period and target of
# clk_core. JSON has no comments, so they cannot say so themselves. Run this again after any change to
# the base's files.
PAIRS = [("design.json", "design_raise.json"), ("designs/mod_slice.json", "designs/mod_slice_raise.json")]


def raise_clock(design, port, period_ns):
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        sys.exit(f"raise_designs: {len(clocks)} clocks named {port}, where 1 was expected")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return design


def main():
    parser = argparse.ArgumentParser(description="Write the revision's design files from the base's")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--period-ns", type=float, default=1.0)
    args = parser.parse_args()

    for base, revision in PAIRS:
        with open(base) as handle:
            design = json.load(handle)
        old = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == args.clock]
        raise_clock(design, args.clock, args.period_ns)
        with open(revision, "w") as handle:
            handle.write(json.dumps(design, indent=2) + "\n")
        print(f"raise_designs: wrote {revision} from {base}, {args.clock} {old[0]} ns to {args.period_ns} ns")


if __name__ == "__main__":
    main()
