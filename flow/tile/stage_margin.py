#!/usr/bin/env python3
import argparse
import sys


def read_slacks(paths):
    slacks = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                corner, endpoint, slack = line.split()
                slacks[(corner, endpoint)] = float(slack)
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--margin", type=float, required=True, help="setup margin at global route, in ps")
parser.add_argument("--global-route", nargs="+", required=True)
parser.add_argument("--extracted", nargs="+", required=True)
args = parser.parse_args()

routed = read_slacks(args.global_route)
extracted = read_slacks(args.extracted)

# ENDPOINTS THAT MET THE MARGIN
failures = []
missing = []
checked = 0
shift = []
for key, slack in sorted(routed.items()):
    if key not in extracted:
        missing.append(key)
        continue
    shift.append(extracted[key] - slack)
    if slack < args.margin:
        continue
    checked += 1
    if extracted[key] < 0:
        failures.append((key, slack, extracted[key]))

for corner in sorted({corner for corner, _ in routed}):
    pairs = [(routed[key], extracted[key]) for key in routed if key[0] == corner and key in extracted]
    if not pairs:
        continue
    changes = sorted(after - before for before, after in pairs)
    print(f"stage_margin: {corner} endpoints {len(pairs)} worst at global route {min(p[0] for p in pairs):.1f} ps, "
          f"extracted {min(p[1] for p in pairs):.1f} ps, change min {changes[0]:.1f} "
          f"median {changes[len(changes) // 2]:.1f} max {changes[-1]:.1f} ps")
print(f"stage_margin: {checked} endpoints met {args.margin:.0f} ps at global route, "
      f"{len(failures)} of them fail after extraction, {len(missing)} not found after extraction")
for (corner, endpoint), before, after in failures[:20]:
    print(f"stage_margin: FAIL {corner} {endpoint} {before:.1f} ps at global route, {after:.1f} ps extracted")
if failures or not checked:
    sys.exit(1)
