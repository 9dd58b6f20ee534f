#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

PERIOD_NS = 10
CHECKED_BITS = 256
SEED = 20251

ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def port_index(name):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    if not match:
        fail(f"scan port {name} is not a bit of scan_in or scan_out")
    return int(match.group(1))


# The report escapes brackets in instance names, which the netlist writes as escaped identifiers.
def report_name(text):
    return text.replace("\\", "")


def read_chains(path):
    chains = []
    orders = {}
    section = "head"
    order = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["scan_in", "scan_out"]:
                section = "table"
                continue
            if fields[:2] == ["order", "from"] and len(fields) == 3:
                section = "order"
                order = orders.setdefault(port_index(fields[2]), [])
                continue
            if section == "table":
                if not fields:
                    section = "between"
                    continue
                if len(fields) != 9 or not fields[4].isdigit() or fields[5] not in ("yes", "no"):
                    fail(f"{path}: unparsed line: {line.rstrip()}")
                chains.append({
                    "scan_in": port_index(fields[0]),
                    "scan_out": port_index(fields[1]),
                    "clock": fields[2],
                    "length": int(fields[4]),
                    "inverted": fields[5] == "yes",
                    "through": None if fields[8] == "-" else report_name(fields[8]),
                })
            elif section == "order" and fields:
                if len(fields) != 3:
                    fail(f"{path}: unparsed line: {line.rstrip()}")
                order.append(report_name(fields[2]))
    if not chains:
        fail(f"{path}: no chain table")
    return chains, orders


# Fill, taps and decaps have neither pins nor function, so their instances are left out of the copy that is
# simulated.
def logic_copy(path, work, index):
    physical = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\s*$")
    copy = os.path.join(work, f"netlist_{index}.v")
    removed = {}
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            match = physical.match(line)
            if match:
                removed[match.group(1)] = removed.get(match.group(1), 0) + 1
            else:
                target.write(line)
    if removed:
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(removed.items()))
        print(f"physical-only cells left out of {path}: {counts}")
    return copy


# modules of a structural netlist: ports, instances by master, and instance names
def read_netlist(paths):
    modules = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    port = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                if current is None:
                    match = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
                    if match:
                        current = {"ports": [], "instances": {}, "names": {}}
                        modules[match.group(1)] = current
                    continue
                if line.startswith("endmodule"):
                    current = None
                    continue
                match = port.match(line)
                if match:
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                    current["ports"].append((match.group(1), match.group(5), width))
                    continue
                match = instance.match(line)
                if match and match.group(1) not in ("module", "assign", "wire", "input", "output"):
                    masters = current["instances"]
                    masters[match.group(1)] = masters.get(match.group(1), 0) + 1
                    current["names"][match.group(2).lstrip("\\")] = match.group(1)
    return modules


def count_flops(modules, name):
    total = 0
    for master, count in modules[name]["instances"].items():
        if master.startswith("SDF"):
            total += count
        elif master in modules:
            total += count * count_flops(modules, master)
    return total


def used_masters(modules, name, found):
    for master in modules[name]["instances"]:
        if master in modules:
            used_masters(modules, master, found)
        else:
            found.add(master)
    return found


def cell_models(work, masters, extra_modules):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    script = []
    for threshold in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            files = sorted(glob.glob(f"{kit}/asap7sc7p5t_{group}_{threshold}VT_TT_nldm_2*.lib*"))
            if len(files) != 1:
                fail(f"expected one Liberty file for {group} {threshold}VT, found {len(files)}")
            script.append(f"read_liberty -ignore_miss_func {files[0]}")
    models = os.path.join(work, "cells.v")
    script.append(f"write_verilog -noattr {models}")
    with open(os.path.join(work, "cells.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), os.path.join(work, "cells.ys")], "yosys")

    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))
    defined |= extra_modules

    # clock gates from their state table
    extra = []
    for master in sorted(masters - defined):
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        else:
            fail(f"no model for {master}")
    with open(os.path.join(work, "extra_cells.v"), "w") as handle:
        handle.write("\n".join(extra))
    return [models, os.path.join(work, "extra_cells.v")]


def testbench(work, top, ports, clocks, width, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    inputs = []
    for direction, name, size in ports:
        range_text = f"[{size - 1}:0] " if size > 1 else ""
        lines.append(f"  logic {range_text}{name};")
        if direction == "input" and name not in clocks and name not in ("scan_en", "test_mode", "scan_in"):
            inputs.append((name, size))
    lines += [
        "  logic clock = 1'b0;",
        f"  logic [{width - 1}:0] applied;",
        "  int handle;",
        "",
        f"  always #{PERIOD_NS / 2} clock = !clock;",
        "",
    ]
    for clock in clocks:
        lines.append(f"  assign {clock} = clock;")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines += ["  );", ""]

    # functional inputs change every cycle, which shift mode must not see
    lines += ["  task automatic scramble();"]
    for name, size in inputs:
        words = (size + 31) // 32
        value = ", ".join(["$urandom()"] * words) if words > 1 else "$urandom()"
        lines.append(f"    {name} = {size}'({{{value}}});" if words > 1 else f"    {name} = {size}'({value});")
    lines += ["  endtask", ""]

    lines += [
        "  initial begin",
        f"    void'($urandom({SEED}));",
        f'    handle = $fopen("{work}/shift.txt", "w");',
        "    scan_en = 1'b1;",
        "    test_mode = 1'b1;",
        "    scramble();",
        f"    scan_in = {width}'({{" + ", ".join(["$urandom()"] * ((width + 31) // 32)) + "});",
        "    applied = scan_in;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clock);",
        '      $fwrite(handle, "%b %b\\n", applied, scan_out);',
        "      scramble();",
        f"      scan_in = {width}'({{" + ", ".join(["$urandom()"] * ((width + 31) // 32)) + "});",
        "      applied = scan_in;",
        "    end",
        "    $fclose(handle);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run(command, name, log=None):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        fail(f"{name} exited with {result.returncode}")
    return result.stdout


# the output bit that a chain gives back, as (delay in cycles, inverted), or None
def best_match(inputs, outputs, skip):
    for delay in range(len(inputs) - CHECKED_BITS):
        for inverted in (False, True):
            if all(outputs[t] == (inputs[t - delay] ^ inverted) for t in range(max(skip, delay), len(inputs))):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--clock", action="append", required=True, help="clock port driven at the shift rate")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    for path in [args.chains] + args.netlist + args.model:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    chains, orders = read_chains(args.chains)
    netlists = [logic_copy(path, work, index) for index, path in enumerate(args.netlist)]
    modules = read_netlist(netlists)
    if args.top not in modules:
        fail(f"no module {args.top} in {', '.join(args.netlist)}")
    ports = modules[args.top]["ports"]
    widths = {name: size for _, name, size in ports}
    for name in ["scan_en", "test_mode", "scan_in", "scan_out"] + args.clock:
        if name not in widths:
            fail(f"{args.top} has no port {name}")
    width = widths["scan_in"]
    if widths["scan_out"] != width:
        fail("scan_in and scan_out differ in width")
    used = set()
    for chain in chains:
        for key in ("scan_in", "scan_out"):
            if chain[key] >= width or (key, chain[key]) in used:
                fail(f"{key}[{chain[key]}] is out of range or on two chains")
            used.add((key, chain[key]))
    if len(chains) != width:
        fail(f"{len(chains)} chains for {width} scan ports")

    # every register on a chain
    flops = count_flops(modules, args.top)
    listed = sum(chain["length"] for chain in chains)
    print(f"registers in the netlist {flops}, on the chains {listed}")
    if flops != listed:
        fail(f"{flops} scan flops in {args.top}, {listed} on its chains")

    # The chains were stitched before the clock, route and ECO stages, so every register and hardened block
    # that the report names must still be in the netlist under its name.
    names = modules[args.top]["names"]
    for chain in chains:
        scan_in = chain["scan_in"]
        if chain["through"] is not None:
            if scan_in in orders:
                fail(f"scan_in[{scan_in}] runs through {chain['through']} and has its own order")
            if names.get(chain["through"]) not in modules:
                fail(f"scan_in[{scan_in}] runs through {chain['through']}, which is no block instance of {args.top}")
            continue
        order = orders.get(scan_in, [])
        if len(order) != chain["length"]:
            fail(f"scan_in[{scan_in}]: {len(order)} registers in the report's order, {chain['length']} in its table")
        missing = [name for name in order if not names.get(name, "").startswith("SDF")]
        if missing:
            fail(f"scan_in[{scan_in}]: {len(missing)} registers of the report not in {args.top}, first {missing[0]}")
    unlisted = sorted(set(orders) - {chain["scan_in"] for chain in chains})
    if unlisted:
        fail(f"an order from scan_in[{unlisted[0]}] and no such chain in the table")
    ordered = [name for order in orders.values() for name in order]
    if len(set(ordered)) != len(ordered):
        fail("a register is listed twice in the report's orders")
    print(f"registers named in the report and found in {args.top}: {len(ordered)}")

    # build
    model_modules = set()
    for path in args.model:
        with open(path) as handle:
            model_modules |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    masters = used_masters(modules, args.top, set())
    cells = cell_models(work, masters, model_modules)
    cycles = max(chain["length"] for chain in chains) + CHECKED_BITS
    bench = testbench(work, args.top, ports, args.clock, width, cycles)
    build = os.path.join(work, "obj")
    # the model runs for a few thousand cycles only, so its C++ is compiled unoptimized, in a quarter of the time
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--threads", "1", "-O1",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift",
         *cells, *args.model, *netlists, bench],
        "verilator", os.path.join(work, "verilator.log"))
    run([os.path.join(build, "scan_shift")], "simulation", os.path.join(work, "simulation.log"))

    # check each chain's output against its input, delayed by its length
    records = []
    with open(os.path.join(work, "shift.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or not re.fullmatch(r"[01]+", fields[0] + fields[1]):
                fail(f"unparsed simulation output: {line.rstrip()}")
            records.append(fields)
    if len(records) != cycles:
        fail(f"{len(records)} cycles simulated, {cycles} expected")

    failed = 0
    print(f"{'scan_in':>8} {'scan_out':>8} {'clock':<10} {'length':>7} {'inverted':>8} {'checked':>8}  result")
    for chain in sorted(chains, key=lambda item: item["scan_in"]):
        inputs = [int(record[0][width - 1 - chain["scan_in"]]) for record in records]
        outputs = [int(record[1][width - 1 - chain["scan_out"]]) for record in records]
        delay = chain["length"] - 1
        errors = sum(outputs[t] != (inputs[t - delay] ^ chain["inverted"]) for t in range(delay, cycles))
        result = "pass"
        if errors:
            failed += 1
            match = best_match(inputs, outputs, delay)
            if match:
                found = f"shifts {match[0] + 1} registers, {'inverted' if match[1] else 'not inverted'}"
            else:
                found = f"output {'constant ' + str(outputs[-1]) if len(set(outputs[delay:])) == 1 else 'unrelated to the input'}"
            result = f"FAIL, {errors} wrong bits, {found}"
        print(f"{chain['scan_in']:>8} {chain['scan_out']:>8} {chain['clock']:<10} {chain['length']:>7} "
              f"{'yes' if chain['inverted'] else 'no':>8} {cycles - delay:>8}  {result}")

    if failed:
        fail(f"{failed} of {len(chains)} chains")
    print(f"PASS scan shift: {len(chains)} chains, {listed} registers, {CHECKED_BITS} bits through each at "
          f"{1000 / PERIOD_NS:.0f} MHz")


if __name__ == "__main__":
    main()
