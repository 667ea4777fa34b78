#!/usr/bin/env python3
# Four-state reset simulation
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import netlist

CORE_HALF_PERIOD = 0.5208
RING_HALF_PERIOD = 2.5
SETTLE_NS = 30
HOLD_NS = 60
RUN_NS = 300
TIME_LIMIT_S = 1800


def fail(message):
    print(f"reset_sim: {message}")
    sys.exit(2)


# Read the ANSI port list of an RTL module
def rtl_ports(paths, top):
    for path in paths:
        text = open(path).read()
        match = re.search(r"^module\s+" + re.escape(top) + r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.M | re.S)
        if not match:
            continue
        header = re.sub(r"//[^\n]*", "", match.group(1))
        ports = []
        for declaration in header.split(","):
            found = re.match(r"\s*(input|output)\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*$", declaration)
            if not found:
                fail(f"cannot read the port '{declaration.strip()}' of {top}")
            ports.append((found.group(3), found.group(1), found.group(2) or ""))
        return ports
    fail(f"no module {top} in the sources")


# Read the ports of a netlist module
def netlist_ports(paths, top):
    for path in paths:
        modules = netlist.read_modules(path)
        if top in modules:
            module = modules[top]
            ports = []
            for port in module.ports:
                bounds = module.ranges.get(port)
                ports.append((port, module.directions[port], f"[{bounds[0]}:{bounds[1]}]" if bounds else ""))
            return ports
    fail(f"no module {top} in the netlists")


# Hold valids low and readies high, and leave data unknown so that control cannot lean on it
def drive(name):
    if name.startswith("clk"):
        return None
    if name.startswith("rst"):
        return "rst_n"
    if name.endswith("valid") or name in ("scan_en", "scan_in"):
        return "'0"
    if name.endswith("ready"):
        return "'1"
    return "'x"


def testbench(top, ports, watched):
    declarations = []
    connections = []
    for name, direction, width in ports:
        if name.startswith("clk_core"):
            connections.append(f"        .{name}(clk_core)")
        elif name.startswith("clk_ring"):
            connections.append(f"        .{name}(clk_ring)")
        elif direction == "input":
            value = drive(name)
            if value == "rst_n":
                connections.append(f"        .{name}(rst_n)")
            else:
                declarations.append(f"    logic {width} {name} = {value};")
                connections.append(f"        .{name}({name})")
        else:
            declarations.append(f"    wire {width} {name};")
            connections.append(f"        .{name}({name})")
    count = len(watched)
    samples = []
    for index, signal in enumerate(watched):
        reference = signal if "." not in signal else f"dut.{signal}"
        samples.append(f"            if ($isunknown({reference})) begin\n"
                       f"                unknown[{index}]++;\n"
                       f"                if (first[{index}] < 0) first[{index}] = $realtime;\n"
                       f"            end\n"
                       f"            checked[{index}]++;")
    names = ", ".join(f'"{signal}"' for signal in watched)
    newline = "\n"
    return f"""`timescale 1ns/1ps
module reset_x_tb;
    localparam int SIGNALS = {count};
    localparam string NAME [SIGNALS] = '{{{names}}};

    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_n = 1'b0;
    logic checking = 1'b0;
    int checked [SIGNALS];
    int unknown [SIGNALS];
    real first [SIGNALS];
    int failed;
{newline.join(declarations)}

    {top} dut (
{("," + newline).join(connections)}
    );

    always #{CORE_HALF_PERIOD} clk_core = ~clk_core;
    always #{RING_HALF_PERIOD} clk_ring = ~clk_ring;

    // Sample on the falling edges of both clocks
    task automatic sample();
        if (checking) begin
{newline.join(samples)}
        end
    endtask
    always @(negedge clk_core) sample();
    always @(negedge clk_ring) sample();

    initial begin
        for (int index = 0; index < SIGNALS; index++) begin
            first[index] = -1.0;
        end

        // Let both resets take hold, check while they are held, then release them
        #{SETTLE_NS};
        checking = 1'b1;
        $display("resets applied at %0.1f ns, checking {count} signals", $realtime);
        #{HOLD_NS};
        @(negedge clk_ring);
        rst_n = 1'b1;
        $display("resets released at %0.1f ns", $realtime);
        #{RUN_NS};

        failed = 0;
        for (int index = 0; index < SIGNALS; index++) begin
            if (unknown[index] != 0 || checked[index] == 0) begin
                failed++;
                $display("signal %s checked %0d unknown %0d first %0.3f FAIL", NAME[index], checked[index],
                         unknown[index], first[index]);
            end else begin
                $display("signal %s checked %0d unknown 0 first - PASS", NAME[index], checked[index]);
            end
        end
        if (failed != 0) begin
            $error("%0d of %0d signals were unknown after reset", failed, SIGNALS);
        end else begin
            $display("no signal unknown after reset");
        end
        $finish;
    end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Check that control signals are known once the resets are applied")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL sources, ports read from the top module")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists, ports read from the top module")
    parser.add_argument("--cells", help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--watch", nargs="+", required=True, help="signals, ports of the top or instance.port")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    # Read the ports and write the testbench
    sources = args.rtl + args.netlist
    for path in sources + args.model:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    ports = rtl_ports(args.rtl, args.top) if args.rtl else netlist_ports(args.netlist, args.top)
    print(f"read {len(ports)} ports of {args.top}, watching {len(args.watch)} signals")
    bench = os.path.join(args.work, "reset_x_tb.sv")
    with open(bench, "w") as target:
        target.write(testbench(args.top, ports, args.watch))
    models = netlist.cell_models(args.cells, args.work) if args.cells else []
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as target:
        target.write("\n".join(os.path.abspath(path) for path in models + args.model + sources + [bench]) + "\n")

    # Simulate and read each signal's result
    log_path = os.path.join(args.work, "reset_sim.log")
    print(f"simulating {args.top}, log in {log_path}")
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(shlex.split(args.simulator) + [file_list, "reset_x_tb"], stdout=log,
                                 stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"the simulation did not finish: {error}")
    text = open(log_path).read()
    results = {}
    for match in re.finditer(r"^signal (\S+) checked (\d+) unknown (\d+) first (\S+) (PASS|FAIL)$", text, re.M):
        results[match.group(1)] = match.groups()[1:]
    print(f"{'signal':<28} {'samples':>7} {'unknown':>7} {'first X (ns)':>12}  result")
    failed = 0
    for signal in args.watch:
        if signal not in results:
            print(f"{signal:<28} {'':>7} {'':>7} {'':>12}  FAIL (no result)")
            failed += 1
            continue
        checked, unknown, first, verdict = results[signal]
        print(f"{signal:<28} {checked:>7} {unknown:>7} {first:>12}  {verdict}")
        failed += verdict != "PASS"
    if run.returncode != 0:
        print(f"the simulator exited with {run.returncode}")
        print("\n".join(text.splitlines()[-10:]))
    print(f"reset of {args.top}: {len(args.watch) - failed} signals passed, {failed} failed in {time.time() - start:.0f} s")
    if len(results) < len(args.watch) or (failed == 0 and run.returncode != 0):
        fail("the simulation gave no verdict for every signal")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(str(error))
