import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CHECK_CYCLES = 128


def fail(level, message):
    print(f"FAIL scan shift {level}: {message}")
    sys.exit(1)


# CELL MODELS
# read_liberty leaves out the clock gates, whose function is a state table;
# each ICG master gets a latch-based model below.
def cell_models(liberty_files, out_dir):
    cells = os.path.join(out_dir, "cells.v")
    script = os.path.join(out_dir, "cells.ys")
    with open(script, "w") as handle:
        for path in liberty_files:
            handle.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n")
        handle.write(f"write_verilog -noattr {cells}\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out_dir, "cells.log"), script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(cells):
        return None
    return cells


def clock_gate_models(names, out_dir):
    path = os.path.join(out_dir, "clock_gates.v")
    with open(path, "w") as handle:
        for name in sorted(names):
            handle.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n")
            handle.write("  reg enable_latched;\n")
            handle.write("  always_latch if (!CLK) enable_latched = ENA | SE;\n")
            handle.write("  assign GCLK = CLK & enable_latched;\n")
            handle.write("endmodule\n\n")
    return path


# CHAIN TRACE
# From a scan input, the path runs through buffers and inverters to exactly one
# SI pin or scan output. Each SDFH inverts, since it has only QN.
class Tracer:
    def __init__(self, flat, top):
        self.flat = flat
        self.drivers, self.loads = flat.connectivity()
        self.input_ports = {}
        self.output_ports = {}
        for bit, direction in top.direction.items():
            if direction == "output" and bit.startswith("scan_out["):
                self.output_ports.setdefault(flat.find(bit), []).append(bit)
            elif direction == "input":
                self.input_ports[flat.find(bit)] = bit

    def output_net(self, index, pin):
        return self.flat.find(self.flat.cells[index][2][pin])

    def next_stops(self, net):
        stops = []
        pending = [(self.flat.find(net), 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.output_ports.get(current, []):
                stops.append(("port", port, inverted))
            for index, pin in self.loads.get(current, []):
                cell = self.flat.cells[index][1]
                if BUFFER.match(cell) and pin == "A":
                    pending.append((self.output_net(index, "Y"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.output_net(index, "Y"), inverted ^ 1))
                elif pin == "SI":
                    stops.append(("flop", index, inverted))
        return stops

    # clock port behind a flop, through buffers, inverters and clock gates
    def clock_root(self, index):
        net = self.flat.cells[index][2]["CLK"]
        for _ in range(64):
            root = self.flat.find(net)
            if root in self.input_ports:
                return self.input_ports[root]
            if root not in self.drivers:
                return "undriven"
            driver, _ = self.drivers[root][0]
            path, cell, pins = self.flat.cells[driver]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"]
            elif cell.startswith("ICG"):
                net = pins["CLK"]
            else:
                return path
        return "unknown"

    def chain(self, number):
        members = []
        inverted = 0
        net = f"scan_in[{number}]"
        while True:
            stops = self.next_stops(net)
            where = self.flat.cells[members[-1]][0] if members else f"scan_in[{number}]"
            if not stops:
                return members, inverted, f"ends after {len(members)} flops at {where}, whose output reaches no SI pin or scan_out"
            if len(stops) > 1:
                names = [stop[1] if stop[0] == "port" else self.flat.cells[stop[1]][0] for stop in stops[:3]]
                return members, inverted, f"forks after {where} into {', '.join(names)}"
            kind, target, link_inverted = stops[0]
            inverted ^= link_inverted
            if kind == "port":
                if target != f"scan_out[{number}]":
                    return members, inverted, f"leaves on {target}"
                return members, inverted, None
            if target in members:
                return members, inverted, f"loops back to {self.flat.cells[target][0]}"
            members.append(target)
            inverted ^= 1
            net = self.flat.cells[target][2]["QN"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, default=500)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()
    level = options.top
    started = time.time()
    os.makedirs(options.out, exist_ok=True)

    # INPUTS
    for path in options.netlist + options.model + options.liberty:
        if not os.path.isfile(path):
            fail(level, f"missing {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(level, f"{tool} not found")

    cells = cell_models(options.liberty, options.out)
    if cells is None:
        fail(level, "yosys could not read the Liberty files")
    with open(cells) as handle:
        directions = netlist.directions(handle.read())
    for path in options.model:
        with open(path) as handle:
            directions.update(netlist.directions(handle.read()))

    modules = {}
    for path in options.netlist:
        with open(path) as handle:
            try:
                modules.update(netlist.parse(handle.read()))
            except (ValueError, IndexError) as error:
                fail(level, f"cannot read {path}: {error}")
    if level not in modules:
        fail(level, f"no module {level} in {' '.join(options.netlist)}")
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    gates = {cell for cell in used if cell.startswith("ICG")}
    for name in gates:
        directions[name] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
    gate_models = clock_gate_models(gates, options.out)

    # physical cells, such as taps, have no Liberty view and no pins
    physical = {cell for module in modules.values() for cell, _, pins in module.instances
                if cell not in directions and cell not in modules and not pins}
    for name in physical:
        directions[name] = {}
    with open(os.path.join(options.out, "physical.v"), "w") as handle:
        for name in sorted(physical):
            handle.write(f"module {name};\nendmodule\n")
    try:
        flat = netlist.Flat(modules, level, directions)
    except KeyError as error:
        fail(level, error.args[0])

    # TRACE
    tracer = Tracer(flat, modules[level])
    chains = []
    problems = []
    for number in range(options.chains):
        members, inverted, problem = tracer.chain(number)
        chains.append((members, inverted))
        if problem:
            problems.append(f"chain {number} {problem}")
        elif len(members) > options.limit:
            problems.append(f"chain {number} has {len(members)} flops, over {options.limit}")
        elif not members:
            problems.append(f"chain {number} has no flop")
    chained = {index for members, _ in chains for index in members}
    scan_flops = [index for index, (_, cell, pins) in enumerate(flat.cells) if "SI" in pins and "SE" in pins]
    plain_registers = [flat.cells[index][0] for index, (_, cell, pins) in enumerate(flat.cells)
                       if REGISTER.match(cell) and "SI" not in pins]
    missing = [flat.cells[index][0] for index in scan_flops if index not in chained]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if plain_registers:
        problems.append(f"{len(plain_registers)} registers without scan, first {plain_registers[0]}")

    # the bench shifts every chain on one tester clock, so each chain must keep to one clock
    clocks = []
    for number, (members, _) in enumerate(chains):
        roots = sorted({tracer.clock_root(index) for index in members})
        clocks.append(" ".join(roots))
        if len(roots) > 1:
            problems.append(f"chain {number} mixes clocks {', '.join(roots)}")

    lengths = [len(members) for members, _ in chains]
    with open(os.path.join(options.out, "chains.rpt"), "w") as handle:
        for number, (members, inverted) in enumerate(chains):
            first = flat.cells[members[0]][0] if members else "-"
            last = flat.cells[members[-1]][0] if members else "-"
            handle.write(f"chain {number}: {len(members)} flops on {clocks[number]}, "
                         f"{'inverting' if inverted else 'not inverting'}, first {first}, last {last}\n")
        for problem in problems:
            handle.write(f"problem: {problem}\n")
    for problem in problems[:12]:
        print(problem)
    if problems:
        fail(level, f"{len(problems)} chain problems in the netlist, {options.chains} chains, "
                    f"{len(chained)} of {len(scan_flops)} scan flops chained")

    # BENCH
    cycles = max(lengths) + CHECK_CYCLES
    with open(os.path.join(options.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {options.chains};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        packed = ", ".join(f"16'd{length}" for length in reversed(lengths))
        handle.write(f"localparam logic [16*CHAINS-1:0] LENGTH = {{{packed}}};\n")
        packed = "".join(str(inverted) for _, inverted in reversed(chains))
        handle.write(f"localparam logic [CHAINS-1:0] INVERTED = {options.chains}'b{packed};\n")

    # every functional input is held low
    top = modules[level]
    port_directions = {bit.split("[")[0]: direction for bit, direction in top.direction.items()}
    connections = []
    for port, direction in port_directions.items():
        if port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            connections.append(f"    .{port} ({port})")
        elif port in ("clk", "hclk"):
            connections.append(f"    .{port} (clock)")
        elif port in ("rst_n", "hresetn"):
            connections.append(f"    .{port} (resets_n)")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    with open(os.path.join(options.out, "scan_dut.sv"), "w") as handle:
        handle.write("module scan_dut (\n")
        handle.write("  input  logic clock,\n  input  logic resets_n,\n  input  logic scan_en,\n")
        handle.write("  input  logic test_mode,\n")
        handle.write(f"  input  logic [{options.chains - 1}:0] scan_in,\n")
        handle.write(f"  output logic [{options.chains - 1}:0] scan_out\n);\n\n")
        handle.write(f"  {level} u_dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")

    # SIMULATION
    build = os.path.join(options.out, "obj")
    # partitions are verilated once and reused by every instance
    partitions = sorted(name for name in modules if name != level)
    control = os.path.join(options.out, "partitions.vlt")
    with open(control, "w") as handle:
        handle.write("`verilator_config\n")
        for name in partitions:
            handle.write(f'hier_block -module "{name}"\n')
    hierarchy = ["--hierarchical", control] if partitions else []
    command = ["verilator", *hierarchy, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "--threads", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-I" + options.out,
               "--Mdir", build, "--build-jobs", str(options.jobs), "--verilate-jobs", str(options.jobs),
               os.path.join(HERE, "scan_shift_tb.sv"), os.path.join(options.out, "scan_dut.sv"),
               cells, gate_models, os.path.join(options.out, "physical.v")] + options.model + options.netlist
    with open(os.path.join(options.out, "verilator.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(level, f"verilator build failed, see {options.out}/verilator.log")
    built = time.time()
    run = subprocess.run([os.path.join(build, "Vscan_shift_tb")], capture_output=True, text=True)
    with open(os.path.join(options.out, "simulation.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", run.stdout, flags=re.M))
    for line in run.stdout.splitlines():
        if line.startswith("chain "):
            print(line)
    summary = (f"{options.chains} chains, {len(chained)} flops, lengths {min(lengths)} to {max(lengths)}, "
               f"{figures.get('scan_passes', '?')} passes of {cycles} cycles, "
               f"build {built - started:.0f} s, run {time.time() - built:.0f} s")
    if run.returncode != 0 or "BENCH PASS" not in run.stdout:
        fail(level, f"{figures.get('scan_chains_failed', '?')} of {options.chains} chains shifted wrong, {summary}")
    print(f"PASS scan shift {level}: {summary}")


if __name__ == "__main__":
    main()
