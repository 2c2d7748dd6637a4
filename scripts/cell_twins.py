#!/usr/bin/env python3
import re
import sys

USED = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|SL)\s", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def fail(message):
    print(f"cell twins: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 4:
        fail("usage: cell_twins.py NETLIST OUTPUT CELL_MODEL...")
    netlist, output, models = sys.argv[1], sys.argv[2], sys.argv[3:]

    try:
        used = sorted(set(USED.findall(open(netlist).read())))
    except OSError as error:
        fail(f"cannot read {netlist}: {error.strerror}")

    ports = {}
    for model in models:
        for base, port_list, body in MODULE.findall(open(model).read()):
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for name in names.split(","):
                    directions[name.strip()] = direction
            names = [name.strip() for name in (port_list or "").split(",") if name.strip()]
            ports[base] = [(directions[name], name) for name in names]

    # The cell models cover RVT only, so each LVT or SLVT cell is written as a shell around its
    # RVT twin, which has the same function.
    with open(output, "w") as twins:
        twins.write(f"// written by scripts/cell_twins.py from {netlist}\n")
        for base, flavor in used:
            if base not in ports:
                fail(f"no RVT model for {base}_ASAP7_75t_{flavor}")
            declarations = ", ".join(f"{direction} {name}" for direction, name in ports[base])
            connections = ", ".join(f".{name}({name})" for _, name in ports[base])
            twins.write(f"module {base}_ASAP7_75t_{flavor} ({declarations});\n")
            twins.write(f"  {base}_ASAP7_75t_R twin ({connections});\n")
            twins.write("endmodule\n")
    print(f"cell twins: {len(used)} LVT and SLVT cells")


if __name__ == "__main__":
    main()
