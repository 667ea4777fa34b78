#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys

# Targets of each level
TARGETS = {
    "mod_slice": {
        "aspect": 2.0,
        "utilization": 0.52,
        "west_band": 30.0,
        "scan_chains": 12,
        "max_layer": "M6",
        "sides": [
            ("west", r"(adm|deq)_"),
            ("east", r"(mq|crd)_"),
            ("north", r"ring_in_"),
            ("south", r"ring_out_"),
        ],
        "west_order": ["adm_valid", "adm_verdict", "adm_grant", "deq_valid", "deq_record", "deq_time"],
    },
    "mod_engine": {
        "aspect": 0.5,
        "max_channel": 12.0,
        "max_west_strip": 6.0,
        "link_reach": 15.0,
        "scan_chains": 16,
        "max_layer": "M7",
        "sides": [
            ("west", r"(adm|deq)\d_"),
            ("east", r"egr_"),
            ("north", r"(clk_|rst_|ring_|scan_)"),
        ],
    },
}
MAX_CHAIN = 800
ASPECT_TOLERANCE = 0.02
UTILIZATION_TOLERANCE = 0.005
EDGE_TOLERANCE = 0.5
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def report(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(f"{name}: {detail}")


def clean(name):
    return name.replace("\\", "")


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else -1


# Read the settings file as Tcl words
def read_settings(path):
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\S+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end].split()
            position = end + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[name] = value
    return settings


# Read macro classes, sizes and pin boxes from LEF files
def read_lef(paths, macros):
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and pin not in macro["pins"]:
                box = [float(value) for value in words[1:5]]
                macro["pins"][pin] = (layer, box)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return macros


# Read the parts of a DEF that the checks need
def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = [value / design["units"] for value in numbers]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step, y))
            elif stripped.split(" ")[0] in ("COMPONENTS", "PINS", "NETS"):
                section = stripped.split(" ")[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if not text.startswith("- "):
            continue
        if section == "COMPONENTS":
            words = text.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            component = {"master": words[2], "placed": None}
            if placed:
                component["status"] = placed.group(1)
                component["placed"] = (int(placed.group(2)) / design["units"], int(placed.group(3)) / design["units"])
                component["orient"] = placed.group(4)
            design["components"][clean(words[1])] = component
        elif section == "PINS":
            name = clean(text.split()[1])
            layer = re.search(r"\+ LAYER (\w+)", text)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\w+)", text)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(placed.group(2)) / design["units"], int(placed.group(3)) / design["units"]) if placed else None,
            }
        elif section == "NETS":
            name = clean(text.split()[1])
            design["nets"][name] = [(clean(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
    return design


def synthesized_area(netlist, macros):
    area = 0.0
    pattern = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(\s*$")
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) in macros:
            width, height = macros[match.group(1)]["size"]
            area += width * height
    return area


def side_of(at, die, tolerance=EDGE_TOLERANCE):
    x, y = at
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(y - die[3]) <= tolerance:
        return "north"
    return "inside"


def box_of(component, macros):
    x, y = component["placed"]
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Boxes that only touch do not overlap, to within a database unit
def overlap(first, second, tolerance=0.0005):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def check_outline(level, design, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    target = TARGETS[level]["aspect"]
    ratio = width / height
    report(abs(ratio - target) <= ASPECT_TOLERANCE * target, "outline",
           f"die {width:.3f} x {height:.3f} um, width over height {ratio:.3f} (target {target})")


def core_box(design):
    rows = design["rows"]
    units = design["units"]
    return (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[2] for row in rows) / units, max(row[1] for row in rows) / units + 0.27)


def check_utilization(design, settings, netlist, macros):
    target = TARGETS["mod_slice"]["utilization"]
    report(abs(float(settings.get("utilization", 0)) - target) < 1e-9, "utilization setting",
           f"{settings.get('utilization')} (target {target})")
    if not os.path.exists(netlist):
        report(False, "utilization", f"no synthesized netlist {netlist}")
        return
    core = core_box(design)
    area = synthesized_area(netlist, macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = area / core_area
    report(abs(share - target) <= UTILIZATION_TOLERANCE, "utilization",
           f"{area:.1f} um2 of synthesized cells and macros over a core of {core_area:.1f} um2 is {100 * share:.2f} % "
           f"(target {100 * target:.0f} %)")


def check_keepouts(design, settings, macros):
    halo_x, halo_y = float(settings["halo_x"]), float(settings["halo_y"])
    blocks = {name: box_of(component, macros) for name, component in design["components"].items()
              if component["placed"] and macros[component["master"]]["class"].startswith("BLOCK")}
    cells = [(name, box_of(component, macros)) for name, component in design["components"].items()
             if component["placed"] and not macros[component["master"]]["class"].startswith("BLOCK")]
    names = sorted(blocks)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlap(blocks[name], blocks[other]):
                report(False, "macro overlap", f"{name} overlaps {other}")
    for name in names:
        box = blocks[name]
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        inside = [cell for cell, cell_box in cells if overlap(keepout, cell_box)]
        report(not inside, "keep-out", f"{name}: {len(inside)} cells within {halo_x} x {halo_y} um"
               + (f", such as {inside[0]}" if inside else ""))
    return blocks


def check_slice_macros(design, settings, macros, blocks):
    core = core_box(design)
    band = TARGETS["mod_slice"]["west_band"]
    nearest = min(box[0] for box in blocks.values()) - core[0] if blocks else float("inf")
    report(nearest >= band, "west band", f"nearest macro {nearest:.2f} um from the west core edge (at least {band})")
    tables = [name for name in blocks if design["components"][name]["master"] == "fakeram_256x64"]
    lists = [name for name in blocks if design["components"][name]["master"] == "fakeregfile_128x64"]
    report(len(tables) == 2 and all(abs(blocks[name][1] - core[1]) <= EDGE_TOLERANCE for name in tables),
           "threshold tables", "both against the south edge: " +
           ", ".join(f"{name} at {blocks[name][0]:.2f} {blocks[name][1]:.2f}" for name in sorted(tables)))
    columns = sorted({round(blocks[name][0], 2) for name in lists})
    east_edge = max(blocks[name][2] for name in lists) if lists else 0.0
    report(len(lists) == 4 and len(columns) == 2 and abs(east_edge - core[2]) <= EDGE_TOLERANCE,
           "descriptor macros", f"{len(lists)} in columns at x {columns}, east side {east_edge:.2f} of core edge {core[2]:.2f}")
    for name in sorted(lists):
        orient = design["components"][name]["orient"]
        report(orient in ("N", "FS"), "macro orientation", f"{name} is {orient}, pins facing "
               + ("west" if orient in ("N", "FS") else "east or sideways"))


def check_top_macros(design, settings, macros, blocks):
    core = core_box(design)
    slices = sorted((name for name in blocks if design["components"][name]["master"] == "mod_slice"),
                    key=lambda name: bit_index(name.replace("u_slice", "u_slice[") + "]"))
    strip = TARGETS["mod_engine"]["max_west_strip"] + EDGE_TOLERANCE
    report(len(slices) == 4 and all(blocks[name][0] - core[0] <= strip for name in slices),
           "slice column", "slices against the west edge, behind the port buffer strip: "
           + ", ".join(f"{name} at x {blocks[name][0]:.2f}" for name in slices))
    order = [blocks[name][1] for name in slices]
    report(order == sorted(order, reverse=True), "slice order", "u_slice0 at the north, then in pipe order")
    for upper, lower in zip(slices, slices[1:]):
        channel = blocks[upper][1] - blocks[lower][3]
        limit = TARGETS["mod_engine"]["max_channel"]
        report(0 < channel <= limit, "channel", f"{lower} to {upper}: {channel:.2f} um (at most {limit})")
    reach = TARGETS["mod_engine"]["link_reach"]
    for name in slices:
        pipe = name[len("u_slice"):]
        box = blocks[name]
        members = [component["placed"] for cell, component in design["components"].items()
                   if cell.startswith(f"u_link{pipe}_first.") and component["placed"]]
        far = [at for at in members if not (box[2] <= at[0] <= box[2] + reach and box[1] <= at[1] <= box[3])]
        report(members and not far, "first link stage",
               f"{len(members)} cells of u_link{pipe}_first within {reach} um east of {name}"
               + (f", {len(far)} outside" if far else ""))
    die = design["die"]
    for name in sorted(blocks):
        if design["components"][name]["master"] == "mod_slice":
            continue
        box = blocks[name]
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        report(bool(slices) and center[0] >= (die[0] + die[2]) / 2 and box[1] >= blocks[slices[0]][3],
               "north-east macro", f"{name} centered at {center[0]:.2f} {center[1]:.2f}, in the north band and east half")
        orient = design["components"][name]["orient"]
        report(orient in ("N", "FS"), "macro orientation", f"{name} is {orient}")


def check_pins(level, design, settings, macros):
    die = design["die"]
    pins = design["pins"]
    max_layer = TARGETS[level]["max_layer"]
    misplaced = 0
    for name in sorted(pins, key=lambda pin: (base_name(pin), bit_index(pin))):
        pin = pins[name]
        if pin["at"] is None:
            report(False, "pin placed", f"{name} is not placed")
            continue
        side = side_of(pin["at"], die)
        expected = None
        for edge, pattern in TARGETS[level]["sides"]:
            if re.match(pattern, name):
                expected = edge
        if expected is None:
            for key, value in settings.items():
                if key.startswith("pin_ports(") and base_name(name) in value:
                    expected = key[len("pin_ports("):-1]
        if expected is not None and side != expected:
            report(False, "pin side", f"{name} is on the {side} edge, not the {expected}")
            misplaced += 1
        if pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > LAYERS.index(max_layer):
            report(False, "pin layer", f"{name} is on {pin['layer']}, above {max_layer}")
    sides = {}
    for name, pin in pins.items():
        if pin["at"] is not None:
            sides.setdefault(side_of(pin["at"], die), []).append(name)
    report(misplaced == 0, "pin sides", ", ".join(f"{len(names)} {side}" for side, names in sorted(sides.items()))
           + (f", {misplaced} on the wrong edge" if misplaced else ""))


def check_slice_order(design):
    order = TARGETS["mod_slice"]["west_order"]
    pins = design["pins"]
    west = [name for name in pins if base_name(name) in order and pins[name]["at"]]
    west.sort(key=lambda name: (order.index(base_name(name)), bit_index(name)))
    heights = [pins[name]["at"][1] for name in west]
    misplaced = [west[index + 1] for index in range(len(west) - 1) if heights[index + 1] >= heights[index]]
    report(not misplaced, "pin order", f"{len(west)} west pins in lane and bit order from north to south"
           + (f", out of order from {misplaced[0]}" if misplaced else ""))


def check_top_order(design, macros, blocks):
    pins = design["pins"]
    die = design["die"]
    slice_lef = macros.get("mod_slice", {"pins": {}})
    misplaced = []
    checked = 0
    for name, pin in pins.items():
        match = re.match(r"(adm|deq)(\d)_(\w+)(\[\d+\])?$", name)
        if not match or pin["at"] is None:
            continue
        instance = f"u_slice{match.group(2)}"
        inner = f"{match.group(1)}_{match.group(3)}{match.group(4) or ''}"
        if instance not in blocks or inner not in slice_lef["pins"]:
            misplaced.append(name)
            continue
        box = slice_lef["pins"][inner][1]
        slice_y = blocks[instance][1] + (box[1] + box[3]) / 2
        checked += 1
        if abs(pin["at"][1] - slice_y) > 0.1:
            misplaced.append(name)
    report(checked > 0 and not misplaced, "pin order",
           f"{checked} pipe pins straight west of their slice's pins"
           + (f", {len(misplaced)} not, such as {sorted(misplaced)[0]}" if misplaced else ""))
    egress = [pin["at"][1] for name, pin in pins.items() if name.startswith("egr_") and pin["at"]]
    middle = (die[1] + die[3]) / 2
    report(egress and min(egress) >= middle, "egress pins",
           f"{len(egress)} pins from y {min(egress, default=0):.2f} to {max(egress, default=0):.2f}, north of {middle:.2f}")


def follow(design, by_pin, start_net, masters):
    # Walk from a net through buffers and inverters to the scan inputs and ports it reaches
    reached = []
    stack = [start_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                reached.append(("PIN", pin))
                continue
            master = masters.get(instance, "")
            if pin == "SI" and master.startswith("SDF"):
                reached.append((instance, pin))
            elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                output = by_pin.get((instance, "Y"))
                if output:
                    stack.append(output)
    return reached


def clock_of(design, by_pin, masters, instance):
    net = by_pin.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for other, pin in design["nets"].get(net, []):
            if other == "PIN":
                return pin
            if pin in ("Y", "GCLK"):
                driver = other
        if driver is None:
            return None
        source = "CLK" if masters.get(driver, "").startswith("ICG") else "A"
        net = by_pin.get((driver, source))
    return None


def check_scan(level, design, settings):
    components = design["components"]
    masters = {name: component["master"] for name, component in components.items()}
    if not design["nets"]:
        report(False, "scan chains", "the DEF has no nets to trace")
        return
    by_pin = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net
    expected = TARGETS[level]["scan_chains"]
    report(int(settings.get("scan_chains", 0)) == expected and int(settings.get("scan_max_length", 0)) <= MAX_CHAIN,
           "scan settings", f"{settings.get('scan_chains')} chains of at most {settings.get('scan_max_length')} flops")
    on_chain = set()
    for index in range(expected):
        port = f"scan_in[{index}]"
        net = by_pin.get(("PIN", port))
        chain = []
        ended = False
        while net is not None and len(chain) <= len(components):
            reached = follow(design, by_pin, net, masters)
            flops = [instance for instance, pin in reached if instance != "PIN"]
            if ("PIN", f"scan_out[{index}]") in reached and not flops:
                ended = True
                break
            if len(flops) != 1:
                break
            chain.append(flops[0])
            net = by_pin.get((flops[0], "QN"))
        clocks = {clock_of(design, by_pin, masters, flop) for flop in chain}
        on_chain.update(chain)
        last = chain[-1] if chain else ""
        problems = []
        if not ended:
            problems.append("does not reach scan_out")
        if len(chain) > MAX_CHAIN:
            problems.append(f"longer than {MAX_CHAIN}")
        if len(clocks) != 1 or None in clocks:
            problems.append(f"clocks {sorted(str(clock) for clock in clocks)}")
        if re.search(r"\.stage1(\$|$)", last):
            problems.append(f"ends on synchronizer first stage {last}")
        report(not problems and chain, "scan chain",
               f"{index:2d}: {len(chain)} flops on {','.join(sorted(str(clock) for clock in clocks))}"
               + (f", {'; '.join(problems)}" if problems else ""))
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    left = sorted(scan_flops - on_chain)
    report(not left, "scan coverage", f"{len(on_chain)} of {len(scan_flops)} scan flops on chains"
           + (f", such as {left[0]} left off" if left else ""))
    plain = sorted(name for name, master in masters.items()
                   if master.startswith("DFF") and not master.startswith("DFFASRHQN"))
    synchronizers = {name[:name.rfind(".") + 1] for name, master in masters.items() if master.startswith("DFFASRHQN")}
    unswapped = [name for name in plain if name[:name.rfind(".") + 1] not in synchronizers]
    report(not unswapped, "scan swap", f"{len(plain)} plain flops, all in reset synchronizers"
           if not unswapped else f"{len(unswapped)} plain flops outside reset synchronizers, such as {unswapped[0]}")


def check_layers(level, settings):
    target = TARGETS[level]["max_layer"]
    low, high = settings.get("min_routing_layer"), settings.get("max_routing_layer")
    report(low in LAYERS and high == target and LAYERS.index(low) <= LAYERS.index(high), "routing layers",
           f"signals on {low} to {high} (target M1 to {target})")


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--def", dest="def_file", help="DEF to check (default: place.def in the build folder)")
    parser.add_argument("--blocks", help="folder that holds each block's build folder (default: the parent of --build)")
    parser.add_argument("--expect-fail", help="pass only if the check fails with a line that holds this text")
    options = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", f"{macro}.lef")
             for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256")]
    blocks_root = options.blocks or os.path.dirname(os.path.normpath(options.build))
    lefs += glob.glob(os.path.join(blocks_root, "mod_slice", "views", "mod_slice.lef")) if options.level == "mod_engine" else []
    settings_file = os.path.join("flow", f"{options.level}.tcl")
    def_file = options.def_file or os.path.join(options.build, "place.def")
    print(f"checking {def_file} against {settings_file}")

    settings = read_settings(settings_file)
    macros = read_lef(lefs, {})
    design = read_def(def_file)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(macros))
    if unknown:
        report(False, "views", f"no LEF for {', '.join(unknown)}")
        return finish(options)

    check_outline(options.level, design, settings)
    if options.level == "mod_slice":
        check_utilization(design, settings, os.path.join(options.build, "synth.v"), macros)
    blocks = check_keepouts(design, settings, macros)
    if options.level == "mod_slice":
        check_slice_macros(design, settings, macros, blocks)
    else:
        check_top_macros(design, settings, macros, blocks)
    check_pins(options.level, design, settings, macros)
    if options.level == "mod_slice":
        check_slice_order(design)
    else:
        check_top_order(design, macros, blocks)
    check_scan(options.level, design, settings)
    check_layers(options.level, settings)
    return finish(options)


def finish(options):
    print(f"{len(failures)} checks failed" if failures else "all checks passed")
    if options.expect_fail is not None:
        caught = [failure for failure in failures if options.expect_fail in failure]
        print(f"expected failure {'seen' if caught else 'not seen'}: {options.expect_fail}")
        return 0 if caught else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
