#!/usr/bin/env python3
# Hand-off view check

import argparse
import hashlib
import json
import os
import re
import sys

CORNERS = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
MODES = ("func", "shift")
SHIFT_PERIOD = 10000.0
RING_PERIOD = 5000.0
SUPPLIES = {"VDD", "VSS"}
ROUNDING = 0.02

failures = []


def report(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(f"{name}: {detail}")
    return passed


def bits(name, msb, lsb):
    return [f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]


# Split Liberty text into words, strings and punctuation, joining continued lines
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', text):
        yield match.group(0)


# Read Liberty groups into nested (kind, arguments, attributes, groups)
def read_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    position = 0

    def body(kind, arguments):
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            following = tokens[position] if position < len(tokens) else "the end of the file"
            if following == ":":
                start = position + 1
                while position < len(tokens) and tokens[position] != ";":
                    if tokens[position] in ("{", "}"):
                        raise ValueError(f"attribute {name} has no ';'")
                    position += 1
                attributes[name] = " ".join(tokens[start:position]).strip('"')
                position += 1
            elif following == "(":
                try:
                    close = tokens.index(")", position)
                except ValueError:
                    raise ValueError(f"{name}( is not closed") from None
                values = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    groups.append(body(name, values))
                    if position >= len(tokens):
                        raise ValueError(f"group {name}({', '.join(values)}) is not closed")
                    position += 1
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, values)
            else:
                raise ValueError(f"'{following}' follows {name}")
        return (kind, arguments, attributes, groups)

    top = body("file", [])
    if position < len(tokens):
        raise ValueError("a '}' closes no group")
    libraries = [group for group in top[3] if group[0] == "library"]
    if len(libraries) != 1 or top[2]:
        raise ValueError(f"the file holds {len(libraries)} library groups and {len(top[2])} loose attributes")
    return libraries[0]


def liberty_pins(cell):
    pins = set()
    for kind, arguments, _, groups in cell[3]:
        if kind == "pin":
            pins.add(arguments[0])
        elif kind == "bus":
            pins.update(group[1][0] for group in groups if group[0] == "pin")
    return pins


def clock_tree_delay(cell, clock):
    for kind, arguments, _, groups in cell[3]:
        if kind == "pin" and arguments[0] == clock:
            for timing in groups:
                if timing[0] == "timing" and timing[2].get("timing_type") == "max_clock_tree_path":
                    for table in timing[3]:
                        if table[0] == "cell_rise":
                            return float(table[2]["values"][0].strip('"').split(",")[0])
    return None


# Read a LEF macro: size, signal and supply pins, layers of the pin shapes
def read_lef(path, level):
    macro = None
    pins = {}
    pin = None
    ended = False
    size = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = set()
        elif words[0] == "LAYER" and pin is not None:
            pins[pin].add(words[1])
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] == pin:
                pin = None
            elif words[1] == macro:
                ended = True
            elif words[1] != "LIBRARY" and pin is not None:
                raise ValueError(f"line {number}: END {words[1]} inside pin {pin}")
    if macro != level:
        raise ValueError(f"the macro is {macro}, not {level}")
    if not ended:
        raise ValueError(f"macro {macro} is not closed")
    return size, pins


# Read the ports of the level's module from a netlist
def read_verilog(path, level):
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{re.escape(level)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"module {level} with its endmodule is not found")
    body = match.group(2)
    ports = set()
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 body):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            ports.update(bits(name, int(msb), int(lsb)) if msb else [name])
    listed = {name.strip().lstrip("\\") for name in match.group(1).split(",") if name.strip()}
    base_names = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if listed != base_names:
        raise ValueError(f"port list and declarations differ: {sorted(listed ^ base_names)[:5]}")
    instances = len(re.findall(r"^\s+(?!input\b|output\b|inout\b|wire\b)[A-Za-z_]\w*\s+\S+\s*\(", body, re.M))
    return ports, instances


# Read a SPEF header, its ports and the count of its nets
def read_spef(path):
    design = None
    names = {}
    ports = set()
    nets = ends = 0
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                section = None
            elif words[0] == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                section = None
                nets += 1
            elif words[0] == "*END":
                ends += 1
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
    return design, ports, nets, ends


def read_sdc(path):
    clocks = {}
    ports = set()
    case = None
    for line in open(path):
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if match:
            clocks[match.group(1)] = float(match.group(2))
        for names in re.findall(r"get_ports \{([^}]*)\}", line):
            ports.update(names.split())
        match = re.match(r"set_case_analysis (\d) \[get_ports \{scan_en\}\]", line)
        if match:
            case = int(match.group(1))
    return clocks, ports, case


# Compare two views written by the same steps, numbers within rounding
def same_within_rounding(path, other):
    number = re.compile(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)")
    first = number.split(open(path).read())
    second = number.split(open(other).read())
    if len(first) != len(second):
        return False, f"{len(first) // 2} and {len(second) // 2} numbers"
    worst = 0.0
    for index, (left, right) in enumerate(zip(first, second)):
        if index % 2 == 0:
            if left != right:
                return False, f"text differs near '{left.strip()[:40]}'"
            continue
        gap = abs(float(left) - float(right))
        if gap > ROUNDING + 1e-5 * max(abs(float(left)), abs(float(right))):
            return False, f"{left} against {right}"
        worst = max(worst, gap)
    return True, f"largest difference {worst:.5f}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check_gds(path, level, blocks):
    try:
        import klayout.db as db
    except ImportError as error:
        report(False, "GDS", f"cannot read {path}: {error}")
        return
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report(False, "GDS", f"{path} does not parse: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [level], "GDS top cell", f"{', '.join(tops) or 'none'} in {os.path.basename(path)}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for block in blocks:
        cell = layout.cell(block)
        report(cell is not None and not cell.is_empty(), "GDS block", f"{block} {'has its layout' if cell and not cell.is_empty() else 'has no layout'}")
    print(f"note  GDS: {layout.cells()} cells, black boxes without layout: {', '.join(empty) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="folder that holds the views")
    parser.add_argument("--period", type=float, required=True, help="clk_core period of func in ps")
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--block", action="append", default=[], help="views folder of a block that the level holds")
    parser.add_argument("--rebuilt", help="folder with the level's LEF and Liberty written again from its layout")
    parser.add_argument("--frozen", help="views folder of the revision whose outline, pins and grid this one keeps")
    parser.add_argument("--expect-fail", help="pass only if the check fails with a line that holds this text")
    options = parser.parse_args()
    level = options.level
    folder = options.dir
    view = lambda suffix: os.path.join(folder, f"{level}{suffix}")

    # Every view present and not empty
    expected = [".gds", ".lef", ".v"] + [f"_{corner}.lib" for corner in CORNERS] + \
        [f"_{corner}.spef" for corner in CORNERS] + [f"_{mode}.sdc" for mode in MODES]
    present = True
    for suffix in expected:
        path = view(suffix)
        size = os.path.getsize(path) if os.path.isfile(path) else -1
        present &= report(size > 0, "view present", f"{os.path.basename(path)} " +
                          ("missing" if size < 0 else f"{size} bytes"))
    if not present:
        return finish(options)

    # Netlist ports
    try:
        ports, instances = read_verilog(view(".v"), level)
        report(len(ports) > 0 and instances > 0, "netlist", f"module {level}, {len(ports)} port bits, {instances} instances")
    except ValueError as error:
        report(False, "netlist", f"{view('.v')}: {error}")
        ports = set()

    # Abstract
    try:
        size, lef_pins = read_lef(view(".lef"), level)
        signal_pins = set(lef_pins) - SUPPLIES
        report(size is not None and all(lef_pins.values()), "LEF",
               f"macro {level}, {size[0] if size else '?'} x {size[1] if size else '?'} um, {len(signal_pins)} signal pins, "
               f"supplies {', '.join(sorted(SUPPLIES & set(lef_pins))) or 'none'}")
        report(SUPPLIES <= set(lef_pins), "LEF supplies", f"{', '.join(sorted(SUPPLIES - set(lef_pins))) or 'none'} missing")
        report(signal_pins == ports, "LEF pins against the netlist",
               f"{len(signal_pins ^ ports)} differ" + (f", for example {sorted(signal_pins ^ ports)[:4]}" if signal_pins ^ ports else ""))
    except ValueError as error:
        report(False, "LEF", f"{view('.lef')}: {error}")

    # Timing models, one for each corner
    tree_delays = {}
    for corner, volts in CORNERS.items():
        path = view(f"_{corner}.lib")
        try:
            library = read_liberty(path)
        except ValueError as error:
            report(False, "Liberty", f"{os.path.basename(path)} does not parse: {error}")
            continue
        cells = [group for group in library[3] if group[0] == "cell"]
        names = [cell[1][0] for cell in cells]
        if not report(names == [level], "Liberty cell", f"{os.path.basename(path)} holds {', '.join(names) or 'no cell'}"):
            continue
        pins = liberty_pins(cells[0])
        report(pins == ports, "Liberty pins against the netlist",
               f"{os.path.basename(path)}: {len(pins)} pins, {len(pins ^ ports)} differ" +
               (f", for example {sorted(pins ^ ports)[:4]}" if pins ^ ports else ""))
        voltage = float(library[2].get("nom_voltage", "nan"))
        report(abs(voltage - volts) < 0.005, "Liberty corner", f"{os.path.basename(path)} at {voltage} V, {corner} is {volts} V")
        tree_delays[corner] = clock_tree_delay(cells[0], "clk_core")
    if len(tree_delays) == len(CORNERS):
        ordered = None not in tree_delays.values() and tree_delays["SS"] > tree_delays["TT"] > tree_delays["FF"]
        report(ordered, "Liberty corners apart", "clk_core insertion at the least slew " +
               ", ".join(f"{corner} {delay} ps" for corner, delay in tree_delays.items()))

    # Parasitics of each corner
    for corner in CORNERS:
        path = view(f"_{corner}.spef")
        design, spef_ports, nets, ends = read_spef(path)
        report(design == level and nets > 0 and nets == ends, "SPEF",
               f"{os.path.basename(path)}: design {design}, {nets} nets, {ends} ends")
        report(spef_ports == ports, "SPEF ports against the netlist",
               f"{os.path.basename(path)}: {len(spef_ports)} ports, {len(spef_ports ^ ports)} differ")

    # Constraints of each mode
    for mode in MODES:
        path = view(f"_{mode}.sdc")
        clocks, named, case = read_sdc(path)
        want = {"clk_core": options.period, "clk_ring": RING_PERIOD} if mode == "func" else \
            {"clk_core": SHIFT_PERIOD, "clk_ring": SHIFT_PERIOD}
        report(clocks == want, "SDC clocks", f"{os.path.basename(path)}: " +
               ", ".join(f"{name} {period} ps" for name, period in sorted(clocks.items())) +
               f" against {', '.join(f'{name} {period} ps' for name, period in sorted(want.items()))}")
        report(case == (1 if mode == "shift" else 0), "SDC mode", f"{os.path.basename(path)}: scan_en held at {case}")
        report(named <= ports, "SDC ports", f"{os.path.basename(path)}: {len(named)} ports named, "
               f"{len(named - ports)} not in the netlist")

    # Layout and block views as sign-off read them
    try:
        signed = json.load(open(options.report))
        inputs = set(signed["inputs"].values())
        print(f"note  sign-off report {options.report}: {signed['name']}, verdict {signed['verdict']}")
    except (OSError, ValueError, KeyError) as error:
        report(False, "sign-off report", f"{options.report}: {error}")
        inputs = set()
    if inputs:
        report(sha256(view(".gds")) in inputs, "GDS signed off", f"{level}.gds is the stream that sign-off read")
        for block in options.block:
            name = os.path.basename(os.path.normpath(block))
            for suffix in [".gds", ".lef"] + [f"_{corner}.lib" for corner in CORNERS]:
                path = os.path.join(block, f"{name}{suffix}")
                report(os.path.isfile(path) and sha256(path) in inputs, "block view signed off",
                       f"{name}{suffix} is {'the' if os.path.isfile(path) and sha256(path) in inputs else 'not the'} "
                       f"view that the level's sign-off read")
    # Copied views against those written again from the layout
    if options.rebuilt:
        for suffix in [".lef"] + [f"_{corner}.lib" for corner in CORNERS]:
            other = os.path.join(options.rebuilt, f"{level}{suffix}")
            if not os.path.isfile(other):
                report(False, "views match the layout", f"{other} is missing")
                continue
            same, detail = same_within_rounding(view(suffix), other)
            report(same, "views match the layout", f"{level}{suffix} against the one written from the layout, {detail}")
    # Abstract of a revision made by ECO rounds against the base's
    if options.frozen:
        other = os.path.join(options.frozen, f"{level}.lef")
        if os.path.isfile(other):
            same, detail = same_within_rounding(view(".lef"), other)
            report(same, "abstract frozen", f"{level}.lef against {other}, {detail}")
        else:
            report(False, "abstract frozen", f"{other} is missing")
    check_gds(view(".gds"), level, [os.path.basename(os.path.normpath(block)) for block in options.block])
    return finish(options)


def finish(options):
    print(f"views of {options.level} in {options.dir}: {len(failures)} failed")
    if options.expect_fail is not None:
        caught = [failure for failure in failures if options.expect_fail in failure]
        print(f"expected failure {'seen' if caught else 'not seen'}: {options.expect_fail}")
        return 0 if caught else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
