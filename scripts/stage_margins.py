#!/usr/bin/env python3
import argparse
import math
import sys


def fail(message):
    print(f"stage_margins: {message}", file=sys.stderr)
    sys.exit(1)


def read_slacks(path, scene):
    # An endpoint in several path groups is listed once for each, so it keeps its worst slack.
    slacks = {}
    lines = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                fail(f"{path}:{number}: expected 'scene endpoint slack_ps'")
            if fields[0] != scene:
                continue
            lines += 1
            try:
                slack = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: slack {fields[2]} is not a number")
            slacks[fields[1]] = min(slack, slacks.get(fields[1], slack))
    if not slacks:
        fail(f"{path} has no {scene} endpoints")
    return slacks, lines


def percentile(ordered, share):
    position = share / 100 * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    if not values:
        return "      -       -       -       -"
    ordered = sorted(values)
    figures = (ordered[0], percentile(ordered, 1), percentile(ordered, 50), ordered[-1])
    return " ".join(f"{figure:7.1f}" for figure in figures)


def round_up(loss, step):
    return max(0, math.ceil(loss / step - 1e-9) * step)


parser = argparse.ArgumentParser(description="Setup slack change per endpoint from stage to stage.")
parser.add_argument("stages", nargs="+", metavar="NAME=FILE",
                    help="endpoint files in flow order, the extracted one last")
parser.add_argument("--scene", default="slow")
parser.add_argument("--window", action="append", default=[], metavar="PS|NAME=PS",
                    help="near-critical: slack below this at the earlier stage, in ps (100), for every "
                         "stage or for one")
parser.add_argument("--step", type=float, default=5.0, help="margins are rounded up to this, in ps")
parser.add_argument("--margin", action="append", default=[], metavar="NAME=PS",
                    help="a margin of the flow, checked beside the derived one")
args = parser.parse_args()

if len(args.stages) < 2:
    fail("give at least two stages")
names = []
slacks = {}
for entry in args.stages:
    name, separator, path = entry.partition("=")
    if not separator or not name or not path:
        fail(f"expected NAME=FILE, not {entry}")
    if name in slacks:
        fail(f"stage {name} given twice")
    slacks[name], lines = read_slacks(path, args.scene)
    names.append(name)
    print(f"{name}: {len(slacks[name])} endpoints ({lines} lines) from {path}, "
          f"worst {min(slacks[name].values()):.1f} ps")

windows = {name: 100.0 for name in names}
for entry in args.window:
    name, separator, value = entry.rpartition("=")
    if separator and name not in names:
        fail(f"--window names no stage: {entry}")
    try:
        width = float(value)
    except ValueError:
        fail(f"--window expects PS or NAME=PS, not {entry}")
    for stage in ([name] if separator else names):
        windows[stage] = width

flow_margins = {}
for entry in args.margin:
    name, separator, value = entry.partition("=")
    if not separator or name not in names[:-1]:
        fail(f"expected NAME=PS for one of {', '.join(names[:-1])}, not {entry}")
    flow_margins[name] = float(value)

# TRANSITIONS
print()
print(f"Setup slack change (later minus earlier) at {args.scene}, ps; near: slack below the window "
      f"at the earlier stage")
print(f"{'transition':<16} {'matched':>7} {'lost':>5} {'new':>5}   {'min':>7} {'p1':>7} {'median':>7} {'max':>7}"
      f"   {'window':>6} {'near':>5}   {'min':>7} {'p1':>7} {'median':>7} {'max':>7}")
for earlier, later in zip(names, names[1:]):
    before = slacks[earlier]
    after = slacks[later]
    common = [endpoint for endpoint in before if endpoint in after]
    if not common:
        fail(f"no endpoint of {earlier} is found at {later}")
    changes = [after[endpoint] - before[endpoint] for endpoint in common]
    window = windows[earlier]
    near = [after[endpoint] - before[endpoint] for endpoint in common if before[endpoint] < window]
    print(f"{earlier + ' -> ' + later:<16} {len(common):>7} {len(before) - len(common):>5} "
          f"{len(after) - len(common):>5}   {spread(changes)}   {window:6.0f} {len(near):>5}   {spread(near)}")

# MARGINS
# A stage's margin is the largest loss from that stage to extraction among its near-critical
# endpoints, so it includes whatever the later stages' repair won back on them. A stage with no
# endpoint in its window gets no margin. The last column is the highest slack at the stage of an
# endpoint that fails after extraction, the least margin that this run itself would have needed.
extracted_name = names[-1]
extracted = slacks[extracted_name]
print()
print(f"Margin per stage: largest loss to {extracted_name} among the near-critical endpoints, "
      f"rounded up to {args.step:g} ps")
print(f"{'stage':<8} {'window':>6} {'near':>5} {'max':>7} {'second':>7} {'p99.9':>7} {'p99.9 all':>9} "
      f"{'margin':>6} {'failing':>7}  set by")
derived = {}
for name in names[:-1]:
    common = [endpoint for endpoint in slacks[name] if endpoint in extracted]
    losses = sorted((slacks[name][endpoint] - extracted[endpoint], endpoint) for endpoint in common)
    all_losses = [loss for loss, _ in losses]
    failing = [slacks[name][endpoint] for endpoint in common if extracted[endpoint] < 0]
    failing_text = f"{max(failing):7.1f}" if failing else f"{'-':>7}"
    window = windows[name]
    near = [(loss, endpoint) for loss, endpoint in losses if slacks[name][endpoint] < window]
    if not near:
        print(f"{name:<8} {window:6.0f} {0:>5} {'-':>7} {'-':>7} {'-':>7} {percentile(all_losses, 99.9):9.1f} "
              f"{'-':>6} {failing_text}  no endpoint below {window:.0f} ps (worst "
              f"{min(slacks[name].values()):.1f} ps)")
        continue
    near_losses = [loss for loss, _ in near]
    largest, setter = near[-1]
    second = f"{near_losses[-2]:7.1f}" if len(near) > 1 else f"{'-':>7}"
    derived[name] = round_up(largest, args.step)
    print(f"{name:<8} {window:6.0f} {len(near):>5} {largest:7.1f} {second} {percentile(near_losses, 99.9):7.1f} "
          f"{percentile(all_losses, 99.9):9.1f} {derived[name]:6.0f} {failing_text}  {setter} "
          f"({slacks[name][setter]:.1f} -> {extracted[setter]:.1f} ps)")

# OUTCOME AFTER EXTRACTION
print()
print(f"Endpoints against each margin, and those of them that fail at {extracted_name}")
print(f"{'stage':<8} {'margin':>6} {'source':<7} {'below 0':>7} {'fail':>5} {'within':>6} {'fail':>5} "
      f"{'met':>6} {'fail':>5}")
checks = [(name, derived[name], "derived") for name in names[:-1] if name in derived]
checks += [(name, flow_margins[name], "flow") for name in names[:-1] if name in flow_margins]
checks.sort(key=lambda check: (names.index(check[0]), check[2] != "flow"))
for name, margin, source in checks:
    common = [endpoint for endpoint in slacks[name] if endpoint in extracted]
    groups = {"below": [], "within": [], "met": []}
    for endpoint in common:
        slack = slacks[name][endpoint]
        group = "below" if slack < 0 else ("within" if slack < margin else "met")
        groups[group].append(extracted[endpoint] < 0)
    print(f"{name:<8} {margin:6.0f} {source:<7} " + " ".join(
        f"{len(groups[group]):>{width}} {sum(groups[group]):>5}"
        for group, width in (("below", 7), ("within", 6), ("met", 6))))
