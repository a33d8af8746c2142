#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"

VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
SLVT_CAP = 0.28

# ROUTING LAYERS
# Signal layers first and last, clock layers first and last, supply layers.
LEVEL_LAYERS = {
    "tile": {"signal": ("M2", "M5"), "clock": ("M4", "M5"), "supply": ["M1", "M2", "M5"]},
    "top": {"signal": ("M2", "M7"), "clock": ("M4", "M7"), "supply": ["M8", "M9"]},
}
RC_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FIT_DIR = Path(__file__).resolve().parent

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
# These are the values of the extraction rules, in kohm per um.
UPPER_RESISTANCE = {"M8": 8.4e-3, "M9": 8.9e-3}


def platform_dont_use():
    """DONT_USE_CELLS as the platform's config.mk sets it, in order."""
    patterns = []
    for line in (PLATFORM / "config.mk").read_text().splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)", line)
        if not match:
            continue
        if match.group(1) == "=":
            patterns = []
        patterns += match.group(2).split()
    if not patterns:
        sys.exit("make_tech: no DONT_USE_CELLS in the platform's config.mk")
    return patterns


def liberty_cells(vts, corner):
    """Cell name to area for every standard cell of the flavours at one corner."""
    cells = {}
    for vt in vts:
        for path in sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")):
            if "FAKE" in path.name:
                continue
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                name = None
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        name = match.group(1)
                        continue
                    match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                    if match and name and name not in cells:
                        cells[name] = float(match.group(1))
    return cells


def platform_rc():
    """Per-layer and per-via values of the platform's setRC.tcl."""
    layers, vias = {}, {}
    for line in (PLATFORM / "setRC.tcl").read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            vias[match.group(1)] = float(match.group(2))
    missing = [layer for layer in RC_LAYERS if layer not in layers]
    if missing:
        sys.exit(f"make_tech: setRC.tcl has no values for {missing}")
    return layers, vias


def fitted_rc(path, needed):
    """Per-layer values fitted to OpenRCX by scripts/rc_correlation.py on a routed block."""
    layers = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in needed if layer not in layers]
    if missing:
        sys.exit(f"make_tech: {path} has no values for {missing}")
    return layers


def rules_resistance():
    """Resistance per um of a minimum-width wire in the OpenRCX rules, as a cross-check."""
    found = {}
    lines = (PLATFORM / "rcx_patterns.rules").read_text().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0$", line)
        if match and index + 2 < len(lines):
            found[f"M{match.group(1)}"] = float(lines[index + 2].split()[-1])
    return found


def write(path, text):
    path.write_text(text)
    print(f"make_tech: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--vt", default="LVT RVT SLVT")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    vts = args.vt.split()
    primary = VT_SUFFIX[vts[0]]
    cells = liberty_cells(vts, "SS")

    # DON'T-USE
    # DFFHQx4 has no scan twin, and the negative-edge flops would escape the scan swap,
    # which only replaces DFFHQN. Latches are barred for the same reason.
    extra = ["DFFHQx4_ASAP7_75t_*", "DFFLQx4_ASAP7_75t_*", "DFFLQN*_ASAP7_75t_*",
             "DHLx*_ASAP7_75t_*", "DLLx*_ASAP7_75t_*"]
    dont_use = platform_dont_use() + extra
    for pattern in extra:
        if not fnmatch.filter(cells, pattern):
            sys.exit(f"make_tech: {pattern} matches no cell of {vts}")
    write(out / "dont_use.txt", " ".join(dont_use) + "\n")

    # CLOCK TREE AND HOLD CELLS
    cts_buffers = [f"BUFx{size}_ASAP7_75t_{primary}" for size in ("4", "8", "12f", "16f")]
    hold_cells = [f"BUFx2_ASAP7_75t_{VT_SUFFIX['RVT']}", f"BUFx3_ASAP7_75t_{VT_SUFFIX['RVT']}"]
    for name in cts_buffers + hold_cells:
        if name not in cells:
            sys.exit(f"make_tech: {name} is not in the kit's Liberty")
    write(out / "cts_buffers.txt", " ".join(cts_buffers) + "\n")
    write(out / "hold_cells.txt", " ".join(hold_cells) + "\n")

    # THRESHOLD FLAVOURS
    slvt = sorted(name for name in cells if name.endswith("_ASAP7_75t_SL"))
    write(out / "vt.tcl",
          f"set ::vt_list {{{' '.join(vts)}}}\n"
          f"set ::vt_slvt_pattern {{*_ASAP7_75t_SL}}\n"
          f"set ::vt_slvt_cap {SLVT_CAP}\n"
          f"set ::vt_slvt_cells {len(slvt)}\n")

    # LAYER LIMITS
    for level, layers in LEVEL_LAYERS.items():
        signal = "-".join(layers["signal"])
        clock = "-".join(layers["clock"])
        write(out / f"layers_{level}.tcl",
              f"set ::route_signal_layers {{{signal}}}\n"
              f"set ::route_clock_layers {{{clock}}}\n"
              f"set ::route_top_layer {layers['signal'][1]}\n"
              f"set ::supply_layers {{{' '.join(layers['supply'])}}}\n"
              f"set_routing_layers -signal {signal} -clock {clock}\n")
        write(out / f"layers_{level}.mk",
              f"MIN_ROUTING_LAYER = {layers['signal'][0]}\n"
              f"MAX_ROUTING_LAYER = {layers['signal'][1]}\n"
              f"MIN_CLK_ROUTING_LAYER = {layers['clock'][0]}\n")

    # LAYER RC
    # Each level has its own table (runs/rc-c03.rst): the signal layers that it routes take the
    # values fitted to OpenRCX on its own routed database by flow/tech/rc_fit.py, and the other
    # layers keep the platform's. The wire values for each level are the mean of its signal
    # layers, and the clock is estimated on the top clock layer because the tree is routed there.
    platform_layers, vias = platform_rc()
    rules = rules_resistance()
    for level, limits in LEVEL_LAYERS.items():
        first, last = (int(name[1:]) for name in limits["signal"])
        used = [f"M{index}" for index in range(first, last + 1)]
        fit_file = FIT_DIR / f"rc_fit_{level}.tcl"
        fitted = fitted_rc(fit_file, used)
        layers = dict(platform_layers)
        sources = {layer: str(PLATFORM / "setRC.tcl") for layer in RC_LAYERS}
        for layer in used:
            layers[layer] = fitted[layer]
            sources[layer] = str(fit_file)
        table = ["layer,resistance_kohm_per_um,capacitance_ff_per_um,rules_resistance_kohm_per_um,source"]
        lines = []
        for layer in RC_LAYERS:
            resistance, capacitance = layers[layer]
            table.append(f"{layer},{resistance:.6g},{capacitance:.6g},{rules.get(layer, float('nan')):.6g},"
                         f"{sources[layer]}")
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance:.6g}")
        for layer, resistance in UPPER_RESISTANCE.items():
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6g}")
        for via, resistance in sorted(vias.items()):
            lines.append(f"set_layer_rc -via {via} -resistance {resistance:.6g}")
        write(out / f"layer_rc_{level}.csv", "\n".join(table) + "\n")
        write(out / f"layer_rc_{level}.tcl", "\n".join(lines) + "\n")
        resistance = sum(layers[name][0] for name in used) / len(used)
        capacitance = sum(layers[name][1] for name in used) / len(used)
        clock = limits["clock"][1]
        write(out / f"wire_rc_{level}.tcl",
              f"source [file join [file dirname [info script]] layer_rc_{level}.tcl]\n"
              f"set_wire_rc -signal -resistance {resistance:.6g} -capacitance {capacitance:.6g}\n"
              f"set_wire_rc -clock -layer {clock}\n")


if __name__ == "__main__":
    main()
