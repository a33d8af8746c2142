#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/tile/3_place.odb", help="placed database with stitched chains")
parser.add_argument("--netlist", help="netlist already written from the database, in place of --odb")
parser.add_argument("--chains", default="build/tile/scan_chains.txt", help="chain listing of the stitch step")
parser.add_argument("--top", default="sce_tile")
parser.add_argument("--work", default="build/own/scan")
parser.add_argument("--margin", type=int, default=16, help="pattern bits past the chain length")
parser.add_argument("--seed", type=int, default=7)
parser.add_argument("--self-test", action="store_true", help="cut one link in a copy and expect a failure")
args = parser.parse_args()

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


# NETLIST
netlist_path = args.netlist
if netlist_path is None:
    netlist_path = os.path.join(args.work, f"{args.top}_place.v")
    script = os.path.join(args.work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {args.odb}\nwrite_verilog {netlist_path}\n")
    run(["openroad", "-exit", "-no_init", "-threads", "4", script], os.path.join(args.work, "write_netlist.log"))

with open(netlist_path) as handle:
    netlist = handle.read()

module = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);(.*?)^endmodule", netlist, re.S | re.M)
if not module:
    sys.exit(f"scan_shift: no module {args.top} in {netlist_path}")
body_start = module.start(2)
body = module.group(2)

ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
    for name in names.split(","):
        ports[name.strip()] = (direction, width.strip())

instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
instances = {}
cell_pins = {}
for match in instance_pattern.finditer(body):
    cell, name, connections = match.groups()
    if cell in ("input", "output", "wire", "assign"):
        continue
    pins = dict(pin_pattern.findall(connections))
    instances[plain(name)] = {
        "cell": cell,
        "pins": pins,
        "span": (body_start + match.start(3), body_start + match.end(3)),
    }
    cell_pins.setdefault(cell, set()).update(pins)

# CHAINS
chains = {}
with open(args.chains) as handle:
    for line in handle:
        if not line.strip():
            continue
        chain, name = line.split(None, 1)
        chains.setdefault(int(chain), []).append(plain(name))

for chain, flops in sorted(chains.items()):
    for name in flops:
        if name not in instances or not instances[name]["cell"].startswith("SDFH"):
            sys.exit(f"scan_shift: chain {chain} lists {name}, which is no scan flop of the netlist")

if "scan_in" not in ports or "scan_out" not in ports:
    sys.exit("scan_shift: the netlist has no scan_in or scan_out port")
chain_ports = int(ports["scan_in"][1].strip("[]").split(":")[0]) + 1

# SELF-TEST COPY
# The SI pin of a flop in the middle of the first chain is left open, which cuts that chain.
if args.self_test:
    chain = min(chains)
    victim = chains[chain][len(chains[chain]) // 2]
    start, end = instances[victim]["span"]
    connections = netlist[start:end]
    cut = re.sub(r"\.SI\(\s*[^()]*?\s*\)", ".SI()", connections)
    if cut == connections:
        sys.exit(f"scan_shift: could not cut SI of {victim}")
    netlist = netlist[:start] + cut + netlist[end:]
    netlist_path = os.path.join(args.work, f"{args.top}_cut.v")
    with open(netlist_path, "w") as out:
        out.write(netlist)
    print(f"self-test: SI of {victim} (chain {chain}, position {len(chains[chain]) // 2}) left open")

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
modules = {}
for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\n", models, re.S | re.M):
    modules[match.group(1)] = match.group(0)

kept = [modules[cell] for cell in sorted(used) if cell in modules and not cell.startswith("ICG")]
extra_sources = []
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
    elif cell in modules:
        continue
    elif not cell_pins[cell]:
        kept.append(f"module {cell} ();\nendmodule\n")
    elif os.path.exists(f"rtl/macros/{cell}.sv"):
        extra_sources.append(f"rtl/macros/{cell}.sv")
    else:
        sys.exit(f"scan_shift: no model for {cell}")

cells_path = os.path.join(args.work, "cells_used.v")
with open(cells_path, "w") as out:
    out.write("// Generated by scripts/scan_shift.py from the kit's Liberty; do not edit.\n")
    out.write("".join(kept))

# PATTERN
generator = random.Random(args.seed)
lengths = {chain: len(flops) for chain, flops in chains.items()}
cycles = max(lengths.values()) + args.margin
pattern = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}

# BENCH
# A bit driven before rising edge t is captured by the first flop at edge t and is seen at
# scan_out before edge t + length, inverted once for every flop on the way.
period = 10.0
lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
lines.append("  reg core_clk = 1'b0;")
lines.append(f"  reg [{chain_ports - 1}:0] scan_in = {chain_ports}'d0;")
lines.append(f"  wire [{chain_ports - 1}:0] scan_out;")
connections = []
for name, (direction, width) in sorted(ports.items()):
    if name in ("core_clk", "scan_in", "scan_out"):
        connections.append(f"    .{name}({name})")
    elif direction == "input":
        value = "1'b1" if name in ("scan_en", "test_mode") else "'0"
        connections.append(f"    .{name}({value})")
    else:
        lines.append(f"  wire {width} {name};")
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
    word = "".join(str(pattern[chain][t]) if chain in pattern else "0" for chain in reversed(range(chain_ports)))
    lines.append(f"    pattern[{t}] = {chain_ports}'b{word};")
lines.append("    for (t = 0; t < %d; t = t + 1) begin" % cycles)
lines.append("      scan_in = pattern[t];")
lines.append(f"      #{period / 2};")
lines.append("      $display(\"OUT %0d %b\", t, scan_out);")
lines.append("      core_clk = 1'b1;")
lines.append(f"      #{period / 2};")
lines.append("      core_clk = 1'b0;")
lines.append("    end")
lines.append(f"    #{period / 2};")
lines.append("    $display(\"OUT %0d %b\", t, scan_out);")
for chain, flops in sorted(chains.items()):
    for index, name in enumerate(flops):
        net = instances[name]["pins"]["QN"]
        reference = f"dut.{net} " if net.startswith("\\") else f"dut.{net}"
        lines.append(f"    $display(\"FLOP {chain} {index} %b\", {reference});")
lines.append("    $finish;")
lines.append("  end")
lines.append("")
lines.append("endmodule")
bench_path = os.path.join(args.work, "scan_tb.v")
with open(bench_path, "w") as out:
    out.write("// Generated by scripts/scan_shift.py; do not edit.\n")
    out.write("\n".join(lines) + "\n")

# SIMULATION
simulation = os.path.join(args.work, "scan_tb.vvp")
run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_tb", bench_path, netlist_path, cells_path, *extra_sources],
    os.path.join(args.work, "build.log"))
log = os.path.join(args.work, "run.log")
run(["vvp", "-n", simulation], log)

samples = {}
flop_values = {}
with open(log) as handle:
    for line in handle:
        fields = line.split()
        if fields[:1] == ["OUT"]:
            samples[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["FLOP"]:
            flop_values[(int(fields[1]), int(fields[2]))] = fields[3]

# CHECK
failed = 0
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

    ok = output_errors == 0 and flop_errors == 0 and first_known == length
    failed += not ok
    print(f"{chain:>5} {length:>6} {str(first_known):>11} {len(checked) - output_errors:>5}/{len(checked):<5} "
          f"{length - flop_errors:>5}/{length:<5}  {'PASS' if ok else 'FAIL'}")

print(f"{len(chains) - failed} passed, {failed} failed")

if args.self_test:
    if failed:
        print("SCAN SHIFT SELF-TEST PASS: the cut chain failed as expected")
        sys.exit(0)
    print("SCAN SHIFT SELF-TEST FAIL: a cut chain passed")
    sys.exit(1)
sys.exit(1 if failed else 0)
