#!/usr/bin/env python3
import re
import sys

LIMIT = 0.35
CELL = re.compile(r"^\s*\\?([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s")

counts = {}
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = CELL.match(line)
        if match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + 1

total = sum(counts.values())
if total == 0:
    print(f"slvt: no ASAP7 cells in {sys.argv[1]}")
    sys.exit(1)
share = counts.get("SL", 0) / total
print(f"slvt: {counts.get('SL', 0)} of {total} cells, {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
for flavor in ("R", "L", "SL", "SRAM"):
    print(f"  {flavor:4s} {counts.get(flavor, 0)}")
sys.exit(0 if share <= LIMIT else 1)
