#!/usr/bin/env python3
"""Cell count by module and by threshold voltage, from the synthesis cell reports."""
import re
import sys
from collections import defaultdict

# plan units, in the order of the size table
UNITS = [
    ("trellis lanes", ["prd_lane"]),
    ("vote accumulator and pin rule", ["prd_vote", "prd_pin_rule"]),
    ("input assembler", ["prd_in_assembler"]),
    ("SRAM wrappers and port arbiters", ["prd_sram", "prd_mem_ports"]),
    ("span scheduler", ["prd_scheduler"]),
    ("row fetch and mask write combiner", ["prd_fetch", "prd_combiner"]),
    ("output merger", ["prd_merger"]),
    ("APB bridge, registers, expected-sample table", ["prd_apb", "prd_regs", "prd_target"]),
    ("sequencer, resets, clock gates", ["prd_ctrl", "prd_sync", "prd_clock_gate"]),
]

SECTION = re.compile(r"^=== (.+) ===$")
TOTAL = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+cells$")
CELL = re.compile(r"^\s*(\d+)\s+[\d.]+\s+(\S+)$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s+(\S+)$")


def sections(path):
    """Yield (name, own cells, {cell: count}, {submodule: instances}) for each section."""
    name, total, cells, submodules = None, None, {}, {}
    for line in open(path):
        line = line.rstrip("\n")
        match = SECTION.match(line)
        if match:
            if name is not None:
                yield name, total, cells, submodules
            name, total, cells, submodules = match.group(1), None, {}, {}
            continue
        if total is None:
            match = TOTAL.match(line)
            if match:
                total = int(match.group(1))
            continue
        match = CELL.match(line)
        if match:
            cells[match.group(2)] = int(match.group(1))
            continue
        match = SUBMODULE.match(line)
        if match and match.group(2) != "submodules":
            submodules[match.group(2)] = int(match.group(1))
    if name is not None:
        yield name, total, cells, submodules


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_cells.py CELLS_BY_MODULE FLAT_CELLS")
    by_module, flat = sys.argv[1], sys.argv[2]

    modules = {}
    hierarchy_total = None
    for name, total, _, submodules in sections(by_module):
        if total is None:
            sys.exit(f"unit_cells.py: no cell total for {name} in {by_module}")
        if name == "design hierarchy":
            hierarchy_total = total
        else:
            modules[name] = (total, submodules)

    # each variant of a module ($1, $2 ..) counts once for every place that holds it
    places = defaultdict(int)
    pending = [(top, 1) for top in modules
               if not any(top in subs for _, subs in modules.values())]
    if len(pending) != 1:
        sys.exit(f"unit_cells.py: expected one top module in {by_module}")
    while pending:
        name, count = pending.pop()
        places[name] += count
        pending.extend((sub, count * n) for sub, n in modules[name][1].items())

    instances = defaultdict(int)
    counts = defaultdict(int)
    for name, (total, _) in modules.items():
        module = name.split("$")[0]
        instances[module] += places[name]
        counts[module] += total * places[name]
    if hierarchy_total is None or sum(counts.values()) != hierarchy_total:
        sys.exit(f"unit_cells.py: module counts do not add up to the total in {by_module}")

    netlist = list(sections(flat))
    if len(netlist) != 1 or netlist[0][1] is None or netlist[0][3]:
        sys.exit(f"unit_cells.py: expected one flat module in {flat}")
    _, netlist_total, netlist_cells, _ = netlist[0]

    print("By module (hierarchical count)")
    print(f"{'module':<28}{'instances':>10}{'cells':>10}{'per instance':>14}")
    for module in sorted(counts, key=lambda m: -counts[m]):
        print(f"{module:<28}{instances[module]:>10}{counts[module]:>10}"
              f"{counts[module] // instances[module]:>14}")
    print(f"{'total':<28}{'':>10}{hierarchy_total:>10}")
    print()

    print("By unit of the plan")
    print(f"{'unit':<48}{'cells':>10}")
    placed = set()
    for unit, modules in UNITS:
        print(f"{unit:<48}{sum(counts.get(m, 0) for m in modules):>10}")
        placed.update(modules)
    rest = sorted(m for m in counts if m not in placed)
    print(f"{'other (' + ', '.join(rest) + ')':<48}{sum(counts[m] for m in rest):>10}")
    print()

    flavours = defaultdict(int)
    for cell, count in netlist_cells.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        flavours[match.group(1) if match else "macro"] += count
    print(f"Netlist: {netlist_total} cells")
    for flavour, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("macro", "macros")):
        share = 100.0 * flavours[flavour] / netlist_total
        print(f"{label:<8}{flavours[flavour]:>10}{share:>8.1f}%")


if __name__ == "__main__":
    main()
