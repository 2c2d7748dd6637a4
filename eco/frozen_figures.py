#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF)")

REASONS = {
    "removed": "cell of a replaced cone that drives nothing after the change",
    "removed_register": "register that the change removes",
    "added_register": "register that the change adds, a new sink of its clock tree",
    "clock_cell": "clock gate or buffer added to a clock tree for the new sinks",
    "moved_sink": "register whose clock the change takes from another gate",
    "moved": "cell moved by the change",
}


def fail(message):
    print(f"frozen figures: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as {name: (master, place)} and nets as {name: (pins, wiring, use)}."""
    components = {}
    nets = {}
    section = None
    current = None
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with text:
        for line in text:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    current = plain(match.group(1))
                    components[current] = [match.group(2), None]
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place and current:
                    components[current][1] = place.group(2, 3, 4)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = plain(match.group(1))
                    nets[current] = [[], [], "SIGNAL"]
                entry = nets[current]
                if "+ ROUTED" in line or entry[1]:
                    entry[1].append(line.strip())
                else:
                    entry[0].extend((plain(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", line))
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    entry[2] = use.group(1)
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, nets


def clock_pins(nets):
    """The clock net on each pin of a clock net."""
    pins = {}
    for name, (connections, _, use) in nets.items():
        if use == "CLOCK":
            for inst, pin in connections:
                pins[(inst, pin)] = name
    return pins


def patterns(names, others):
    """Names grouped under a stem and *, where no other cell fits the stem."""
    grouped = {}
    for name in names:
        stem = re.sub(r"(\[\d+\])?(\$\w*)?$", "", name)
        grouped.setdefault(stem, []).append(name)
    result = []
    for stem, members in sorted(grouped.items()):
        if len(members) > 1 and not any(other.startswith(stem) for other in others):
            result.append(stem + "*")
        else:
            result.extend(sorted(members))
    return result


def main():
    parser = argparse.ArgumentParser(description="what a frozen comparison of two layouts sees")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the final layout")
    parser.add_argument("--except-file", required=True, help="names to except, with their reasons")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    start_cells = {n: c for n, c in start_cells.items() if not PHYSICAL.match(c[0])}
    final_cells = {n: c for n, c in final_cells.items() if not PHYSICAL.match(c[0])}

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    kept = set(start_cells) & set(final_cells)
    resized = sorted(n for n in kept if start_cells[n][0] != final_cells[n][0])
    moved = sorted(n for n in kept if start_cells[n][1] != final_cells[n][1])
    # a net counts where its wires differ, are new or are gone
    wires = lambda nets, name: nets[name][1] if name in nets else []
    rerouted_count = sum(1 for n in set(start_nets) | set(final_nets)
                         if wires(start_nets, n) != wires(final_nets, n))
    print(f"frozen figures: cells_added={len(added)} cells_removed={len(removed)} "
          f"cells_resized={len(resized)} cells_moved={len(moved)} nets_rerouted={rerouted_count}")

    # clock tree: its cells, places and sinks
    start_clock = clock_pins(start_nets)
    final_clock = clock_pins(final_nets)
    final_clock_cells = {inst for inst, _ in final_clock}
    added_registers = [n for n in added if REGISTER.match(final_cells[n][0])]
    clock_cells = [n for n in added if n in final_clock_cells and not REGISTER.match(final_cells[n][0])]
    moved_sinks = sorted(n for n in kept if REGISTER.match(final_cells[n][0])
                         and start_clock.get((n, "CLK")) != final_clock.get((n, "CLK")))
    removed_registers = [n for n in removed if REGISTER.match(start_cells[n][0])]
    removed_logic = [n for n in removed if not REGISTER.match(start_cells[n][0])]

    groups = [
        ("removed", removed_logic),
        ("removed_register", removed_registers),
        ("added_register", patterns(added_registers, start_cells)),
        ("clock_cell", patterns(clock_cells, start_cells)),
        ("moved_sink", moved_sinks),
        ("moved", [n for n in moved if n not in moved_sinks]),
    ]
    with open(args.except_file, "w") as out:
        for kind, names in groups:
            for name in names:
                out.write(f"{name}\t{REASONS[kind]}\n")
            if names:
                shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
                print(f"frozen figures: except {len(names)} ({REASONS[kind]}): {shown}")


if __name__ == "__main__":
    main()
