#!/usr/bin/env python3
# usage: compare_copy.py list NETLIST | copy NETLIST OUT GATES CUTS | invert NETLIST OUT GATE
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\n?",
                      re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
GATE = re.compile(r"ICG")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def read(path):
    text = open(path).read()
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"compare_copy: no module header in {path}")
    if text.count("endmodule") != 1:
        sys.exit(f"compare_copy: {path} is not one flat module")
    cells = []
    for match in INSTANCE.finditer(text, header.end()):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        kind = "gate" if GATE.match(master) else "register" if REGISTER.match(master) else None
        cells.append((kind, name, dict(PIN.findall(pins)), match))
    return text, header, cells


def names(path):
    return [line.strip() for line in open(path) if line.strip()]


def port_number(port):
    return int(port.rsplit("_", 1)[1])


# clock gates and registers, one a line
if sys.argv[1] == "list":
    _, _, cells = read(sys.argv[2])
    for kind, name, _, _ in cells:
        if kind:
            print(kind, name)
    sys.exit(0)

# GATE takes the complement of its enable, for the bad-input run
if sys.argv[1] == "invert":
    netlist, out, gate = sys.argv[2:5]
    text, header, cells = read(netlist)
    found = [(pins, match) for kind, name, pins, match in cells if kind == "gate" and name == gate]
    if len(found) != 1 or not found[0][0].get("ENA"):
        sys.exit(f"compare_copy: no gate {gate} with an enable in {netlist}")
    pins, match = found[0]
    begin, end = match.span(3)
    inverted = re.sub(r"\.ENA\s*\(.*?\)", ".ENA(inverted_enable)", text[begin:end], flags=re.S)
    end_module = text.rindex("endmodule")
    with open(out, "w") as copy:
        copy.write(text[:header.end()] + "\n  wire inverted_enable;\n" + text[header.end():begin] + inverted
                   + text[end:end_module]
                   + f"  INVx1_ASAP7_75t_R inverted_enable_cell (.A({pins['ENA']}), .Y(inverted_enable));\n"
                   + text[end_module:])
    sys.exit(0)

# The enable of the gate on line k of GATES becomes the output gate_enable_k, and the output of the
# register on line k of CUTS the input cut_k. A register of CUTS is removed where it is present, so
# that both copies have the same ports whichever side holds it. A gate that only one side holds
# clocks nothing but one-sided registers, which are cut, so it is removed too.
netlist, out, gates_file, cuts_file = sys.argv[2:6]
text, header, cells = read(netlist)
gates = {name: number for number, name in enumerate(names(gates_file))}
cuts = {name: number for number, name in enumerate(names(cuts_file))}

outputs, assigns, removed, one_sided_clocks = [], [], [], []
for kind, name, pins, match in cells:
    if kind == "gate" and name in gates:
        if not pins.get("ENA"):
            sys.exit(f"compare_copy: gate {name} has no enable")
        outputs.append(f"gate_enable_{gates[name]}")
        assigns.append(f"  assign gate_enable_{gates[name]} = {pins['ENA']};\n")
    elif kind == "gate":
        clocked = [net for pin, net in pins.items() if pin.startswith("GCLK") and net]
        one_sided_clocks.extend(clocked)
        removed.append(match.span())
    elif kind == "register" and name in cuts:
        driven = [net for pin, net in pins.items() if pin.startswith("Q") and net]
        if len(driven) != 1:
            sys.exit(f"compare_copy: register {name} drives {len(driven)} nets")
        assigns.append(f"  assign {driven[0]} = cut_{cuts[name]};\n")
        removed.append(match.span())
removed.sort()
for net in one_sided_clocks:
    for kind, name, pins, match in cells:
        if match.span() not in removed and net in pins.values():
            sys.exit(f"compare_copy: one-sided gate output {net} still clocks {name}")
outputs.sort(key=port_number)
inputs = [f"cut_{number}" for number in range(len(cuts))]

end_module = text.rindex("endmodule")
kept, start = [], header.end()
for begin, end in removed:
    kept.append(text[start:begin])
    start = end
kept.append(text[start:end_module])

ports = header.group(2).rstrip() + "".join(f", {port}" for port in outputs + inputs)
declarations = "".join(f"  output {port};\n" for port in outputs) + "".join(f"  input {port};\n" for port in inputs)
with open(out, "w") as copy:
    copy.write(text[:header.start(2)] + ports + text[header.end(2):header.end()] + "\n" + declarations)
    copy.write("".join(kept) + "".join(assigns) + text[end_module:])
