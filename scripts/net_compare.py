#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run-dir", help="results folder holding 5_1_grt.odb, 5_1_grt.guide, final.odb and final_slow.spef")
parser.add_argument("--grt-odb", help="global-route database")
parser.add_argument("--guide", help="route guides written at global route")
parser.add_argument("--odb", help="routed database")
parser.add_argument("--spef", help="OpenRCX parasitics of the routed database")
parser.add_argument("--rc", required=True, help="set_layer_rc table")
parser.add_argument("--count", type=int, default=20, help="longest routed signal nets to compare")
parser.add_argument("--net", action="append", default=[], help="further net by name, may repeat")
parser.add_argument("--path", nargs=2, action="append", default=[], metavar=("FROM", "TO"),
                    help="further nets on the shortest path from a port or pin to a pin, through standard cells")
parser.add_argument("--csv", help="one row a net")
args = parser.parse_args()

try:
    import odb
except ImportError:
    sys.exit("net_compare: no odb module; run the script with openroad -python")


def fail(message):
    sys.exit(f"net_compare: {message}")


def plain(name):
    return name.replace("\\", "")


# INPUT FILES
defaults = {"grt_odb": "5_1_grt.odb", "guide": "5_1_grt.guide", "odb": "final.odb", "spef": "final_slow.spef"}
for key, file_name in defaults.items():
    if getattr(args, key) is None:
        if args.run_dir is None:
            fail(f"--{key.replace('_', '-')} or --run-dir is needed")
        setattr(args, key, os.path.join(args.run_dir, file_name))
for path in (args.grt_odb, args.guide, args.odb, args.spef, args.rc):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# RC TABLE
# Values are kohm/um and fF/um for layers and kohm a cut for vias. A layer given without
# -capacitance keeps no table C here, and a net that uses it gets no table C at all.
layer_r = {}
layer_c = {}
via_r = {}
with open(args.rc) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0] != "set_layer_rc":
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if "-layer" in options:
            if "-resistance" in options:
                layer_r[options["-layer"]] = float(options["-resistance"])
            if "-capacitance" in options:
                layer_c[options["-layer"]] = float(options["-capacitance"])
        elif "-via" in options and "-resistance" in options:
            via_r[options["-via"]] = float(options["-resistance"])
if not layer_r or not layer_c:
    fail(f"{args.rc} has no set_layer_rc lines")


def table_sum(lengths, values):
    if any(layer not in values for layer in lengths):
        return None
    return sum(values[layer] * length for layer, length in lengths.items())


# ROUTED DATABASE
# The decoder gives each path as a run of points on one layer; a via moves the path to the
# via's other layer at the same point.
def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        fail(f"cannot read {path}")
    return db, db.getChip().getBlock()


routed_db, routed_block = load(args.odb)
dbu = routed_block.getDbUnitsPerMicron()
decoder = odb.dbWireDecoder()
starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
points = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)


def via_cuts(via):
    cuts = [box.getTechLayer() for box in via.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
    if not cuts:
        return None, 0.0
    return cuts[0].getName(), cuts[0].getResistance() / len(cuts)


def decode(wire):
    lengths = collections.Counter()
    vias = collections.Counter()
    cut_ohms = 0.0
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in starts:
            previous = None
        elif opcode in points:
            point = decoder.getPoint()[:2]
            if previous is not None:
                lengths[decoder.getLayer().getName()] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            cut, ohms = via_cuts(via)
            vias[cut] += 1
            cut_ohms += ohms
    lengths = {layer: value / dbu for layer, value in lengths.items() if value}
    return lengths, vias, cut_ohms * 1e-3


# Nets with a non-default rule (the clock tree's wider or wider-spaced wires) are left out of
# the ranking, but may still be named.
nets_by_name = {}
totals = {}
for net in routed_block.getNets():
    nets_by_name[plain(net.getName())] = net
    if net.getSigType() in ("POWER", "GROUND") or net.getNonDefaultRule() is not None:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths, _, _ = decode(wire)
    if lengths:
        totals[plain(net.getName())] = sum(lengths.values())


def find_routed(name):
    net = nets_by_name.get(plain(name))
    if net is None:
        fail(f"no net {name} in {args.odb}")
    return net


# NET LIST
selected = collections.OrderedDict()
for name in sorted(totals, key=totals.get, reverse=True)[:args.count]:
    selected[name] = "longest"
for name in args.net:
    selected.setdefault(plain(find_routed(name).getName()), "named")


def endpoint(name):
    bterm = routed_block.findBTerm(name)
    if bterm is not None:
        return bterm.getNet(), None
    iterm = routed_block.findITerm(name)
    if iterm is None:
        fail(f"no port or pin {name} in {args.odb}")
    return iterm.getNet(), iterm


# Breadth first from the start net through every standard cell (macros such as the tiles end
# the search), so the shortest connection is taken.
def trace(start, target):
    net, _ = endpoint(start)
    _, goal = endpoint(target)
    if goal is None:
        fail(f"{target} is a port, and a path must end on an instance pin")
    if net is None or goal.getNet() is None:
        fail(f"{start} or {target} is not connected")
    came_from = {net.getId(): None}
    queue = collections.deque([net])
    while queue:
        net = queue.popleft()
        if net.getId() == goal.getNet().getId():
            chain = []
            while net is not None:
                chain.append(net)
                net = came_from[net.getId()]
            return chain[::-1]
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT" or iterm.getInst().getMaster().isBlock():
                continue
            for output in iterm.getInst().getITerms():
                following = output.getNet()
                if output.getIoType() == "OUTPUT" and following is not None and following.getId() not in came_from:
                    came_from[following.getId()] = net
                    queue.append(following)
    fail(f"no path from {start} to {target} through standard cells")


paths = []
for start, target in args.path:
    chain = trace(start, target)
    paths.append((start, target, chain))
    for net in chain:
        selected.setdefault(plain(net.getName()), "path")


def driver_and_loads(net):
    drivers = []
    loads = 0
    for iterm in net.getITerms():
        if iterm.getIoType() in ("OUTPUT", "INOUT"):
            drivers.append(iterm.getInst().getMaster().getName())
        if iterm.getIoType() in ("INPUT", "INOUT"):
            loads += 1
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            drivers.append(f"port {bterm.getName()}")
        if bterm.getIoType() in ("OUTPUT", "INOUT"):
            loads += 1
    return " ".join(drivers) or "none", loads


nets = {}
for name in selected:
    net = find_routed(name)
    wire = net.getWire()
    if wire is None:
        fail(f"net {name} has no routed wire in {args.odb}")
    lengths, vias, cut_r = decode(wire)
    driver, loads = driver_and_loads(net)
    nets[name] = {"driver": driver, "loads": loads, "rule": net.getNonDefaultRule() is not None,
                  "routed": lengths, "routed_vias": vias, "cut_r": cut_r}

# GLOBAL ROUTE
# The lengths are taken from the database's guides, where each box is tagged as a wire (its
# via layer is its own) or as one end of a via. A wire box runs from the centre of its first
# gcell to the centre of its last, and the wire boxes of one net overlap by a gcell where they
# join, so every box is broken into gcell-to-gcell steps and each step is counted once. The
# length of the guide boxes along their layer's direction, summed from the guide file, is
# printed beside it for comparison. That sum adds one gcell for every box and counts the
# overlaps twice.
grt_db, grt_block = load(args.grt_odb)
grid = grt_block.getGCellGrid()
if grid is None:
    fail(f"{args.grt_odb} has no gcell grid")
die = grt_block.getDieArea()
grid_x = list(grid.getGridX()) + [die.xMax()]
grid_y = list(grid.getGridY()) + [die.yMax()]
centre_x = [(low + high) / 2 for low, high in zip(grid_x, grid_x[1:])]
centre_y = [(low + high) / 2 for low, high in zip(grid_y, grid_y[1:])]
column = {value: index for index, value in enumerate(grid_x)}
row = {value: index for index, value in enumerate(grid_y)}
grt_dbu = grt_block.getDbUnitsPerMicron()
levels = {layer.getRoutingLevel(): layer.getName() for layer in grt_db.getTech().getLayers()
          if layer.getType() == "ROUTING"}
cut_above = {}
for layer in grt_db.getTech().getLayers():
    if layer.getType() == "ROUTING" and layer.getUpperLayer() is not None:
        cut_above[layer.getRoutingLevel()] = layer.getUpperLayer().getName()
grt_names = None
odd_boxes = 0


def find_grt(name):
    global grt_names
    net = grt_block.findNet(name)
    if net is None:
        if grt_names is None:
            grt_names = {plain(net.getName()): net for net in grt_block.getNets()}
        net = grt_names.get(name)
    if net is None:
        fail(f"no net {name} in {args.grt_odb}")
    return net


def span(box):
    for value in (box.xMin(), box.xMax()):
        if value not in column:
            fail(f"guide box edge {value} is off the gcell grid of {args.grt_odb}")
    for value in (box.yMin(), box.yMax()):
        if value not in row:
            fail(f"guide box edge {value} is off the gcell grid of {args.grt_odb}")
    return column[box.xMin()], column[box.xMax()] - 1, row[box.yMin()], row[box.yMax()] - 1


for name, record in nets.items():
    steps = set()
    via_steps = set()
    boxes = 0
    for guide in find_grt(name).getGuides():
        boxes += 1
        layer = guide.getLayer()
        box = guide.getBox()
        first_column, last_column, first_row, last_row = span(box)
        if guide.getViaLayer() is not None and guide.getViaLayer().getName() != layer.getName():
            low, high = sorted((layer.getRoutingLevel(), guide.getViaLayer().getRoutingLevel()))
            for level in range(low, high):
                via_steps.add((first_column, first_row, level))
            continue
        if first_column != last_column and first_row != last_row:
            odd_boxes += 1
        for gcell_row in range(first_row, last_row + 1):
            for gcell_column in range(first_column, last_column):
                steps.add((layer.getName(), "x", gcell_row, gcell_column))
        for gcell_column in range(first_column, last_column + 1):
            for gcell_row in range(first_row, last_row):
                steps.add((layer.getName(), "y", gcell_column, gcell_row))
    lengths = collections.Counter()
    for layer, axis, fixed, index in steps:
        centres = centre_x if axis == "x" else centre_y
        lengths[layer] += (centres[index + 1] - centres[index]) / grt_dbu
    vias = collections.Counter(cut_above[level] for _, _, level in via_steps)
    record.update(guide=dict(lengths), guide_vias=vias, guide_boxes=boxes)
if odd_boxes:
    print(f"net_compare: {odd_boxes} wire guides span more than one gcell in both directions; "
          f"they are counted along both", file=sys.stderr)

# GUIDE FILE
directions = {layer.getName(): layer.getDirection() for layer in grt_db.getTech().getLayers()
              if layer.getType() == "ROUTING"}
file_boxes = collections.defaultdict(collections.Counter)
file_counts = collections.Counter()
with open(args.guide) as handle:
    current = None
    for line in handle:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in ("(", ")"):
            current = plain(fields[0]) if plain(fields[0]) in nets else None
        elif current is not None and len(fields) == 5:
            x_min, y_min, x_max, y_max = (int(value) for value in fields[:4])
            along = x_max - x_min if directions.get(fields[4]) == "HORIZONTAL" else y_max - y_min
            file_boxes[current][fields[4]] += along / grt_dbu
            file_counts[current] += 1
for name, record in nets.items():
    if file_counts[name] != record["guide_boxes"]:
        fail(f"{name} has {file_counts[name]} boxes in {args.guide} and {record['guide_boxes']} guides "
             f"in {args.grt_odb}; the two are not of one run")
    record["box"] = dict(file_boxes[name])

# SPEF
# OpenRCX takes each cut's resistance from the database and adds it to the resistors at the via,
# so a net's wire resistance is its total less the cuts that it passes. Every capacitance in a
# net's own section is wire capacitance (ground and coupling), since OpenRCX writes no pin
# capacitance.
c_scale = {"FF": 1.0, "PF": 1e3}
r_scale = {"OHM": 1e-3, "KOHM": 1.0}
spef_names = {}
sections = {}
units = {}
with open(args.spef) as handle:
    section = None
    current = None
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key in ("*C_UNIT", "*R_UNIT"):
            units[key] = float(fields[1]) * (c_scale if key == "*C_UNIT" else r_scale)[fields[2].upper()]
        elif key == "*NAME_MAP":
            section = "names"
        elif key == "*D_NET":
            name = plain(spef_names.get(fields[1], fields[1]))
            current = None
            if name in nets:
                current = sections.setdefault(name, {"conn": [], "caps": [], "res": []})
            section = None
        elif key in ("*CONN", "*CAP", "*RES"):
            section = key if current is not None else None
        elif key in ("*END", "*PORTS"):
            section = None
        elif section == "names" and key.startswith("*"):
            spef_names[key] = fields[1]
        elif section == "*CONN" and key in ("*I", "*P"):
            current["conn"].append((key, fields[1], fields[2]))
        elif section == "*CAP":
            current["caps"].append((fields[1:-1], float(fields[-1])))
        elif section == "*RES":
            current["res"].append((fields[1], fields[2], float(fields[3])))
if set(units) != {"*C_UNIT", "*R_UNIT"}:
    fail(f"{args.spef} gives no C or R unit")


# Elmore delay from the driver to its slowest load over the SPEF's own network, beside the same
# resistance and the net's whole capacitance spread evenly along that path. The two agree on a
# two-pin line that is cut finely enough; an extractor that hangs the coupling of a long segment
# on one of its nodes makes the first larger.
def elmore(section):
    drivers = [pin for kind, pin, direction in section["conn"]
               if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")]
    loads = [pin for kind, pin, direction in section["conn"] if pin not in drivers]
    if len(drivers) != 1 or not loads:
        return None, None
    neighbours = collections.defaultdict(list)
    for first, second, ohms in section["res"]:
        neighbours[first].append((second, ohms * units["*R_UNIT"]))
        neighbours[second].append((first, ohms * units["*R_UNIT"]))
    own = set(neighbours) | {pin for _, pin, _ in section["conn"]}
    node_c = collections.Counter()
    for nodes, value in section["caps"]:
        node = nodes[0] if nodes[0] in own or len(nodes) == 1 else nodes[1]
        node_c[node] += value * units["*C_UNIT"]
    parent = {drivers[0]: (None, 0.0)}
    order = [drivers[0]]
    for node in order:
        for following, kohms in neighbours[node]:
            if following not in parent:
                parent[following] = (node, kohms)
                order.append(following)
    downstream = collections.Counter(node_c)
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {drivers[0]: 0.0}
    path_r = {drivers[0]: 0.0}
    for node in order[1:]:
        above, kohms = parent[node]
        delay[node] = delay[above] + kohms * downstream[node]
        path_r[node] = path_r[above] + kohms
    reached = [load for load in loads if load in delay]
    if len(reached) != len(loads):
        return None, None
    slowest = max(reached, key=delay.get)
    return delay[slowest], path_r[slowest] * sum(node_c.values()) / 2


for name, record in nets.items():
    if name not in sections:
        fail(f"no net {name} in {args.spef}")
    section = sections[name]
    record["spef_c"] = sum(value for _, value in section["caps"]) * units["*C_UNIT"]
    record["spef_r"] = sum(ohms for _, _, ohms in section["res"]) * units["*R_UNIT"] - record["cut_r"]
    record["elmore"], record["even"] = elmore(section)

# FIGURES
unknown = set()


def ratio(top, bottom):
    if top is None or bottom is None or bottom <= 0:
        return None
    return top / bottom


for name, record in nets.items():
    for kind in ("guide", "routed"):
        lengths = record[kind]
        record[f"{kind}_length"] = sum(lengths.values())
        record[f"{kind}_table_c"] = table_sum(lengths, layer_c)
        record[f"{kind}_table_r"] = table_sum(lengths, layer_r)
        unknown.update(layer for layer in lengths if layer not in layer_c or layer not in layer_r)
    record["guide_via_r"] = table_sum(record["guide_vias"], via_r)
    record["detour"] = ratio(record["routed_length"], record["guide_length"])
    record["lumping"] = ratio(record["elmore"], record["even"])
    for kind in ("guide", "routed"):
        record[f"{kind}_ratio_c"] = ratio(record[f"{kind}_table_c"], record["spef_c"])
        record[f"{kind}_ratio_r"] = ratio(record[f"{kind}_table_r"], record["spef_r"])


def number(value, form):
    return "-" if value is None else format(value, form)


def layer_list(lengths):
    total = sum(lengths.values())
    return " ".join(f"{layer}:{100 * value / total:.0f}%" for layer, value in
                    sorted(lengths.items(), key=lambda item: -item[1]) if value >= 0.05 * total) or "-"


print(f"net_compare: {args.odb} against {args.grt_odb} and {args.spef}, table {args.rc}")
for start, target, chain in paths:
    cells = []
    for net in chain[1:]:
        for iterm in net.getITerms():
            if iterm.getIoType() == "OUTPUT":
                cells.append(f"{iterm.getInst().getName()} ({iterm.getInst().getMaster().getName()})")
    print(f"path {start} to {target}: {' -> '.join(cells)}")
print()

header = (f"{'net':<28} {'set':<7} {'driver':<22} {'loads':>5} {'guide_um':>9} {'routed_um':>9} {'detour':>6} "
          f"{'grt_vias':>8} {'vias':>5} {'C_grt':>7} {'C_route':>7} {'C_spef':>7} {'C_grt/x':>7} {'C_route/x':>9} "
          f"{'R_grt':>6} {'R_route':>7} {'R_spef':>6} {'R_grt/x':>7} {'R_route/x':>9} {'elmore':>6} {'even':>6} {'lump':>5}")
print("C in fF, R in kohm without vias, /x against the SPEF, Elmore delay in ps over the SPEF's network")
print(header)
for name, record in nets.items():
    label = name + (" (NDR)" if record["rule"] else "")
    print(f"{label:<28} {selected[name]:<7} {record['driver'][:22]:<22} {record['loads']:>5} "
          f"{record['guide_length']:>9.1f} {record['routed_length']:>9.1f} {number(record['detour'], '.3f'):>6} "
          f"{sum(record['guide_vias'].values()):>8} {sum(record['routed_vias'].values()):>5} "
          f"{number(record['guide_table_c'], '.1f'):>7} {number(record['routed_table_c'], '.1f'):>7} "
          f"{record['spef_c']:>7.1f} {number(record['guide_ratio_c'], '.3f'):>7} "
          f"{number(record['routed_ratio_c'], '.3f'):>9} "
          f"{number(record['guide_table_r'], '.3f'):>6} {number(record['routed_table_r'], '.3f'):>7} "
          f"{record['spef_r']:>6.3f} {number(record['guide_ratio_r'], '.3f'):>7} "
          f"{number(record['routed_ratio_r'], '.3f'):>9} {number(record['elmore'], '.1f'):>6} "
          f"{number(record['even'], '.1f'):>6} {number(record['lumping'], '.2f'):>5}")

# PER-LAYER DETAIL
print()
cut_of = {levels[level]: name for level, name in cut_above.items()}
for name, record in nets.items():
    print(f"{name}: driver {record['driver']}, {record['loads']} loads, "
          f"via R {number(record['guide_via_r'], '.4f')} kohm at global route (table), "
          f"{record['cut_r']:.4f} kohm routed (cuts)")
    print(f"  {'layer':<5} {'box_um':>8} {'guide_um':>9} {'routed_um':>9} {'C_grt':>7} {'C_route':>7} "
          f"{'grt_vias':>8} {'vias':>5}")
    layers = sorted(set(record["box"]) | set(record["guide"]) | set(record["routed"]),
                    key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 99)
    for layer in layers:
        guide = record["guide"].get(layer, 0.0)
        routed = record["routed"].get(layer, 0.0)
        cut = cut_of.get(layer)
        grt_c = number(guide * layer_c[layer], ".1f") if layer in layer_c else "-"
        routed_c = number(routed * layer_c[layer], ".1f") if layer in layer_c else "-"
        print(f"  {layer:<5} {record['box'].get(layer, 0.0):>8.1f} {guide:>9.1f} {routed:>9.1f} "
              f"{grt_c:>7} {routed_c:>7} {record['guide_vias'].get(cut, 0):>8} {record['routed_vias'].get(cut, 0):>5}"
              f"{'  ' + cut + ' above' if cut else ''}")
if unknown:
    print(f"net_compare: {args.rc} has no R or C for {' '.join(sorted(unknown))}; nets on it show '-'",
          file=sys.stderr)

if args.csv:
    columns = ["net", "set", "driver", "loads", "guide_layers", "routed_layers", "guide_um", "routed_um", "detour",
               "guide_vias", "routed_vias", "guide_via_r", "cut_r", "guide_table_c", "routed_table_c", "spef_c",
               "guide_ratio_c", "routed_ratio_c", "guide_table_r", "routed_table_r", "spef_r", "guide_ratio_r",
               "routed_ratio_r", "elmore", "even", "lumping"]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for name, record in nets.items():
            values = dict(record, net=name, set=selected[name], guide_layers=layer_list(record["guide"]),
                          routed_layers=layer_list(record["routed"]), guide_um=record["guide_length"],
                          routed_um=record["routed_length"], guide_vias=sum(record["guide_vias"].values()),
                          routed_vias=sum(record["routed_vias"].values()))
            writer.writerow(["" if values[column] is None else
                             (f"{values[column]:.5g}" if isinstance(values[column], float) else values[column])
                             for column in columns])
