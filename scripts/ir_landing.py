#!/usr/bin/env python3
# Static drop where the top feeds its hardened blocks
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

NODE = re.compile(r"^Node_(M\d+)_(-?\d+)_(-?\d+)$")


def fail(message):
    print(f"ir_landing: {message}")
    sys.exit(2)


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# Instance powers: the sign-off run's cells, plus the SRAM and block powers that the drop adds
def write_powers(args, path):
    macro_mw = read_toml(args.limits).get("power", {}).get("macro_mw", {})
    block_mw = {}
    for entry in args.block:
        name, report = entry.split("=", 1)
        try:
            block_mw[name] = float(json.load(open(report))["figures"]["power_mw"])
        except (OSError, KeyError, TypeError, ValueError) as error:
            fail(f"no power_mw in {report}: {error}")
    count = 0
    total = 0.0
    with open(args.instances) as source, open(path, "w") as out:
        rows = csv.DictReader(source, delimiter="\t")
        for number, row in enumerate(rows, start=2):
            try:
                name, cell, watts = row["instance"], row["cell"], float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                fail(f"{args.instances} line {number} cannot be read")
            watts += macro_mw.get(cell, 0.0) / 1000.0
            if cell in block_mw:
                watts += block_mw[cell] / 1000.0
            if watts > 0.0:
                out.write(f"{name}\t{watts:.6e}\n")
                count += 1
                total += watts
    print(f"workload: {count} instances, {1000 * total:.1f} mW")


# Sources of one net: a pad point each, of the given size
def write_sources(args, net, volts, path):
    points = read_toml(args.config).get("power", {}).get("sources", {}).get(net)
    if not points:
        fail(f"{args.config} gives no power sources for {net}")
    with open(path, "w") as out:
        for layer, x, y in points:
            out.write(f"{x}, {y}, {args.source_size}, {volts}\n")
    print(f"{net}: {len(points)} sources")


# Solve the network with the circuit simulator, which reads the deck as written
def solve(deck, work):
    runnable = os.path.join(work, os.path.basename(deck) + ".run.sp")
    raw = os.path.join(work, os.path.basename(deck) + ".raw")
    with open(deck) as source, open(runnable, "w") as out:
        for line in source:
            if line.startswith((".SAVE", ".OPTION", ".OP", ".END")):
                continue
            out.write(line)
        out.write(".options klu\n.control\nset filetype=ascii\nop\n"
                  f"write {raw}\n.endc\n.end\n")
    log = os.path.join(work, os.path.basename(deck) + ".log")
    with open(log, "w") as handle:
        status = subprocess.run(["ngspice", "-b", runnable], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(raw):
        fail(f"the circuit simulator ended with {status} on {runnable}, see {log}")
    names = []
    values = []
    with open(raw) as handle:
        for line in handle:
            if line.startswith("Variables:"):
                break
        for line in handle:
            if line.startswith("Values:"):
                break
            fields = line.split()
            names.append(fields[1][2:-1])
        for line in handle:
            fields = line.split()
            if fields:
                values.append(float(fields[-1]))
    if not names or len(names) != len(values):
        fail(f"{raw} holds {len(names)} names and {len(values)} values")
    return dict(zip(names, values))


# Vias from M6 inside a block up to M7: their M7 ends are the landing nodes
def landing_nodes(deck, outlines):
    nodes = []
    with open(deck) as handle:
        for line in handle:
            if not line.startswith("R"):
                continue
            fields = line.split()
            ends = [NODE.match(field) for field in fields[1:3]]
            if not all(ends):
                continue
            layers = {end.group(1): end for end in ends}
            if set(layers) != {"M6", "M7"}:
                continue
            lower = layers["M6"]
            x, y = int(lower.group(2)), int(lower.group(3))
            for name, (x0, y0, x1, y1) in outlines.items():
                if x0 <= x <= x1 and y0 <= y <= y1:
                    nodes.append((name, layers["M7"].group(0), lower.group(0)))
                    break
    return nodes


def run_net(args, net, volts, work):
    sources = os.path.join(work, f"{net}.vsrc")
    write_sources(args, net, volts, sources)
    deck = os.path.join(work, f"{net}.sp")
    env = dict(os.environ, IR_DB=args.db, IR_NET=net, IR_VOLTS=str(args.volts), IR_POWERS=args.powers_file,
               IR_VSRC=sources, IR_DECK=deck, IR_VOLTAGES=os.path.join(work, f"{net}.voltage.csv"),
               IR_BLOCKS=os.path.join(work, "blocks.tsv"))
    log = os.path.join(work, f"{net}.deck.log")
    print(f"{net}: writing the network, log in {log}")
    with open(log, "w") as handle:
        status = subprocess.run(args.pnr.split() + ["scripts/ir_deck.tcl"], env=env, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(deck):
        fail(f"writing the {net} network ended with {status}, see {log}")
    outlines = {}
    masters = {entry.split("=", 1)[0] for entry in args.block}
    for line in open(env["IR_BLOCKS"]):
        name, master, *box = line.split("\t")
        if master in masters:
            outlines[name] = tuple(int(value) for value in box)
    if not outlines:
        fail(f"the layout holds no instance of {', '.join(sorted(masters))}")
    print(f"{net}: solving")
    voltages = solve(deck, work)
    rows = []
    # The simulator writes node names in lower case
    for block, upper, lower in landing_nodes(deck, outlines):
        if upper.lower() not in voltages or lower.lower() not in voltages:
            fail(f"{upper} or {lower} has no voltage in the solution")
        drop = volts - voltages[upper.lower()] if volts else voltages[upper.lower()]
        pin_drop = volts - voltages[lower.lower()] if volts else voltages[lower.lower()]
        rows.append((net, block, upper, 100.0 * drop / args.volts, 100.0 * pin_drop / args.volts))
    if not rows:
        fail(f"{net}: no via from M7 lands on a block's M6 pins")
    cells = []
    for row in csv.DictReader(open(env["IR_VOLTAGES"])):
        level = float(row["Voltage"])
        drop = volts - level if volts else level
        cells.append((row["Instance"].replace("\\", ""), 100.0 * drop / args.volts))
    if args.signoff_ir:
        lumped(args, net, volts, deck, outlines)
    return rows, cells


# Resistance of each M6 stretch between two nodes of one pin strap, from the network
def strap_resistance(deck):
    pieces = {}
    with open(deck) as handle:
        for line in handle:
            if not line.startswith("R"):
                continue
            fields = line.split()
            ends = [NODE.match(field) for field in fields[1:3]]
            if not all(ends) or ends[0].group(1) != "M6" or ends[1].group(1) != "M6":
                continue
            if ends[0].group(3) != ends[1].group(3):
                continue
            x0, x1 = sorted(int(end.group(2)) for end in ends)
            pieces.setdefault(int(ends[0].group(3)), []).append((x0, x1, float(fields[3].split("=")[1])))
    return pieces


# The sign-off solution draws a block's current at one node of each pin strap. Split the drop there into
# the last M6 stretches into that node and the rest, which the top's grid delivers.
def lumped(args, net, volts, deck, outlines):
    nodes = {}
    for row in csv.DictReader(open(os.path.join(args.signoff_ir, f"{net}.voltage.csv"))):
        name = row["Instance"].replace("\\", "")
        if name in outlines:
            level = float(row["Voltage"])
            nodes[name] = volts - level if volts else level
    if set(nodes) != set(outlines):
        fail(f"the sign-off solution of {net} has no node for {', '.join(sorted(set(outlines) - set(nodes)))}")
    pieces = strap_resistance(deck)
    feeds = {}
    for row in csv.reader(open(os.path.join(args.signoff_ir, f"{net}.current.csv"))):
        if row[0] != "M6" or row[3] != "M6" or row[2] != row[5]:
            continue
        x0, x1, y, amps = float(row[1]), float(row[4]), float(row[2]), float(row[6])
        for name, (bx0, by0, bx1, by1) in outlines.items():
            centre = (bx0 + bx1) / 2000.0
            if by0 / 1000.0 <= y <= by1 / 1000.0 and centre in (round(x0, 3), round(x1, 3)):
                lo, hi = sorted((round(1000 * x0), round(1000 * x1)))
                ohms = sum(r for a, b, r in pieces.get(round(1000 * y), []) if a >= lo and b <= hi)
                if ohms <= 0:
                    fail(f"no M6 resistance between x {x0} and {x1} at y {y}")
                feeds.setdefault(name, {}).setdefault(y, []).append((amps, amps * ohms))
    for name in sorted(outlines):
        node = 100.0 * nodes[name] / args.volts
        if name not in feeds:
            print(f"{net} {name} in the sign-off solution: node {node:.3f} %, where vias land on the node itself")
            continue
        # Follow the stretch that carries most of each strap's current, which ends at its nearest via
        last = [100.0 * max(stretches)[1] / args.volts for stretches in feeds[name].values()]
        ends = [node - drop for drop in last]
        print(f"{net} {name} in the sign-off solution: node {node:.3f} %, main M6 stretches into it "
              f"{min(last):.3f} to {max(last):.3f} %, their via ends {min(ends):.3f} to {max(ends):.3f} % "
              f"over {len(ends)} pin straps")


def judge(path, share):
    worst = {}
    with open(path) as handle:
        for number, row in enumerate(csv.DictReader(handle), start=2):
            try:
                key = (row["net"], row["block"])
                drop = float(row["landing_drop_pct"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path} line {number} cannot be read")
            if key not in worst or drop > worst[key][0]:
                worst[key] = (drop, row["node"], float(row["pin_drop_pct"]))
    if not worst:
        fail(f"{path} holds no landing node")
    status = 0
    for (net, block), (drop, node, pin_drop) in sorted(worst.items()):
        result = "PASS" if drop <= share else "FAIL"
        status = status or result == "FAIL"
        print(f"{result}  {net} {block}: {drop:.3f} % at {node} (at most {share}); "
              f"its via's M6 end {pin_drop:.3f} %")
    print("every landing node within the share" if not status else "a landing node is over the share")
    return 1 if status else 0


def main():
    parser = argparse.ArgumentParser(description="drop at the M7 ends of the vias onto hardened blocks' pins")
    parser.add_argument("--table", required=True, help="landing-node table to write, or to judge alone")
    parser.add_argument("--share", type=float, required=True, help="allowed drop in percent of the supply")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--db", help="routed database; without it the table is judged as it stands")
    parser.add_argument("--instances", help="instance powers of the sign-off run")
    parser.add_argument("--block", action="append", default=[], help="MASTER=report.json of a hardened block")
    parser.add_argument("--config", help="sign-off configuration with the power sources")
    parser.add_argument("--limits", help="limits file with the SRAM powers")
    parser.add_argument("--source-size", type=float, default=1.6)
    parser.add_argument("--work", help="folder for the decks and solutions")
    parser.add_argument("--signoff-ir", help="sign-off drop folder, whose solution is split at the blocks' nodes")
    parser.add_argument("--pnr", default=os.environ.get("PNR", ""))
    args = parser.parse_args()

    # Solve both nets and write the table
    if args.db:
        if not all([args.instances, args.config, args.limits, args.work, args.pnr]):
            fail("--db needs --instances, --config, --limits, --work and a layout tool in --pnr or PNR")
        os.makedirs(args.work, exist_ok=True)
        args.powers_file = os.path.join(args.work, "powers.tsv")
        write_powers(args, args.powers_file)
        table = []
        for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
            rows, cells = run_net(args, net, volts, args.work)
            table += rows
            own = [cell for cell in cells if not cell[0].startswith("u_slice")]
            blocks = [cell for cell in cells if cell[0].startswith("u_slice")]
            name, drop = max(own, key=lambda cell: cell[1])
            print(f"{net}: own cells at most {drop:.3f} % ({name}); block nodes "
                  + ", ".join(f"{name} {drop:.3f} %" for name, drop in sorted(blocks)))
        with open(args.table, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["net", "block", "node", "landing_drop_pct", "pin_drop_pct"])
            for row in table:
                writer.writerow([row[0], row[1], row[2], f"{row[3]:.4f}", f"{row[4]:.4f}"])
        print(f"wrote {len(table)} landing nodes to {args.table}")

    sys.exit(judge(args.table, args.share))


if __name__ == "__main__":
    main()
