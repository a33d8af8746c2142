#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", os.path.abspath(__file__), *sys.argv[1:]])

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--level", choices=["tile", "top"], required=True)
parser.add_argument("--stage", choices=["global", "placed"], default="placed")
parser.add_argument("--utilization", type=float, required=True)
parser.add_argument("--utilization-below", type=float, default=0.06)
parser.add_argument("--utilization-above", type=float, default=0.02)
parser.add_argument("--pin-channel", type=float, help="pin channel west of every macro, um")
parser.add_argument("--channel-tolerance", type=float, default=0.3)
parser.add_argument("--max-channel", type=float, help="widest channel between macros and the core edge, um")
parser.add_argument("--halo", type=float, default=0.0)
parser.add_argument("--macro-pin-side", default="west")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--chain-listing")
parser.add_argument("--scan-exclude", action="append", default=[])
parser.add_argument("--pin-layer", required=True)
parser.add_argument("--pin-side", required=True)
parser.add_argument("--supply-layer", required=True)
parser.add_argument("--top-layer", required=True)
args = parser.parse_args()

failures = []
passes = []


def check(name, ok, detail):
    (passes if ok else failures).append(f"{name}: {detail}")


db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]

# UTILIZATION
core_area = um(core.dx()) * um(core.dy())
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells)
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
utilization = (cell_area + macro_area) / core_area
low = args.utilization - args.utilization_below
high = args.utilization + args.utilization_above
check("utilization", low <= utilization <= high,
      f"{100 * utilization:.1f}% of the core (cells and macros), window {100 * low:.0f} to {100 * high:.0f}%")

# MACROS
check("macros", len(macros) > 0, f"{len(macros)} macros")


def pin_side(inst):
    """Side of the macro's bounding box that its signal pins face."""
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
        sides.add(min(distances, key=distances.get))
    return sides


for inst in macros:
    sides = pin_side(inst)
    check("orientation", sides == {args.macro_pin_side},
          f"{inst.getName()} {inst.getOrient()} has its pins on {sorted(sides)}")

# CHANNELS
# A channel is the gap between two macros whose extents overlap across it, with no macro between.
boxes = [(inst.getName(), inst.getBBox()) for inst in macros]


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 0


def west_gap(box):
    gap = box.xMin() - core.xMin()
    neighbour = "core edge"
    for other_name, other in boxes:
        if other.xMax() <= box.xMin() and overlap(box.yMin(), box.yMax(), other.yMin(), other.yMax()):
            if box.xMin() - other.xMax() < gap:
                gap = box.xMin() - other.xMax()
                neighbour = other_name
    return um(gap), neighbour


if args.pin_channel is not None:
    for name, box in boxes:
        gap, neighbour = west_gap(box)
        if neighbour == "core edge":
            check("channel", gap >= args.pin_channel - args.channel_tolerance,
                  f"{name} has {gap:.2f} um of open core to the west")
        else:
            check("channel", abs(gap - args.pin_channel) <= args.channel_tolerance,
                  f"{name} has a {gap:.2f} um pin channel to {neighbour} (plan {args.pin_channel} um)")

if args.max_channel is not None:
    for name, box in boxes:
        for other_name, other in boxes:
            if other.xMin() >= box.xMax() and overlap(box.yMin(), box.yMax(), other.yMin(), other.yMax()):
                between = [b for _, b in boxes if b.xMin() >= box.xMax() and b.xMax() <= other.xMin()
                           and overlap(box.yMin(), box.yMax(), b.yMin(), b.yMax())]
                if not between:
                    gap = um(other.xMin() - box.xMax())
                    check("channel", gap <= args.max_channel, f"{name} to {other_name} {gap:.2f} um across")
            if other.yMin() >= box.yMax() and overlap(box.xMin(), box.xMax(), other.xMin(), other.xMax()):
                between = [b for _, b in boxes if b.yMin() >= box.yMax() and b.yMax() <= other.yMin()
                           and overlap(box.xMin(), box.xMax(), b.xMin(), b.xMax())]
                if not between:
                    gap = um(other.yMin() - box.yMax())
                    check("channel", gap <= args.max_channel, f"{name} to {other_name} {gap:.2f} um up")

# KEEP-OUTS
# Global placement ignores rows, so the halos are held only on a legalized database.
halo = round(args.halo * dbu)
intruders = 0
for inst in cells:
    if not inst.isPlaced():
        continue
    cell_box = inst.getBBox()
    for name, box in boxes:
        if (cell_box.xMin() < box.xMax() + halo and box.xMin() - halo < cell_box.xMax()
                and cell_box.yMin() < box.yMax() + halo and box.yMin() - halo < cell_box.yMax()):
            intruders += 1
            if intruders <= 5 and args.stage == "placed":
                failures.append(f"keep-out: {inst.getName()} lies within {args.halo} um of {name}")
if args.stage == "placed":
    check("keep-out", intruders == 0, f"{intruders} cells within {args.halo} um of a macro")
else:
    print(f"NOTE keep-out: {intruders} unlegalized cells within {args.halo} um of a macro, not judged before legalization")

unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
check("placement", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")

# PINS
side_of = {"west": lambda b: b.xMin() == die.xMin(), "east": lambda b: b.xMax() == die.xMax(),
           "south": lambda b: b.yMin() == die.yMin(), "north": lambda b: b.yMax() == die.yMax()}
wrong_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(bterm.getBPins())
    if not pins:
        wrong_pins.append(f"{bterm.getName()} has no pin")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if layer != args.pin_layer or not side_of[args.pin_side](box):
                wrong_pins.append(f"{bterm.getName()} on {layer} at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f})")
check("pins", not wrong_pins, f"signal pins off the {args.pin_side} edge or off {args.pin_layer}: {wrong_pins[:5]}")

supply_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            supply_layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
check("supply pins", supply_layers == {args.supply_layer}, f"supply pins on {sorted(supply_layers)}")

# ROUTING LAYERS
top_routing = tech.findLayer(args.top_layer).getRoutingLevel()
too_high = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is None:
                via = box.getTechVia() or box.getBlockVia()
                layer = via.getTopLayer() if via else None
            if layer is not None and layer.getRoutingLevel() > top_routing:
                too_high.add(layer.getName())
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_routing:
                    too_high.add(box.getTechLayer().getName())
stored = block.getMaxRoutingLayer() if hasattr(block, "getMaxRoutingLayer") else 0
check("routing layers", not too_high and (stored in (0, -1) or stored <= top_routing),
      f"wires or pins above {args.top_layer}: {sorted(too_high)}, stored maximum level {stored}")

# SCAN CHAINS
# Each chain is traced from scan_in[i] through buffers to a scan input, from that flop's output
# to the next scan input, and so on to scan_out[i].


def is_flop(master):
    return master.isSequential() if hasattr(master, "isSequential") else re.match(r"(S?DF|DFF)", master.getName())


def is_repeater(inst):
    name = inst.getMaster().getName()
    return re.match(r"(BUF|INV|HB|CKINV)", name) is not None


def sinks(net, seen):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    found = []
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SI":
            found.append(("flop", inst.getName()))
        elif is_repeater(inst):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    found.extend(sinks(output.getNet(), seen))
    return found


excluded = [pattern for pattern in args.scan_exclude]
flops = [inst for inst in cells if re.match(r"(S?DF|DFF)", inst.getMaster().getName())]
scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")}
plain = [inst.getName() for inst in flops if inst.getName() not in scan_flops
         and not any(re.search(pattern, inst.getName()) for pattern in excluded)]
check("scan flops", not plain, f"{len(scan_flops)} scan flops, {len(plain)} plain flops outside the exclusions {plain[:3]}")

enable = block.findBTerm("scan_en")
enabled = set()
if enable is not None and enable.getNet() is not None:
    queue = [enable.getNet()]
    seen = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SE":
                enabled.add(inst.getName())
            elif is_repeater(inst) and inst.getMaster().getName().startswith("BUF"):
                queue.extend(o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet())
not_enabled = sorted(scan_flops - enabled)
check("scan enable", not not_enabled, f"{len(not_enabled)} scan flops without SE on scan_en {not_enabled[:3]}")

members = {}
chain_lengths = []
for chain in range(args.chains):
    start = block.findBTerm(f"scan_in[{chain}]")
    end = f"scan_out[{chain}]"
    if start is None or block.findBTerm(end) is None:
        failures.append(f"chain: ports of chain {chain} are missing")
        continue
    net = start.getNet()
    length = 0
    while True:
        found = sinks(net, set())
        flops_found = [name for kind, name in found if kind == "flop"]
        ports_found = [name for kind, name in found if kind == "port"]
        if end in ports_found and not flops_found:
            break
        if len(flops_found) != 1:
            failures.append(f"chain: chain {chain} forks or stops after {length} flops ({len(flops_found)} scan inputs, ports {ports_found})")
            break
        name = flops_found[0]
        if name in members:
            failures.append(f"chain: {name} is in chain {members[name]} and chain {chain}")
            break
        members[name] = chain
        length += 1
        inst = block.findInst(name)
        output = inst.findITerm("QN") or inst.findITerm("Q")
        net = output.getNet()
    chain_lengths.append(length)
check("chain", len(chain_lengths) == args.chains, f"{len(chain_lengths)} chains traced, lengths {chain_lengths}")
missing = sorted(scan_flops - set(members))
check("chain", not missing, f"{len(missing)} scan flops in no chain {missing[:3]}")
if chain_lengths:
    check("chain", max(chain_lengths) - min(chain_lengths) <= 1, f"lengths {chain_lengths} differ by at most one")

if args.chain_listing and os.path.exists(args.chain_listing):
    listed = {}
    for line in open(args.chain_listing):
        chain, name = line.split(maxsplit=1)
        listed[name.strip()] = int(chain)
    differ = [name for name, chain in members.items() if listed.get(name) != chain]
    check("chain", not differ, f"{len(differ)} flops differ from the stitch listing")

for line in passes:
    print(f"PASS {line}")
for line in failures:
    print(f"FAIL {line}")
print(f"check_floorplan: {len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
