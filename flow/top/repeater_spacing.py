#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
from bisect import bisect_left
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--rc", default="build/tech/layer_rc_top.tcl")
parser.add_argument("--layers", default="M6 M7")
parser.add_argument("--vt", default="L")
parser.add_argument("--corner", default="SS")
parser.add_argument("--buffers", default="BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f")
parser.add_argument("--slew-limit", type=float, default=320.0, help="ps")
parser.add_argument("--slew-margin", type=float, default=0.25, help="share of the limit kept free at global route")
args = parser.parse_args()

flavour = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[args.vt]
library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM" / \
    f"asap7sc7p5t_INVBUF_{flavour}_{args.corner}_nldm_220122.lib.gz"


# LIBERTY
def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_buffers(path, names):
    text = gzip.open(path, "rt").read()
    cells = {}
    for name in names:
        full = f"{name}_ASAP7_75t_{args.vt}"
        start = text.index(f"cell ({full})")
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        area = float(re.search(r"area\s*:\s*([\d.]+)", body).group(1))
        pin_a = body[body.index("pin (A)"):]
        capacitance = float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin_a).group(1))
        tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            match = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                              r"\s*values\s*\(([^;]*)\);", body)
            rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
            tables[kind] = (numbers(match.group(1)), numbers(match.group(2)), rows)
        cells[name] = {"area": area, "cin": capacitance, "tables": tables}
    return cells


def lookup(table, slew, load):
    first, second, rows = table

    def span(axis, value):
        index = min(max(bisect_left(axis, value), 1), len(axis) - 1)
        low, high = axis[index - 1], axis[index]
        return index, (value - low) / (high - low)

    i, fi = span(first, slew)
    j, fj = span(second, load)
    top = rows[i - 1][j - 1] + fj * (rows[i - 1][j] - rows[i - 1][j - 1])
    bottom = rows[i][j - 1] + fj * (rows[i][j] - rows[i][j - 1])
    return top + fi * (bottom - top)


# RC TABLE (kohm and fF per um)
rc = {}
for line in Path(args.rc).read_text().splitlines():
    match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
    if match:
        rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))


# REPEATED WIRE
# Each stage is a buffer driving a wire of length L into the next buffer's input. The buffer sees
# the wire's whole capacitance; the wire adds its Elmore delay, and the far end's slew is the
# driver's widened by the wire (the root of the sum of squares, with 2.2 RC for the wire). The
# input slew is iterated to the chain's steady state.
def stage(cell, r, c, length):
    load = c * length + cell["cin"]
    elmore = r * length * (c * length / 2 + cell["cin"]) * 1e3 / 1e3
    slew = 20.0
    for _ in range(20):
        delay = max(lookup(cell["tables"][kind], slew, load) for kind in ("cell_rise", "cell_fall"))
        driver_slew = max(lookup(cell["tables"][kind], slew, load) for kind in ("rise_transition", "fall_transition"))
        slew = math.hypot(driver_slew, 2.2 * elmore)
    return delay + elmore, slew


cells = read_buffers(library, args.buffers.split())
limit = args.slew_limit * (1 - args.slew_margin)
print(f"repeater_spacing: {library.name}, slew limit {args.slew_limit:.0f} ps less {args.slew_margin:.0%} "
      f"= {limit:.0f} ps")
for layer in args.layers.split():
    r, c = rc[layer]
    print(f"{layer}: {r * 1e3:.2f} ohm/um, {c:.4f} fF/um")
    print(f"  {'buffer':<8} {'Cin_fF':>6} {'best_L_um':>9} {'ps/100um':>8} {'slew_ps':>7} "
          f"{'L_at_slew_um':>12} {'ps/100um':>8} {'area/100um':>10}")
    for name, cell in cells.items():
        best = None
        longest = None
        for length in range(10, 1001, 5):
            delay, slew = stage(cell, r, c, length)
            per = delay / length * 100
            if best is None or per < best[1]:
                best = (length, per, slew)
            if slew <= limit:
                longest = (length, per)
        long_text = f"{longest[0]:>12} {longest[1]:>8.1f}" if longest else f"{'-':>12} {'-':>8}"
        area = f"{cell['area'] / longest[0] * 100:>10.3f}" if longest else f"{'-':>10}"
        print(f"  {name:<8} {cell['cin']:>6.2f} {best[0]:>9} {best[1]:>8.1f} {best[2]:>7.0f} {long_text} {area}")
