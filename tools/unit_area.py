#!/usr/bin/env python3
"""Standard-cell area by module and by cell class, from the synthesis cell report by module.

Generated tables in the run records come from this script (see runs "Area recovery").
"""
import re
import sys
from collections import defaultdict

# cell classes, in the order of the table, by the cell's base name
CLASSES = [
    ("registers", r"^(DFF|SDF|DHL|DLL)"),
    ("clock gates", r"^ICG"),
    ("AO/OA", r"^(AO|OA|A2O|O2A)"),
    ("adders, XOR", r"^(FA|HA|MAJ|XOR|XNOR)"),
    ("buffers, inverters", r"^(BUF|INV|HB)"),
    ("other logic", r"^(AND|OR|NAND|NOR|TIE)"),
]

SECTION = re.compile(r"^=== (.+) ===$")
CELL = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s+(\S+)$")


def class_of(cell):
    base = cell.split("_ASAP7")[0]
    for name, pattern in CLASSES:
        if re.match(pattern, base):
            return name
    if cell.startswith("fakeram"):
        return None
    sys.exit(f"unit_area.py: cell {cell} has no class")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_area.py CELLS_BY_MODULE")
    modules = {}
    name = None
    for line in open(sys.argv[1]):
        line = line.rstrip("\n")
        match = SECTION.match(line)
        if match:
            name = match.group(1)
            modules[name] = (defaultdict(float), defaultdict(int), {})
            continue
        if name is None or name == "design hierarchy":
            continue
        match = CELL.match(line)
        if match and match.group(3) != "cells":
            cls = class_of(match.group(3))
            if cls:
                modules[name][0][cls] += float(match.group(2))
                modules[name][1][cls] += int(match.group(1))
            continue
        match = SUBMODULE.match(line)
        if match and match.group(2) not in ("submodules", "ports"):
            modules[name][2][match.group(2)] = int(match.group(1))
    modules.pop("design hierarchy", None)
    if not modules:
        sys.exit("unit_area.py: no module sections read")

    for _, _, subs in modules.values():
        for sub in subs:
            if sub not in modules:
                sys.exit(f"unit_area.py: submodule {sub} has no section")
    places = defaultdict(int)
    tops = [m for m in modules if not any(m in subs for _, _, subs in modules.values())]
    if len(tops) != 1:
        sys.exit("unit_area.py: expected one top module")
    pending = [(tops[0], 1)]
    while pending:
        module, count = pending.pop()
        places[module] += count
        pending.extend((sub, count * n) for sub, n in modules[module][2].items())

    area = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(lambda: defaultdict(int))
    for module, (by_class, count_by_class, _) in modules.items():
        base = module.split("$")[0]
        for cls in by_class:
            area[base][cls] += by_class[cls] * places[module]
            cells[base][cls] += count_by_class[cls] * places[module]

    names = [c for c, _ in CLASSES]
    print("Standard-cell area (um2) by module and cell class, all instances of each module")
    print(f"{'module':<24}" + "".join(f"{c:>20}" for c in names) + f"{'total':>10}")
    totals = defaultdict(float)
    for base in sorted(area, key=lambda b: -sum(area[b].values())):
        row = area[base]
        print(f"{base:<24}" + "".join(f"{row[c]:>12.1f} ({cells[base][c]:>5})" for c in names)
              + f"{sum(row.values()):>10.1f}")
        for c in names:
            totals[c] += row[c]
    print(f"{'total':<24}" + "".join(f"{totals[c]:>20.1f}" for c in names)
          + f"{sum(totals.values()):>10.1f}")


if __name__ == "__main__":
    main()
