#!/usr/bin/env python3
# Cells and flops by unit

import argparse
import bisect
import collections
import json
import os
import re
import subprocess
import sys

CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
VARIANT = re.compile(r"(__[0-9a-f]{8})?(\$\d+)?$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\(\*|\*\)|\S")
NAME = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
USAGE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
SKIPPED = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
           "parameter", "localparam", "defparam"}
LEVELS = (("slice", "Slice", "mod_slice"), ("top", "Top own logic", "mod_engine"))
SLICES = 4
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class SizeError(Exception):
    pass


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            text = source.read()

        # blank the comments, keeping the line breaks for messages
        def blank(match):
            return re.sub(r"[^\n]", " ", match.group())

        text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
        text = re.sub(r"//[^\n]*", blank, text)
        self.breaks = [index for index, char in enumerate(text) if char == "\n"]
        self.tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)]
        self.position = 0

    def fail(self, message):
        if self.position < len(self.tokens):
            line = bisect.bisect_left(self.breaks, self.tokens[self.position][1]) + 1
            raise SizeError(f"cannot parse {self.path} at line {line}: {message}")
        raise SizeError(f"cannot parse {self.path}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends inside a module")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not NAME.match(token) or token in ("module", "endmodule"):
            self.position -= 1
            self.fail(f"expected a name, found '{token}'")
        return token.lstrip("\\")

    # Skip a group in parentheses, which must end within its statement
    def group(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            if token in (";", "module", "endmodule"):
                self.position -= 1
                self.fail(f"'{token}' inside parentheses")
            depth += {"(": 1, ")": -1}.get(token, 0)

    def statement(self):
        while self.peek() != ";":
            if self.peek() in ("module", "endmodule"):
                self.fail(f"a statement runs into '{self.peek()}'")
            self.take()
        self.take(";")

    def attribute(self):
        while self.take() != "*)":
            pass

    # Read every module as a list of (master, instance name)
    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            if self.peek() == "(*":
                self.take()
                self.attribute()
                continue
            self.take("module")
            module = self.name()
            if self.peek() == "(":
                self.group()
            self.take(";")
            instances = []
            while self.peek() != "endmodule":
                keyword = self.peek()
                if keyword == "(*":
                    self.take()
                    self.attribute()
                elif keyword in SKIPPED:
                    self.statement()
                else:
                    master = self.name()
                    if self.peek() == "#":
                        self.take("#")
                        self.group()
                    instance = self.name()
                    self.group()
                    self.take(";")
                    instances.append((master, instance))
            self.take("endmodule")
            if module in modules:
                self.fail(f"module {module} is defined twice")
            modules[module] = instances
        if not modules:
            raise SizeError(f"no module in {self.path}")
        return modules


# Read the register count and the count and area of every master from the synthesis reports
def read_reports(folder):
    path = os.path.join(folder, "synth_results.rpt")
    registers = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[0] == "registers" and words[1].isdigit():
                registers = int(words[1])
    if registers is None:
        raise SizeError(f"{path} has no 'registers' line")

    path = os.path.join(folder, "synth_cells.rpt")
    usage = {}
    with open(path) as report:
        for line in report:
            match = USAGE.match(line)
            if match and match.group(3) != "cells":
                usage[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not usage:
        raise SizeError(f"{path} lists no cells")
    return registers, usage


def base_name(module):
    return VARIANT.sub("", module)


# Sort the cells of a netlist into units, a unit being a module under its parent module
def units_of(modules, top, macros):
    if top not in modules:
        raise SizeError(f"no module {top} in the netlist")
    levels = {level for _, _, level in LEVELS}
    rows = {}
    paths = {}
    masters = collections.Counter()

    def visit(module, parent, path):
        key = (base_name(module), parent)
        row = rows.setdefault(key, {"instances": 0, "flops": 0, "logic": 0, "macros": 0, "area": 0.0,
                                    "masters": collections.Counter()})
        row["instances"] += 1
        paths[".".join(path)] = key
        for master, instance in modules[module]:
            if master in modules:
                visit(master, key[0], path + [instance])
                continue
            masters[master] += 1
            if CELL.search(master):
                row["flops" if REGISTER.match(master) else "logic"] += 1
                row["masters"][master] += 1
            elif master in macros and master not in levels:
                row["macros"] += 1
            elif master not in levels:
                where = ".".join(path + [instance])
                raise SizeError(f"{master} ({where}) is neither a module of the netlist, a standard cell "
                                f"nor a macro of the design")

    visit(top, None, [])
    return rows, paths, masters


# Check the counts of a netlist against its reports, and give each unit its area
def check(folder, rows, masters, kind):
    registers, usage = read_reports(folder)
    for master in sorted(set(masters) | set(usage)):
        counted = masters.get(master, 0)
        reported = usage.get(master, (0, 0.0))[0]
        if counted != reported:
            raise SizeError(f"the {kind} units add up to {counted} of {master}, "
                            f"where {folder}/synth_cells.rpt counts {reported}")
    total = totals(rows)
    if total["flops"] != registers:
        raise SizeError(f"the {kind} units add up to {total['flops']} registers, "
                        f"where {folder}/synth_results.rpt counts {registers}")
    for row in rows.values():
        row["area"] = sum(count * usage[master][1] / usage[master][0] for master, count in row["masters"].items())
    total = totals(rows)
    print(f"  {kind}: {total['flops'] + total['logic']:,} standard cells ({total['flops']:,} flops), "
          f"{total['area']:,.1f} um2, and {total['macros']} macros, as the reports count")


def totals(rows):
    return {key: sum(row[key] for row in rows.values()) for key in ("flops", "logic", "macros", "area")}


# Give each register of the flat netlist to the unit whose instance path begins its name
def flat_flops(modules, top, paths):
    flops = collections.Counter()
    for master, instance in modules[top]:
        if not (CELL.search(master) and REGISTER.match(master)):
            continue
        parts = instance.split("$")[0].split(".")
        key = paths[""]
        for cut in range(len(parts) - 1, 0, -1):
            prefix = ".".join(parts[:cut])
            if prefix in paths:
                key = paths[prefix]
                break
        flops[key] += 1
    return flops


def read_level(label, top, units_folder, flat_folder, macros):
    print(f"reading the {label.lower()} ({top})")
    modules = Parser(os.path.join(units_folder, "synth.v")).modules()
    rows, paths, masters = units_of(modules, top, macros)
    check(units_folder, rows, masters, "kept")

    flat_modules = Parser(os.path.join(flat_folder, "synth.v")).modules()
    flat_rows, _, flat_masters = units_of(flat_modules, top, macros)
    if len(flat_rows) != 1:
        raise SizeError(f"{flat_folder}/synth.v is not flat: it holds {len(flat_rows) - 1} kept modules")
    check(flat_folder, flat_rows, flat_masters, "flat")

    return {"label": label, "top": top, "rows": rows, "flat": totals(flat_rows),
            "flat_flops": flat_flops(flat_modules, top, paths)}


def rtl_commit():
    def git(*words):
        result = subprocess.run(["git", "-C", ROOT, *words], capture_output=True, text=True)
        if result.returncode != 0:
            raise SizeError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout.strip()

    commit = git("log", "-1", "--format=%h", "--", "rtl")
    if not commit:
        raise SizeError("no commit holds rtl/")
    return commit + (" with uncommitted changes" if git("status", "--porcelain", "--", "rtl") else "")


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.0f}"


def table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


def total_table(levels):
    columns = [level["label"] for level in levels]
    figures = []
    for level in levels:
        kept = totals(level["rows"])
        flat = level["flat"]
        figures.append({"flat": flat["flops"] + flat["logic"], "flat_flops": flat["flops"], "flat_area": flat["area"],
                        "kept": kept["flops"] + kept["logic"], "kept_area": kept["area"], "macros": flat["macros"]})
    if len(levels) == 2:
        columns.append("Engine (four slices and the top)")
        slice_figures, top_figures = figures
        figures.append({key: SLICES * slice_figures[key] + top_figures[key] for key in slice_figures})

    def share(kept, flat):
        return f"{100.0 * (kept - flat) / flat:+.1f}%"

    body = [
        ["Standard cells, flat"] + [number(figure["flat"]) for figure in figures],
        ["Flops, flat"] + [number(figure["flat_flops"]) for figure in figures],
        ["Cell area, flat (um2)"] + [area(figure["flat_area"]) for figure in figures],
        ["Standard cells, units kept"] + [number(figure["kept"]) for figure in figures],
        ["Cell area, units kept (um2)"] + [area(figure["kept_area"]) for figure in figures],
        ["Cells, units kept against flat"] + [share(figure["kept"], figure["flat"]) for figure in figures],
        ["Area, units kept against flat"] + [share(figure["kept_area"], figure["flat_area"]) for figure in figures],
        ["SRAM macros"] + [figure["macros"] for figure in figures],
    ]
    return table("Synthesized size", ["Figure"] + columns, body)


def unit_table(level):
    rows = sorted(level["rows"].items(), key=lambda item: (-(item[1]["flops"] + item[1]["logic"]), item[0]))
    body = []
    for (module, parent), row in rows:
        body.append([f"``{module}``", f"``{parent}``" if parent else "", row["instances"], number(row["flops"]),
                     number(row["logic"]), number(row["flops"] + row["logic"]), area(row["area"]),
                     row["macros"] or ""])
    total = totals(level["rows"])
    body.append(["total", "", "", number(total["flops"]), number(total["logic"]),
                 number(total["flops"] + total["logic"]), area(total["area"]), total["macros"]])
    header = ["Unit", "Within", "Instances", "Flops", "Logic cells", "Cells", "Area (um2)", "Macros"]
    return table(f"{level['label']} (``{level['top']}``) by unit, units kept", header, body)


# Name the units whose flops differ from the flat netlist
def flop_note(level):
    differ = []
    for key, row in sorted(level["rows"].items(), key=lambda item: item[0][0]):
        flat = level["flat_flops"].get(key, 0)
        if flat != row["flops"]:
            differ.append(f"``{key[0]}`` ({number(row['flops'])} here, {number(flat)} flat)")
    name = level["label"].lower()
    if not differ:
        return [f"Every unit of the {name} has the same flops as in the flat netlist.", ""]
    return [f"Every unit of the {name} has the same flops as in the flat netlist, except "
            + ", ".join(differ) + ".", ""]


def write(path, levels, commit):
    lines = [
        ".. Generated by scripts/unit_sizes.py (make unit-sizes) from the synthesized netlists. Do not edit.",
        "",
        f"Synthesis of RTL commit {commit}, flat as laid out and again with every module kept.",
        "",
    ]
    lines += total_table(levels)
    for level in levels:
        lines += unit_table(level)
        lines += flop_note(level)
    with open(path, "w") as target:
        target.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Tabulate the cells and flops of every unit of each level")
    parser.add_argument("--slice", nargs=2, metavar=("UNITS", "FLAT"),
                        help="synthesis folders of the slice, with the units kept and flat")
    parser.add_argument("--top", nargs=2, metavar=("UNITS", "FLAT"),
                        help="synthesis folders of the top, with the units kept and flat")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description")
    parser.add_argument("--out", required=True, help="table file to write")
    parser.add_argument("--expect-fail", metavar="TEXT", help="pass only if the run fails with this message")
    args = parser.parse_args()

    try:
        if not (args.slice or args.top):
            raise SizeError("name the slice, the top or both")
        with open(args.design) as design:
            macros = set(json.load(design)["macros"])
        levels = []
        for option, label, top in LEVELS:
            folders = getattr(args, option)
            if folders:
                levels.append(read_level(label, top, folders[0], folders[1], macros))
        write(args.out, levels, rtl_commit())
    except (SizeError, OSError, KeyError, ValueError) as error:
        message = str(error)
        if args.expect_fail is None:
            print(f"unit sizes: {message}")
            sys.exit(1)
        if args.expect_fail in message:
            print(f"unit sizes: fails as expected: {message}")
            sys.exit(0)
        print(f"unit sizes: fails with '{message}', where '{args.expect_fail}' was expected")
        sys.exit(1)

    if args.expect_fail is not None:
        print(f"unit sizes: passed, where a failure with '{args.expect_fail}' was expected")
        sys.exit(1)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
