#!/usr/bin/env python3
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
for index, line in enumerate(lines):
    if "=== design hierarchy ===" in line:
        lines = lines[index:]
        break

cells = {}
for line in lines:
    match = re.match(r"\s*(\d+)\s+([\d.Ee+-]+)\s+(\S+)\s*$", line)
    if match and not match.group(3).startswith("$"):
        cells[match.group(3)] = cells.get(match.group(3), 0) + int(match.group(1))

macros = sum(count for name, count in cells.items() if name.startswith("fake"))
standard = {name: count for name, count in cells.items() if "_ASAP7_75t_" in name}
total = sum(standard.values())
flops = sum(count for name, count in standard.items() if re.match(r"(S?DF|DFF)", name))
slvt = sum(count for name, count in standard.items() if name.endswith("_SL"))
area = None
for line in lines:
    match = re.search(r"Chip area for (?:top )?module '\\\\?sce_tile': ([\d.]+)", line)
    if match:
        area = float(match.group(1))

print(f"standard cells {total}")
print(f"macros {macros}")
print(f"flops {flops}")
print(f"slvt share {100.0 * slvt / max(total, 1):.1f}%")
print(f"area with macros {area:.1f} um2" if area is not None else "area unknown")
