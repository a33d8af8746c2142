#!/usr/bin/env python3
# Runs inside OpenROAD for its database module: openroad -python -exit scripts/rc_correlation.py ...
import argparse
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="routed database")
parser.add_argument("--spef", required=True, help="OpenRCX parasitics of that database")
parser.add_argument("--rc", required=True, help="set_layer_rc table used before routing")
parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
parser.add_argument("--share", type=float, default=0.9, help="least share of a net's length on its layer")
parser.add_argument("--min-length", type=float, default=10.0, help="least routed length of a net in um")
parser.add_argument("--min-nets", type=int, default=10, help="nets a layer needs to be measured")
parser.add_argument("--tolerance", type=float, default=0.05)
parser.add_argument("--nets-out", help="per-net figures, one line a net")
parser.add_argument("--fit-out", help="copy of the table with each measured layer's R and C divided by its ratio")
parser.add_argument("--fit-csv", help="measured layers only: ratios and fitted R and C, for flow/tech/rc_fit.py")
args = parser.parse_args()

try:
    import odb
except ImportError:
    sys.exit("rc_correlation: no odb module; run the script with openroad -python")


def plain(name):
    return name.replace("\\", "")


# RC TABLE
table = {}
with open(args.rc) as handle:
    for line in handle:
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            table[match.group(1)] = (float(match.group(2)), float(match.group(3)))
layers = args.layers.split()
missing = [layer for layer in layers if layer not in table]
if missing:
    sys.exit(f"rc_correlation: {args.rc} gives no R and C for {' '.join(missing)}")

# ROUTED LENGTH BY LAYER
# The decoder gives each path as a run of points on one layer; a via moves the path to the
# via's other layer at the same point.
db = odb.dbDatabase.create()
if odb.read_db(db, args.odb) is None:
    sys.exit(f"rc_correlation: cannot read {args.odb}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
decoder = odb.dbWireDecoder()
starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
points = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)


def cut_resistance(via):
    cuts = [box.getTechLayer() for box in via.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
    if not cuts:
        return 0.0
    return cuts[0].getResistance() / len(cuts)


# Nets with a non-default rule (the clock tree's wider or wider-spaced wires) are left out.
routed = {}
vias_of = {}
ruled = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getNonDefaultRule() is not None:
        ruled += 1
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths = {}
    through_vias = 0.0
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
            step = abs(point[0] - previous[0]) + abs(point[1] - previous[1]) if previous is not None else 0
            if step:
                name = decoder.getLayer().getName()
                lengths[name] = lengths.get(name, 0) + step
            previous = point
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            through_vias += cut_resistance(decoder.getTechVia())
        elif opcode == odb.dbWireDecoder.VIA:
            through_vias += cut_resistance(decoder.getVia())
    if lengths:
        name = plain(net.getName())
        routed[name] = {layer: value / dbu for layer, value in lengths.items()}
        vias_of[name] = through_vias

# SPEF
# OpenRCX takes each cut's resistance from the database and adds it to the resistors at the via,
# so a net's wire resistance is its total less the cuts that it passes. Every capacitance in a
# net's own section is wire capacitance (ground and coupling), since OpenRCX writes no pin
# capacitance.
c_scale = {"FF": 1.0, "PF": 1e3}
r_scale = {"OHM": 1e-3, "KOHM": 1.0}
names = {}
parasitics = {}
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
            name = names.get(fields[1], fields[1])
            current = parasitics.setdefault(plain(name), [0.0, 0.0])
            section = None
        elif key in ("*CAP", "*RES"):
            section = key
        elif key in ("*CONN", "*END", "*PORTS"):
            section = None
        elif section == "names" and key.startswith("*"):
            names[key] = fields[1]
        elif section == "*CAP":
            current[0] += float(fields[-1])
        elif section == "*RES":
            current[1] += float(fields[-1])
if set(units) != {"*C_UNIT", "*R_UNIT"} or not parasitics:
    sys.exit(f"rc_correlation: {args.spef} has no units or no nets")

# COMPARISON
nets_out = open(args.nets_out, "w") if args.nets_out else None
fitted = {}
measured = ["layer,nets,length_um,ratio_r,ratio_c,fit_resistance,fit_capacitance"]
unmatched = sum(name not in parasitics for name in routed)
failed = 0
print(f"rc_correlation: {len(routed)} routed nets, {len(parasitics)} extracted, {unmatched} routed nets not in the SPEF, "
      f"{ruled} nets with a non-default rule left out")
print(f"{'layer':<5} {'nets':>5} {'left out':>8} {'length_um':>10} {'R table/RCX':>11} {'C table/RCX':>11} "
      f"{'R median':>8} {'C median':>8}  result")
for layer in layers:
    sums = [0.0, 0.0, 0.0, 0.0]
    ratios = ([], [])
    used = 0
    left_out = 0
    length_total = 0.0
    for name, lengths in routed.items():
        total = sum(lengths.values())
        if total <= args.min_length or lengths.get(layer, 0.0) < args.share * total:
            continue
        if name not in parasitics or any(other not in table for other in lengths):
            left_out += 1
            continue
        capacitance, resistance = parasitics[name]
        capacitance *= units["*C_UNIT"]
        resistance = resistance * units["*R_UNIT"] - vias_of[name] * 1e-3
        if capacitance <= 0 or resistance <= 0:
            left_out += 1
            continue
        table_r = sum(table[other][0] * value for other, value in lengths.items())
        table_c = sum(table[other][1] * value for other, value in lengths.items())
        sums[0] += table_r
        sums[1] += resistance
        sums[2] += table_c
        sums[3] += capacitance
        ratios[0].append(table_r / resistance)
        ratios[1].append(table_c / capacitance)
        used += 1
        length_total += total
        if nets_out:
            nets_out.write(f"{layer} {name} {total:.2f} {table_r:.5g} {resistance:.5g} {table_c:.5g} {capacitance:.5g}\n")
    if used < args.min_nets:
        failed += 1
        print(f"{layer:<5} {used:>5} {left_out:>8} {length_total:>10.1f} {'-':>11} {'-':>11} {'-':>8} {'-':>8}  "
              f"FAIL (not measured, fewer than {args.min_nets} nets)")
        continue
    ratio_r = sums[0] / sums[1]
    ratio_c = sums[2] / sums[3]
    fitted[layer] = (table[layer][0] / ratio_r, table[layer][1] / ratio_c)
    measured.append(f"{layer},{used},{length_total:.1f},{ratio_r:.5f},{ratio_c:.5f},"
                    f"{fitted[layer][0]:.6g},{fitted[layer][1]:.6g}")
    ok = abs(ratio_r - 1) <= args.tolerance and abs(ratio_c - 1) <= args.tolerance
    failed += not ok
    print(f"{layer:<5} {used:>5} {left_out:>8} {length_total:>10.1f} {ratio_r:>11.3f} {ratio_c:>11.3f} "
          f"{statistics.median(ratios[0]):>8.3f} {statistics.median(ratios[1]):>8.3f}  {'PASS' if ok else 'FAIL'}")
if nets_out:
    nets_out.close()

if args.fit_out:
    with open(args.rc) as handle, open(args.fit_out, "w") as out:
        out.write(f"# Generated by scripts/rc_correlation.py from {args.rc}, {args.odb} and {args.spef}\n")
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance", line)
            if match and match.group(1) in fitted:
                resistance, capacitance = fitted[match.group(1)]
                line = f"set_layer_rc -layer {match.group(1)} -resistance {resistance:.6g} -capacitance {capacitance:.6g}\n"
            out.write(line)

if args.fit_csv:
    with open(args.fit_csv, "w") as out:
        out.write("\n".join(measured) + "\n")

print(f"rc_correlation: {len(layers) - failed} of {len(layers)} layers within {args.tolerance:.0%}")
sys.exit(1 if failed else 0)
