#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

LEVELS = {
    "tile": {"odb": "build/tile/3_place.odb", "chains": "build/tile/scan_chains.txt", "top": "sce_tile",
             "work": "build/own/scan"},
    "top": {"odb": "build/top/3_place.odb", "chains": "build/top/reports/scan_chains.txt", "top": "sce_top",
            "work": "build/own/scan_top"},
}
TILE = "sce_tile"
TILE_COUNT = 4
TILE_CHAINS = 2
CLOCKS = ("core_clk", "noc_clk")

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=sorted(LEVELS), default="tile")
parser.add_argument("--odb", help="placed database with stitched chains")
parser.add_argument("--netlist", help="netlist already written from the database, in place of --odb")
parser.add_argument("--chains", help="chain listing of the stitch step")
parser.add_argument("--tile-netlist", default="build/tile/final.v", help="netlist of the tile, for --level top")
parser.add_argument("--tile-chains", default="build/tile/scan_chains.txt", help="chain listing of the tile, for --level top")
parser.add_argument("--top")
parser.add_argument("--work")
parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
parser.add_argument("--threads", type=int, default=2, help="Verilator build and run threads")
parser.add_argument("--margin", type=int, default=16, help="pattern bits past the chain length")
parser.add_argument("--seed", type=int, default=7)
parser.add_argument("--self-test", action="store_true", help="cut links in a copy and expect exactly their chains to fail")
args = parser.parse_args()
for key, value in LEVELS[args.level].items():
    if getattr(args, key) is None:
        setattr(args, key, value)

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
if args.self_test:
    args.work = os.path.join(args.work, "self_test")
os.makedirs(args.work, exist_ok=True)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"scan_shift: {command[0]} failed, see {log}")


def plain(name):
    return name.replace("\\", "").strip()


def reference(scope, net):
    path = f"dut.{scope}." if scope else "dut."
    return f"{path}{net} " if net.startswith("\\") else f"{path}{net}"


instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def parse_module(text, name, path):
    module = re.search(r"^module\s+" + re.escape(name) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"scan_shift: no module {name} in {path}")
    body_start = module.start(2)
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for port in names.split(","):
            ports[port.strip()] = (direction, width.strip())
    instances = {}
    for match in instance_pattern.finditer(body):
        cell, instance, connections = match.groups()
        if cell in ("input", "output", "wire", "assign"):
            continue
        instances[plain(instance)] = {
            "cell": cell,
            "pins": dict(pin_pattern.findall(connections)),
            "span": (body_start + match.start(3), body_start + match.end(3)),
        }
    return {"ports": ports, "instances": instances}


def read_chains(path, scope=""):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            chain, name = line.split(None, 1)
            chains.setdefault(int(chain), []).append((scope, plain(name)))
    if not chains:
        sys.exit(f"scan_shift: no chain in {path}")
    return chains


def width(port):
    return int(port[1].strip("[]").split(":")[0]) + 1 if port[1] else 1


# NETLISTS
netlist_path = args.netlist
if netlist_path is None:
    netlist_path = os.path.join(args.work, f"{args.top}_place.v")
    script = os.path.join(args.work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {args.odb}\nwrite_verilog {netlist_path}\n")
    run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), script], os.path.join(args.work, "write_netlist.log"))

with open(netlist_path) as handle:
    netlist = handle.read()
design = parse_module(netlist, args.top, netlist_path)
modules = {"": design}
sources = [netlist_path]
ports = design["ports"]

if args.level == "top":
    with open(args.tile_netlist) as handle:
        tile = parse_module(handle.read(), TILE, args.tile_netlist)
    sources.append(args.tile_netlist)
    tiles = sorted(name for name, instance in design["instances"].items() if instance["cell"] == TILE)
    if tiles != [f"u_tile{index}" for index in range(TILE_COUNT)]:
        sys.exit(f"scan_shift: expected u_tile0 to u_tile{TILE_COUNT - 1} in {args.top}, found {tiles}")
    for name in tiles:
        modules[name] = tile

cell_pins = {}
for module in {id(module): module for module in modules.values()}.values():
    for instance in module["instances"].values():
        cell_pins.setdefault(instance["cell"], set()).update(instance["pins"])
cell_pins.pop(TILE, None)

# CHAINS
# At the top, tile chain c of u_tile<t> is chain 2t + c, and the top's listing adds its own chains.
chains = read_chains(args.chains)
if args.level == "top":
    tile_chains = read_chains(args.tile_chains)
    if sorted(tile_chains) != list(range(TILE_CHAINS)):
        sys.exit(f"scan_shift: {args.tile_chains} lists chains {sorted(tile_chains)}, not 0 to {TILE_CHAINS - 1}")
    for index in range(TILE_COUNT):
        for chain, flops in tile_chains.items():
            number = TILE_CHAINS * index + chain
            if number in chains:
                sys.exit(f"scan_shift: {args.chains} lists chain {number}, which runs through u_tile{index}")
            chains[number] = [(f"u_tile{index}", name) for _, name in flops]

for chain, flops in sorted(chains.items()):
    for scope, name in flops:
        instance = modules[scope]["instances"].get(name)
        if instance is None or not instance["cell"].startswith("SDFH"):
            sys.exit(f"scan_shift: chain {chain} lists {scope + '/' if scope else ''}{name}, "
                     "which is no scan flop of the netlist")

if "scan_in" not in ports or "scan_out" not in ports:
    sys.exit("scan_shift: the netlist has no scan_in or scan_out port")
chain_ports = width(ports["scan_in"])
if sorted(chains) != list(range(chain_ports)):
    sys.exit(f"scan_shift: the listings give chains {sorted(chains)} for {chain_ports} scan ports")

# SELF-TEST COPY
# The SI pin of a flop in the middle of the first chain of the netlist's own module is left open,
# which cuts that chain. At the top, the scan input of u_tile1's first chain is also tied low
# where it enters the tile, which cuts chain 2 between the port and the tile.
expected_failures = set()
if args.self_test:
    edits = []
    chain = min(number for number, flops in chains.items() if flops[0][0] == "")
    position = len(chains[chain]) // 2
    victim = chains[chain][position][1]
    start, end = design["instances"][victim]["span"]
    connections = netlist[start:end]
    cut = re.sub(r"\.SI\(\s*[^()]*?\s*\)", ".SI()", connections)
    if cut == connections:
        sys.exit(f"scan_shift: could not cut SI of {victim}")
    edits.append((start, end, cut))
    expected_failures.add(chain)
    print(f"self-test: SI of {victim} (chain {chain}, position {position}) left open")

    if args.level == "top":
        start, end = design["instances"]["u_tile1"]["span"]
        connections = netlist[start:end]
        match = re.search(r"\.scan_in\(\s*\{(.*?)\}\s*\)", connections, re.S)
        if not match:
            sys.exit("scan_shift: u_tile1 has no bus connection on scan_in")
        # Escaped names end in a space, so the other bits are kept as written.
        bits = match.group(1).split(",")
        bits[-1] = " 1'b0 "
        cut = connections[:match.start(1)] + ",".join(bits) + connections[match.end(1):]
        edits.append((start, end, cut))
        expected_failures.add(TILE_CHAINS)
        print(f"self-test: scan_in[0] of u_tile1 (chain {TILE_CHAINS}) tied low")

    for start, end, text in sorted(edits, reverse=True):
        netlist = netlist[:start] + text + netlist[end:]
    netlist_path = os.path.join(args.work, f"{args.top}_cut.v")
    with open(netlist_path, "w") as out:
        out.write(netlist)
    sources[0] = netlist_path

# CELL MODELS
# Models come from the kit's Liberty through Yosys. read_liberty leaves out the clock gate's
# state table, so the gate gets a latch model written here.
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
used = set(cell_pins)
used_flavours = sorted({cell.rsplit("_", 1)[1] for cell in used if cell.endswith(("_R", "_L", "_SL"))})
liberty = []
for flavour in used_flavours:
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for path in sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavours[flavour]}_TT_nldm_*")):
            if "250407" not in path:
                liberty.append(path)

models_path = os.path.join(args.work, "cell_models.v")
script = os.path.join(args.work, "cell_models.ys")
with open(script, "w") as out:
    for path in liberty:
        out.write(f"read_liberty -ignore_miss_func {path}\n")
    out.write(f"write_verilog -noattr {models_path}\n")
run(["yosys", "-q", "-s", script], os.path.join(args.work, "cell_models.log"))

with open(models_path) as handle:
    models = handle.read()
library = {}
for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\n", models, re.S | re.M):
    library[match.group(1)] = match.group(0)

kept = [library[cell] for cell in sorted(used) if cell in library and not cell.startswith("ICG")]
for cell in sorted(used):
    if cell.startswith("ICG"):
        kept.append(
            f"module {cell} (GCLK, ENA, SE, CLK);\n"
            "  output GCLK;\n  input ENA;\n  input SE;\n  input CLK;\n"
            "  reg enable;\n"
            "  always @(CLK or ENA or SE)\n"
            "    if (!CLK)\n"
            "      enable <= ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n")
    elif cell in library:
        continue
    elif not cell_pins[cell]:
        kept.append(f"module {cell} ();\nendmodule\n")
    elif os.path.exists(f"rtl/macros/{cell}.sv"):
        sources.append(f"rtl/macros/{cell}.sv")
    else:
        sys.exit(f"scan_shift: no model for {cell}")

cells_path = os.path.join(args.work, "cells_used.v")
with open(cells_path, "w") as out:
    out.write("// Generated by scripts/scan_shift.py from the kit's Liberty; do not edit.\n")
    out.write("".join(kept))
sources.append(cells_path)

# PATTERN
generator = random.Random(args.seed)
lengths = {chain: len(flops) for chain, flops in chains.items()}
cycles = max(lengths.values()) + args.margin
pattern = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}

# BENCH
# A bit driven before rising edge t is captured by the first flop at edge t and is seen at
# scan_out before edge t + length, inverted once for every flop on the way. Both clocks share
# one waveform, since no chain leaves its domain.
clocks = [name for name in CLOCKS if name in ports]
if "core_clk" not in clocks:
    sys.exit("scan_shift: the netlist has no core_clk port")
period = 10.0
lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
lines.append("  reg clock = 1'b0;")
lines.append(f"  reg [{chain_ports - 1}:0] scan_in = {chain_ports}'d0;")
lines.append(f"  wire [{chain_ports - 1}:0] scan_out;")
connections = []
for name, (direction, bus) in sorted(ports.items()):
    if name in clocks:
        connections.append(f"    .{name}(clock)")
    elif name in ("scan_in", "scan_out"):
        connections.append(f"    .{name}({name})")
    elif direction == "input":
        value = "1'b1" if name in ("scan_en", "test_mode") else "'0"
        connections.append(f"    .{name}({value})")
    else:
        lines.append(f"  wire {bus} {name};")
        connections.append(f"    .{name}({name})")
lines.append("")
lines.append(f"  {args.top} dut (")
lines.append(",\n".join(connections))
lines.append("  );")
lines.append("")
lines.append(f"  reg [{chain_ports - 1}:0] pattern [0:{cycles - 1}];")
lines.append("  integer t;")
lines.append("")
lines.append("  initial begin")
for t in range(cycles):
    word = "".join(str(pattern[chain][t]) for chain in reversed(range(chain_ports)))
    lines.append(f"    pattern[{t}] = {chain_ports}'b{word};")
lines.append("    for (t = 0; t < %d; t = t + 1) begin" % cycles)
lines.append("      scan_in = pattern[t];")
lines.append(f"      #{period / 2};")
lines.append("      $display(\"OUT %0d %b\", t, scan_out);")
lines.append("      clock = 1'b1;")
lines.append(f"      #{period / 2};")
lines.append("      clock = 1'b0;")
lines.append("    end")
lines.append(f"    #{period / 2};")
lines.append("    $display(\"OUT %0d %b\", t, scan_out);")
for chain, flops in sorted(chains.items()):
    for index, (scope, name) in enumerate(flops):
        net = modules[scope]["instances"][name]["pins"]["QN"]
        lines.append(f"    $display(\"FLOP {chain} {index} %b\", {reference(scope, net)});")
lines.append("    $finish;")
lines.append("  end")
lines.append("")
lines.append("endmodule")
bench_path = os.path.join(args.work, "scan_tb.v")
with open(bench_path, "w") as out:
    out.write("// Generated by scripts/scan_shift.py; do not edit.\n")
    out.write("\n".join(lines) + "\n")

# SIMULATION
# Verilator has two states, so its scan_out is never unknown and the first-known column is not
# judged. It randomizes the flops' initial values instead, which a short chain then shows as
# wrong output bits.
log = os.path.join(args.work, "run.log")
if args.simulator == "icarus":
    simulation = os.path.join(args.work, "scan_tb.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_tb", bench_path, *sources],
        os.path.join(args.work, "build.log"))
    run(["vvp", "-n", simulation], log)
else:
    objects = os.path.join(args.work, "verilator")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
         "--x-assign", "unique", "-j", str(args.threads), "--threads", "1", "--top-module", "scan_tb",
         "--Mdir", objects, "-o", "scan_tb", bench_path, *sources],
        os.path.join(args.work, "build.log"))
    run([os.path.join(objects, "scan_tb"), f"+verilator+seed+{args.seed + 1}", "+verilator+rand+reset+2"], log)

samples = {}
flop_values = {}
with open(log) as handle:
    for line in handle:
        fields = line.split()
        if fields[:1] == ["OUT"]:
            samples[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["FLOP"]:
            flop_values[(int(fields[1]), int(fields[2]))] = fields[3]
if len(samples) != cycles + 1:
    sys.exit(f"scan_shift: {len(samples)} scan_out samples in {log}, expected {cycles + 1}")

# CHECK
failed = set()
print(f"{'chain':>5} {'length':>6} {'first known':>11} {'output bits':>11} {'flops':>11}  result")
for chain, flops in sorted(chains.items()):
    length = lengths[chain]
    inversion = length % 2
    checked = range(length, length + args.margin)
    output_errors = sum(samples[t][chain] != str(pattern[chain][t - length] ^ inversion) for t in checked)
    first_known = next((t for t in sorted(samples) if samples[t][chain] in "01"), None)

    # After the last edge, flop k holds the bit driven k edges earlier, inverted k + 1 times
    flop_errors = 0
    for index in range(length):
        expected = pattern[chain][cycles - 1 - index] ^ ((index + 1) % 2)
        if flop_values.get((chain, index)) != str(expected):
            flop_errors += 1

    ok = output_errors == 0 and flop_errors == 0
    if args.simulator == "icarus":
        ok = ok and first_known == length
    else:
        first_known = "-"
    if not ok:
        failed.add(chain)
    print(f"{chain:>5} {length:>6} {str(first_known):>11} {len(checked) - output_errors:>5}/{len(checked):<5} "
          f"{length - flop_errors:>5}/{length:<5}  {'PASS' if ok else 'FAIL'}")

print(f"{len(chains) - len(failed)} passed, {len(failed)} failed")

if args.self_test:
    if failed == expected_failures:
        print(f"SCAN SHIFT SELF-TEST PASS: chains {sorted(failed)} failed as expected, the others passed")
        sys.exit(0)
    print(f"SCAN SHIFT SELF-TEST FAIL: chains {sorted(failed)} failed, expected {sorted(expected_failures)}")
    sys.exit(1)
sys.exit(1 if failed else 0)
