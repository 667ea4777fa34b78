#!/usr/bin/env python3
# Cells touched by the ECO rounds
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"touched: {message}")
    sys.exit(2)


# Read name, master and place of every component that carries logic
def read_components(path):
    components = {}
    declared = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    count = 0
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                if pending:
                    fail(f"unfinished component in {path}: {pending.strip()}")
                if count != declared:
                    fail(f"{path} declares {declared} components and lists {count}")
                return components
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending.strip())
            pending = ""
            if not match:
                fail(f"cannot read a component line of {path}")
            count += 1
            name, master, rest = match.groups()
            if PHYSICAL.match(master):
                continue
            place = PLACE.search(rest)
            if not place:
                fail(f"component {name} of {path} is not placed")
            components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    fail(f"{path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Count cells added, moved and resized since the base layout")
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("revised", help="DEF of the last ECO round")
    parser.add_argument("--limit", type=float, default=3.0,
                        help="most cells added or moved, percent of the base's instances")
    parser.add_argument("--list", help="file that gets one line for each touched cell")
    args = parser.parse_args()

    # Compare the two layouts
    print(f"touched: reading {args.base}")
    base = read_components(args.base)
    print(f"touched: reading {args.revised}")
    revised = read_components(args.revised)
    if not base:
        fail(f"no instances in {args.base}")
    added = sorted(set(revised) - set(base))
    removed = sorted(set(base) - set(revised))
    resized, swapped, moved = [], [], []
    for name in sorted(set(base) & set(revised)):
        old, new = base[name], revised[name]
        if old[0] != new[0]:
            if FLAVOR.sub("", old[0]) == FLAVOR.sub("", new[0]):
                swapped.append(name)
            else:
                resized.append(name)
        if old[1:] != new[1:]:
            moved.append(name)

    # Write the list
    if args.list:
        with open(args.list, "w") as handle:
            for kind, names in (("added", added), ("removed", removed), ("resized", resized),
                                ("swapped", swapped), ("moved", moved)):
                for name in names:
                    handle.write(f"{kind} {name}\n")

    # Judge the count against the limit
    instances = len(base)
    touched = len(added) + len(moved)
    share = 100.0 * touched / instances
    print(f"{'kind':<10} {'cells':>7} {'share':>7}")
    for kind, names in (("added", added), ("moved", moved), ("resized", resized),
                        ("swapped", swapped), ("removed", removed)):
        print(f"{kind:<10} {len(names):>7,} {100.0 * len(names) / instances:>6.2f}%")
    print(f"base instances {instances:,}, revised {len(revised):,} (taps and fill left out)")
    verdict = "over the limit" if share > args.limit else "within the limit"
    print(f"added or moved {touched:,} of {instances:,}, {share:.2f}% against {args.limit:.1f}%: {verdict}")
    sys.exit(1 if share > args.limit else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        fail(str(error))
