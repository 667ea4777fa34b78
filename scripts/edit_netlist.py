#!/usr/bin/env python3
# Netlist edits for test cases
import argparse
import re
import sys


# Find the statement of an instance, escaped or plain
def find_instance(text, name):
    escaped = re.escape(name)
    match = re.search(r"^[ \t]*\S+[ \t]+(?:\\" + escaped + r"\s+|" + escaped + r"\s*)\(", text, re.M)
    if not match:
        sys.exit(f"edit_netlist: no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_pattern(pin):
    return re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")


# Reconnect one pin of an instance
def set_pin(text, name, pin, net):
    start, end = find_instance(text, name)
    statement = pin_pattern(pin).sub(lambda _: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


# Exchange two nets on every pin that they connect
def swap_nets(text, first, second):
    found = {}

    def exchange(match):
        net = match.group(2)
        found[net] = found.get(net, 0) + 1
        return match.group(1) + (second if net == first else first) + ")"

    names = "|".join(re.escape(net) for net in (first, second))
    text = re.sub(r"(\.\w+\(\s*)(" + names + r")\s*\)", exchange, text)
    for net in (first, second):
        if not found.get(net):
            sys.exit(f"edit_netlist: no pin connects to {net}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Apply the edits of a test case to a copy of a netlist")
    parser.add_argument("edits")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Apply each edit line: disconnect INSTANCE PIN, or swap-nets NET NET
    count = 0
    for line in open(args.edits):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "disconnect" and len(words) == 3:
            text = set_pin(text, words[1], words[2], "")
        elif words[0] == "swap-nets" and len(words) == 3:
            text = swap_nets(text, words[1], words[2])
        else:
            sys.exit(f"edit_netlist: cannot read the edit '{line.strip()}'")
        print(f"applied: {' '.join(words)}")
        count += 1
    if not count:
        sys.exit(f"edit_netlist: {args.edits} holds no edit")

    with open(args.output, "w") as target:
        target.write(text)
    print(f"wrote {args.output} with {count} edits")


if __name__ == "__main__":
    main()
