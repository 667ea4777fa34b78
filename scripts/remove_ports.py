#!/usr/bin/env python3
# Netlist port removal
import argparse
import re
import sys


def remove_ports(text, module, names):
    header = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"remove_ports: no module {module}")

    # Drop the names from the port list
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"remove_ports: {module} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    new_header = f"module {module} (" + ",\n    ".join(kept) + ");"
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Turn each declaration into a wire, so the nets stay connected inside
    for name in names:
        body, count = re.subn(r"^(\s*)(?:output|input|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"\1wire\2" + name + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no declaration of {name} in {module}")
    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Remove ports from a module of a netlist, keeping their nets")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = remove_ports(text, args.module, args.port)
    with open(args.output, "w") as target:
        target.write(text)
    print(f"removed {', '.join(args.port)} from {args.module}, wrote {args.output}")


if __name__ == "__main__":
    main()
