#!/usr/bin/env python3
# Scan shift simulation
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import netlist

EXTRA_CYCLES = 128
TIME_LIMIT_S = 1800
FOLLOW = re.compile(r"^(BUF|HB|INV)")


class ChainError(Exception):
    pass


TRACE_ERRORS = (ChainError, KeyError, IndexError, ValueError)


def fail(message):
    print(f"scan_sim: {message}")
    sys.exit(2)


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.cache = {}

    # Index the input pins that a scan path can pass through
    def loads_of(self, module):
        if module.name not in self.loads:
            loads = {}
            for instance in module.instances:
                if instance.master in self.modules:
                    block = self.modules[instance.master]
                    for pin, nets in instance.pins.items():
                        if block.directions.get(pin) == "input":
                            for net, bit in zip(nets, block.port_bits(pin)):
                                loads.setdefault(net, []).append((instance, bit))
                elif instance.master.startswith("SDF") and "SI" in instance.pins:
                    loads.setdefault(instance.pins["SI"][0], []).append((instance, "SI"))
                elif FOLLOW.match(instance.master) and "A" in instance.pins:
                    loads.setdefault(instance.pins["A"][0], []).append((instance, "A"))
            self.loads[module.name] = loads
        return self.loads[module.name]

    # Walk from a net through buffers and inverters to the next scan input or scan output
    def next_stop(self, module, net):
        loads = self.loads_of(module)
        outputs = {bit for port in module.ports if module.directions[port] == "output"
                   and port.startswith("scan_out") for bit in module.port_bits(port)}
        stops = []
        front = [(net, 0)]
        seen = set()
        while front:
            current, inversions = front.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                stops.append(("port", current, inversions))
            for instance, pin in loads.get(current, []):
                if pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif pin == "A":
                    step = 1 if instance.master.startswith("INV") else 0
                    front.append((instance.pins["Y"][0], inversions + step))
                elif pin.startswith("scan_in"):
                    stops.append(("block", (instance, pin), inversions))
        if len(stops) != 1:
            names = [stop[1] if stop[0] == "port" else getattr(stop[1], "name", str(stop[1])) for stop in stops]
            raise ChainError(f"net {net} in {module.name} reaches {len(stops)} scan stops {names[:4]}")
        return stops[0]

    # Follow one chain of a module from a scan input to its scan output
    def trace(self, module, start):
        key = (module.name, start)
        if key in self.cache:
            return self.cache[key]
        length = 0
        inversions = 0
        flops = set()
        net = start
        while True:
            kind, stop, count = self.next_stop(module, net)
            inversions += count
            if kind == "port":
                break
            if kind == "flop":
                if stop.name in flops:
                    raise ChainError(f"chain from {start} in {module.name} loops at {stop.name}")
                flops.add(stop.name)
                length += 1
                inversions += 1
                net = stop.pins["QN"][0]
            else:
                instance, pin = stop
                block = self.modules[instance.master]
                end, block_length, block_inversions = self.trace(block, pin)
                length += block_length
                inversions += block_inversions
                port = re.sub(r"\[\d+\]$", "", end)
                index = block.port_bits(port).index(end)
                net = instance.pins[port][index]
        result = (stop, length, inversions)
        self.cache[key] = result
        return result


def testbench(module, chains):
    count = len(chains)
    cycles = max(length for length, _ in chains) + EXTRA_CYCLES
    lengths = ", ".join(str(length) for length, _ in chains)
    inverted = ", ".join(str(inversions % 2) for _, inversions in chains)
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port.startswith("clk"):
            value = "clk"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port.startswith("rst"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"        .{port}({value})")
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
    localparam int CHAINS = {count};
    localparam int CYCLES = {cycles};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit INVERTED [CHAINS] = '{{{inverted}}};

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    int checked [CHAINS];
    int wrong [CHAINS];
    int unknown [CHAINS];
    int failed;

    {module.name} dut (
{("," + chr(10)).join(connections)}
    );

    // Scramble chain and cycle into one pattern bit
    function automatic bit pattern(int chain, int cycle);
        int unsigned value;
        value = (cycle + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
        value = value ^ (value >> 15);
        value = value * 32'h2C1B3C6D;
        value = value ^ (value >> 13);
        return value[11];
    endfunction

    // Shift mode runs both clocks at 10 ns
    always #5 clk = ~clk;

    // Shift the pattern in, and compare what leaves each chain once it is full
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern(chain, 0);
        end
        for (int cycle = 1; cycle <= CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain]) begin
                    checked[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        unknown[chain]++;
                    end else if (scan_out[chain] != (pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain])) begin
                        wrong[chain]++;
                    end
                end
                scan_in[chain] = pattern(chain, cycle);
            end
            if (cycle % 200 == 0) begin
                $display("shifted %0d of %0d cycles", cycle, CYCLES);
            end
        end

        // Report each chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d length %0d inverted %0d checked %0d wrong %0d unknown %0d %s", chain, LENGTH[chain],
                     INVERTED[chain], checked[chain], wrong[chain], unknown[chain],
                     (wrong[chain] == 0 && unknown[chain] == 0 && checked[chain] > 0) ? "PASS" : "FAIL");
            if (wrong[chain] != 0 || unknown[chain] != 0 || checked[chain] == 0) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("%0d of %0d chains failed", failed, CHAINS);
        end else begin
            $display("all %0d chains passed", CHAINS);
        end
        $finish;
    end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Simulate a scan shift through every chain of a level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the level's and its blocks'")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    # Read the netlists
    modules = {}
    for path in args.netlist:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        modules.update(netlist.read_modules(path))
        print(f"read {path}")
    if args.top not in modules:
        fail(f"no module {args.top} in the netlists")
    module = modules[args.top]

    # Trace every chain for its length and inversion
    tracer = Tracer(modules)
    chains = []
    problems = 0
    for index, start_bit in enumerate(reversed(module.port_bits("scan_in"))):
        try:
            end, length, inversions = tracer.trace(module, start_bit)
        except TRACE_ERRORS as error:
            print(f"chain {index}: FAIL trace: {error}")
            problems += 1
            continue
        if end != f"scan_out[{index}]":
            print(f"chain {index}: FAIL trace: ends at {end}")
            problems += 1
        print(f"chain {index}: {length} flops, {inversions} inversions, traced to {end}")
        chains.append((length, inversions))
    if problems:
        fail(f"{problems} chains could not be traced")

    # Write the testbench and file list
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as target:
        target.write(testbench(module, chains))
    files = netlist.cell_models(args.cells, args.work) + args.model + args.netlist + [bench]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as target:
        target.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # Simulate, then read each chain's result
    log_path = os.path.join(args.work, "scan_sim.log")
    print(f"simulating {len(chains)} chains, log in {log_path}")
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(shlex.split(args.simulator) + [file_list, "scan_shift_tb"], stdout=log,
                                 stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"the simulation did not finish: {error}")
    with open(log_path) as log:
        text = log.read()
    results = {}
    line = re.compile(r"^chain (\d+) length (\d+) inverted (\d) checked (\d+) wrong (\d+) unknown (\d+) (PASS|FAIL)$", re.M)
    for match in line.finditer(text):
        results[int(match.group(1))] = match.groups()
    print(f"{'chain':>5} {'length':>6} {'inverted':>8} {'checked':>7} {'wrong':>5} {'unknown':>7}  result")
    failed = 0
    for index in range(len(chains)):
        if index not in results:
            print(f"{index:>5} {'':>6} {'':>8} {'':>7} {'':>5} {'':>7}  FAIL (no result)")
            failed += 1
            continue
        _, length, inverted, checked, wrong, unknown, verdict = results[index]
        print(f"{index:>5} {length:>6} {'yes' if inverted == '1' else 'no':>8} {checked:>7} {wrong:>5} {unknown:>7}  {verdict}")
        failed += verdict != "PASS"
    if run.returncode != 0:
        print(f"the simulator exited with {run.returncode}")
        print("\n".join(text.splitlines()[-15:]))
    print(f"scan shift of {args.top}: {len(chains) - failed} chains passed, {failed} failed in {time.time() - start:.0f} s")
    if len(results) < len(chains) or (failed == 0 and run.returncode != 0):
        fail("the simulation gave no verdict for every chain")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(str(error))
