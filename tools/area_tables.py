#!/usr/bin/env python3
"""Tables of the area record, in reStructuredText, from folders of tools/synth_snapshot.sh."""
import argparse
import filecmp
import os
import re
import sys
from pathlib import Path

import register_groups

REPO = Path(__file__).resolve().parent.parent
CLASSES = ["registers", "clock gates", "AO/OA", "adders, XOR", "buffers, inverters", "other logic"]
AREA_ROW = re.compile(r"^(\S+)\s+((?:[\d.]+ \(\s*\d+\)\s+){6})([\d.]+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($")


def fail(message):
    sys.exit(f"area_tables.py: {message}")


def number(value, places=1):
    return f"{value:,.{places}f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


def run(argument):
    label, _, folder = argument.partition("=")
    if not folder or not Path(folder).is_dir():
        fail(f"expected LABEL=FOLDER, got {argument}")
    return label, Path(folder)


def module_area(folder):
    """Area by module and class, and each module's total, from the unit_area.py report of one run."""
    modules = {}
    totals = {}
    for line in open(folder / "area.txt"):
        match = AREA_ROW.match(line.strip())
        if match:
            values = [float(v) for v in re.findall(r"([\d.]+) \(", match.group(2))]
            modules[match.group(1)] = dict(zip(CLASSES, values))
            totals[match.group(1)] = float(match.group(3))
        elif line.startswith("total"):
            totals["total"] = float(line.split()[-1])
    if not modules or "total" not in totals:
        fail(f"{folder}/area.txt is not a unit_area.py report")
    return modules, totals


def synth_counts(folder):
    results = {}
    for line in open(folder / "synth_results.txt"):
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("cells", "registers"):
            results[fields[0]] = int(fields[1])
    if set(results) != {"cells", "registers"}:
        fail(f"no cell or register count in {folder}/synth_results.txt")
    return results


def register_counts(folder):
    """Register groups of one run, whose total must be the register count of synthesis."""
    counts, other = register_groups.count_groups(folder / "synth_registers.tsv")
    reported = synth_counts(folder)["registers"]
    if sum(counts.values()) != reported:
        fail(f"{folder}: {sum(counts.values())} kept registers in the record, synthesis reports {reported}")
    return counts, other


def flat_figures(folder):
    """Cells and registers of the flat run, and its LEF area against the floorplan's core."""
    results = synth_counts(folder)
    register_counts(folder)

    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(platform / "lef/fakeram7_2048x39.lef")
    size = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                size[name] = float(match.group(1)) * float(match.group(2))

    cells = macros = 0.0
    instances = 0
    for line in open(folder / "synth.v"):
        match = INSTANCE.match(line)
        if not match:
            continue
        master = match.group(1)
        if master not in size:
            fail(f"{folder}/synth.v: {master} has no LEF size")
        if master.startswith("fakeram"):
            macros += size[master]
        else:
            cells += size[master]
        instances += 1
    if instances != results["cells"]:
        fail(f"{folder}/synth.v holds {instances} instances, synthesis reports {results['cells']}")

    # the floorplan's core box, which is fixed
    floorplan = (REPO / "flow/floorplan.tcl").read_text()
    match = re.search(r"set core_box \{([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}", floorplan)
    if not match:
        fail("no core_box in flow/floorplan.tcl")
    x0, y0, x1, y1 = (float(v) for v in match.groups())
    core = (x1 - x0) * (y1 - y0)
    return dict(results, area=cells, macros=macros, core=core,
                utilization=100 * (cells + macros) / core, ceiling=0.53 * core - macros)


def classes_table(runs):
    (old_label, old), (new_label, new) = runs
    before, after = module_area(old), module_area(new)
    empty = dict.fromkeys(CLASSES, 0.0)
    rows = []
    for module in sorted(set(before[0]) | set(after[0]), key=lambda m: -before[1].get(m, 0.0)):
        for label, (areas, totals), first in ((old_label, before, True), (new_label, after, False)):
            rows.append([f"``{module}``" if first else "", label]
                        + [number(areas.get(module, empty)[c]) for c in CLASSES]
                        + [number(totals.get(module, 0.0))])
    for label, (areas, totals), first in ((old_label, before, True), (new_label, after, False)):
        sums = [sum(row[c] for row in areas.values()) for c in CLASSES]
        rows.append(["total" if first else "", label] + [number(s) for s in sums]
                    + [number(totals["total"])])
    return list_table(["module", "RTL"] + CLASSES + ["total"], rows)


def registers_table(runs):
    results = [register_counts(folder) for _, folder in runs]
    header = ["storage group"]
    for label, _ in runs:
        header += [f"{label} registers", f"{label} um2"]
    rows = []
    for group in register_groups.NAMES + ["total"]:
        row = [group]
        for counts, _ in results:
            count = sum(counts.values()) if group == "total" else counts[group]
            row += [number(count, 0), number(count * register_groups.REGISTER_AREA)]
        rows.append(row)
    return list_table(header, rows)


def change(value):
    return f"{value:+,.1f}" if round(value, 1) else "0.0"


def modules_table(runs):
    (old_label, old), (new_label, new) = runs
    before, after = module_area(old)[1], module_area(new)[1]
    modules = (set(before) | set(after)) - {"total"}
    changes = {m: after.get(m, 0.0) - before.get(m, 0.0) for m in modules}
    rows = []
    for module in sorted(modules, key=lambda m: -changes[m]):
        old_file = old / "src/rtl" / f"{module}.sv"
        new_file = new / "src/rtl" / f"{module}.sv"
        same = old_file.exists() and new_file.exists() and filecmp.cmp(old_file, new_file, shallow=False)
        rows.append([f"``{module}``", number(before.get(module, 0.0)), number(after.get(module, 0.0)),
                     change(changes[module]), "no" if same else "yes"])
    rows.append(["total by module", number(before["total"]), number(after["total"]),
                 change(after["total"] - before["total"]), ""])
    old_flat, new_flat = flat_figures(old)["area"], flat_figures(new)["area"]
    rows.append(["flat netlist", number(old_flat), number(new_flat), change(new_flat - old_flat), ""])
    return list_table(["module", old_label, new_label, "change", "own RTL changed"], rows)


def flat_table(runs):
    figures = [flat_figures(folder) for _, folder in runs]
    rows = [
        ["synthesized cells"] + [number(f["cells"], 0) for f in figures],
        ["registers"] + [number(f["registers"], 0) for f in figures],
        ["standard-cell area (LEF)"] + [f"{number(f['area'])} um2" for f in figures],
        ["SRAM area (LEF)"] + [f"{number(f['macros'])} um2" for f in figures],
        ["starting utilization"] + [f"{f['utilization']:.2f}%" for f in figures],
        ["room to 53.0%"] + [f"{f['ceiling'] - f['area']:+,.1f} um2" for f in figures],
    ]
    return list_table(["figure"] + [label for label, _ in runs], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", choices=["classes", "registers", "modules", "flat"])
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER")
    args = parser.parse_args()
    runs = [run(argument) for argument in args.runs]
    if args.table in ("classes", "modules") and len(runs) != 2:
        fail(f"{args.table} compares exactly two runs")
    table = {"classes": classes_table, "registers": registers_table,
             "modules": modules_table, "flat": flat_table}[args.table]
    print(table(runs))


if __name__ == "__main__":
    main()
