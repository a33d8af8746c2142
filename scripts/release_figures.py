#!/usr/bin/env python3
"""Collect the figures of a `make signoff` build for the release record and the README's table.

Reads the sign-off reports of both levels and the own checks' outputs in the build folder and
prints one line per figure: name, value and the file that it came from. A missing file, a missing
figure or an unparsed line stops it with exit code 1, so that no figure is left blank or guessed.
"""
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build", help="the build folder of the run")
parser.add_argument("--log", action="append", default=[],
                    help="make log(s) of the run, for the scan-shift results that only the log holds")
args = parser.parse_args()
build = Path(args.build)
rows = []


def fail(message):
    sys.exit(f"release_figures: {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def add(name, value, source):
    rows.append((name, value, str(source)))


def find(pattern, text, source, group=1):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"no match for {pattern!r} in {source}")
    return match.group(group) if isinstance(group, int) else match.groups()


# SIGN-OFF REPORTS
for level, folder in (("tile", "signoff/tile"), ("top", "signoff/top")):
    source = build / folder / "report.json"
    report = json.loads(read(source))
    figures = report.get("figures", {})
    add(f"{level}.verdict", report.get("verdict"), source)
    add(f"{level}.release", report.get("release"), source)
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        fail(f"{source} lists no checks")
    for status in ("pass", "fail", "open", "n/a"):
        names = sorted(name for name, check in checks.items() if str(check.get("status", "")).lower() == status)
        add(f"{level}.checks_{status.replace('/', '')}", f"{len(names)}: {' '.join(names)}", source)
    for key, scale, unit in (
        ("setup_slack_func_SS_ns", 1000, "ps"), ("hold_slack_func_FF_ns", 1000, "ps"),
        ("hold_slack_shift_FF_ns", 1000, "ps"), ("clock_skew_ns", 1000, "ps"), ("clock_slew_ps", 1, "ps"),
        ("clock_latency_ns", 1000, "ps"), ("ir_drop_pct", 1, "%"), ("power_mw", 1, "mW"),
        ("macro_power_mw", 1, "mW"), ("workload_energy_nj", 1, "nJ"), ("utilisation_pct", 1, "%"),
        ("die_area_um2", 1, "um2"), ("placed_cells", 1, ""), ("logic_cells", 1, ""), ("synth_cells", 1, ""),
        ("all_levels_cells", 1, ""), ("wire_length_um", 1, "um"), ("router_violations", 1, ""),
        ("drc_violations", 1, ""), ("lines_percent", 1, "%"), ("branches_percent", 1, "%"),
        ("mutants_percent", 1, "%"), ("control_mutants_percent", 1, "%"), ("bench_throughput_pct", 1, ""),
        ("bench_min_throughput_pct", 1, ""), ("timed_endpoints", 1, ""),
    ):
        if key not in figures:
            if key == "all_levels_cells" and level == "tile":
                continue
            fail(f"{source} has no figure {key}")
        value = figures[key] * scale
        text = f"{value:.1f} {unit}".strip() if isinstance(value, float) else f"{value} {unit}".strip()
        if key in ("ir_drop_pct",):
            text = f"{value:.3f} %"
        add(f"{level}.{key}", text, source)

# OWN CHECKS
for level in ("tile", "top"):
    source = build / "own" / f"vt_{level}.txt"
    count, total, share = find(r"check_vt: (\d+) of (\d+) cells are SLVT \(([\d.]+)%", read(source), source, None)
    add(f"{level}.slvt", f"{share}% ({count} of {total})", source)
    add(f"{level}.slvt_result", find(r"check_vt: (PASS|FAIL)", read(source), source), source)
    source = build / "own" / "rc" / f"{level}.txt"
    text = read(source)
    for layer, ratio_r, ratio_c, result in re.findall(
            r"^(M\d)\s+\d+\s+\d+\s+[\d.]+\s+([\d.]+|-)\s+([\d.]+|-)\s+\S+\s+\S+\s+(PASS|FAIL.*)$", text, re.M):
        add(f"{level}.rc.{layer}", f"R {ratio_r} C {ratio_c} {result}", source)
    add(f"{level}.rc_result", find(r"rc_correlation: (\d+ of \d+ layers within 5%)", text, source), source)

for corner, check in (("SS", "setup"), ("FF", "hold")):
    source = build / "own" / "flat" / f"flat_sce_top_{corner}.summary.txt"
    text = read(source)
    add(f"flat.{corner}.skew", find(r"^skew (PASS|FAIL) \(spread ([\d.]+) ps", text, source, None), source)
    add(f"flat.{corner}.{check}", find(rf"^{check} (PASS|FAIL) \(wns (-?[\d.]+) ps", text, source, None), source)

source = build / "top" / "reports" / "6_stage_margin.txt"
add("top.stage_margin", find(r"stage_margin: (\d+ endpoints met [\d.]+ ps at global route, \d+ of them fail after extraction)",
                             read(source), source), source)
source = build / "top" / "reports" / "channels.rpt"
widths = [float(value) for value in re.findall(r"^\S+\s+(?:east|west)\s+([\d.]+)\s*$", read(source), re.M)]
if not widths:
    fail(f"no east or west channel in {source}")
add("top.widest_channel_um", f"{max(widths):.3f}", source)

# SCAN SHIFT (the make log holds the script's output)
logs = "".join(read(path) for path in args.log)
if args.log:
    results = re.findall(r"^(\d+) passed, (\d+) failed$", logs, re.M)
    self_tests = re.findall(r"^SCAN SHIFT SELF-TEST (PASS|FAIL): (.*)$", logs, re.M)
    if len(results) < 2 or len(self_tests) < 2:
        fail("the make log holds fewer than two scan-shift results and two self-tests")
    add("scan_shift.results", "; ".join(f"{p} passed, {f} failed" for p, f in results), " ".join(args.log))
    add("scan_shift.self_tests", "; ".join(f"{v}: {t}" for v, t in self_tests), " ".join(args.log))

width = max(len(name) for name, _, _ in rows)
for name, value, source in rows:
    print(f"{name:<{width}}  {value}  [{source}]")
