#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]().,;:{}=]")
FUNCTION = re.compile(r"^(.*?)x(?:\d|p)\w*_ASAP7_75t_[A-Z]+$")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")


def fail(message):
    print(f"eco cones: {message}")
    sys.exit(1)


class Library:
    """Pin directions of every cell, from LEF."""

    def __init__(self, paths):
        self.pins = {}
        for path in paths:
            master = pin = None
            try:
                lines = open(path).read().splitlines()
            except OSError as error:
                fail(f"cannot read {path}: {error.strerror}")
            for line in lines:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    self.pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                    self.pins[master][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    self.pins[master][pin] = words[1]
                elif words[0] == "END" and words[1] == pin:
                    pin = None

    def outputs(self, master):
        if master not in self.pins:
            fail(f"no LEF view of {master}")
        return {pin for pin, direction in self.pins[master].items() if direction == "OUTPUT"}


def kind_of(master):
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("TIE"):
        return "constant"
    return "logic"


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


class Netlist:
    """A flat gate-level netlist as synthesis writes it: scalar nets, named pin connections."""

    def __init__(self, path, library):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]
        self.path = path
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        i = 0
        while i < len(tokens):
            word = tokens[i]
            if word == "module":
                i = tokens.index(";", i) + 1
            elif word in ("input", "output", "inout"):
                end = tokens.index(";", i)
                body = tokens[i + 1:end]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = word
                    else:
                        self.ports[name] = word
                i = end + 1
            elif word == "wire":
                i = tokens.index(";", i) + 1
            elif word == "assign":
                fail(f"{path} holds an assign, which this reader does not take")
            elif word == "endmodule":
                i += 1
            else:
                master, name = word, tokens[i + 1]
                end = tokens.index(";", i)
                self.add_cell(name, master, self.read_pins(tokens[i + 3:end - 1]), library)
                i = end + 1
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.port_loads = {p for p, d in self.ports.items() if d == "output"}

    @staticmethod
    def read_pins(body):
        pins = {}
        j = 0
        while j < len(body):
            if body[j] != ".":
                j += 1
                continue
            pin = body[j + 1]
            depth = 0
            k = j + 2
            inner = []
            while True:
                token = body[k]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        k += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                inner.append(token)
                k += 1
            nets = Netlist.read_expression(inner)
            if len(nets) == 1:
                pins[pin] = nets[0]
            elif len(nets) > 1:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            j = k + 1
        return pins

    @staticmethod
    def read_expression(tokens):
        nets = []
        k = 0
        while k < len(tokens):
            token = tokens[k]
            if token in ("{", "}", ","):
                k += 1
                continue
            if "'" in token:
                fail(f"constant {token} on a pin; expected a tie cell")
            if k + 3 < len(tokens) and tokens[k + 1] == "[" and tokens[k + 3] == "]":
                nets.append(f"{token}[{tokens[k + 2]}]")
                k += 4
            else:
                nets.append(token)
                k += 1
        return nets

    def add_cell(self, name, master, pins, library):
        outputs = library.outputs(master)
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in outputs:
                if net in self.driver:
                    fail(f"{self.path}: net {net} has two drivers")
                self.driver[net] = ("cell", name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if kind_of(master) == "register"}

    def gates(self):
        return {name for name, (master, _) in self.cells.items() if kind_of(master) == "gate"}


def leaf_of(netlist, net):
    """The name of a net's source if it bounds a cone, else None."""
    source = netlist.driver.get(net)
    if source is None:
        return ("undriven", net)
    if source[0] == "port":
        return ("port", source[1])
    _, cell, pin = source
    if kind_of(netlist.cells[cell][0]) in ("register", "gate", "macro"):
        return (cell, pin)
    return None


class Support:
    """The cone leaves that each net reads, as a bit set over leaves shared by both sides."""

    def __init__(self, netlist, library, index):
        self.netlist = netlist
        self.library = library
        self.index = index
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key = leaf_of(self.netlist, current)
            if key is not None:
                self.memo[current] = 1 << self.index.setdefault(key, len(self.index))
                stack.pop()
                continue
            _, cell, _ = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            outputs = self.library.outputs(master)
            inputs = [n for p, n in pins.items() if p not in outputs]
            missing = [n for n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            bits = 0
            for n in inputs:
                bits |= self.memo[n]
            self.memo[current] = bits
            stack.pop()
        return self.memo[net]


class Functions:
    """Output functions of the combinational cells, from Liberty, by function name and pin."""

    def __init__(self, paths):
        self.table = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            try:
                with opener(path, "rt") as text:
                    lines = text.read().splitlines()
            except OSError as error:
                fail(f"cannot read {path}: {error.strerror}")
            cell = pin = None
            for line in lines:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell = function_of(match.group(2))
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    if re.search(r"\bI(Q|QN)\b", expression):
                        continue
                    tokens = re.findall(r"![A-Za-z]\w*|[A-Za-z]\w*|\S", expression)
                    python = " ".join(self.operand(token) for token in tokens)
                    self.table[(cell, pin)] = compile(python, f"{cell}.{pin}", "eval")

    @staticmethod
    def operand(token):
        if token.startswith("!"):
            return f"(ones ^ v['{token[1:]}'])"
        if token[0].isalpha():
            return f"v['{token}']"
        return {"*": "&", "+": "|", "0": "0", "1": "ones", "(": "(", ")": ")"}.get(token) or fail(f"cannot read {token}")

    def evaluate(self, master, pin, values, ones):
        key = (function_of(master), pin)
        if key not in self.table:
            fail(f"no Liberty function for {master} pin {pin}")
        return eval(self.table[key], {}, {"v": values, "ones": ones})


class Signatures:
    """Values of every net over random leaf values, the same leaf values on both sides."""

    def __init__(self, netlist, library, functions, width):
        self.netlist = netlist
        self.library = library
        self.functions = functions
        self.width = width
        self.ones = (1 << width) - 1
        self.memo = {}

    def random(self, key):
        return random.Random(repr(key)).getrandbits(self.width)

    def leaf(self, net):
        key = leaf_of(self.netlist, net)
        return None if key is None else self.random(key)

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.memo[current] = value
                stack.pop()
                continue
            _, cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            outputs = self.library.outputs(master)
            missing = [n for p, n in pins.items() if p not in outputs and n not in self.memo]
            if missing:
                if len(stack) > 200000:
                    fail(f"combinational loop through {cell}")
                stack.extend(missing)
                continue
            values = {p: self.memo[n] for p, n in pins.items() if p not in outputs}
            self.memo[current] = self.functions.evaluate(master, pin, values, self.ones)
            stack.pop()
        return self.memo[net]


def endpoints(netlist, library):
    """Every compare point of a netlist and the net that decides it."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        kind = kind_of(master)
        if kind == "register":
            points[("register", name)] = pins.get("D")
            points[("clock", name)] = pins.get("CLK")
        elif kind == "gate":
            points[("gate", name)] = pins.get("ENA")
        elif kind == "macro":
            for pin, net in pins.items():
                if pin not in library.outputs(master):
                    points[("macro", f"{name}/{pin}")] = net
    for port in netlist.port_loads:
        points[("output", port)] = port
    return points


def clock_source(netlist, net):
    """The gate or port behind a register's clock, through buffers."""
    while True:
        source = netlist.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", source[1])
        master, pins = netlist.cells[source[1]]
        if kind_of(master) == "gate":
            return ("gate", source[1])
        if function_of(master) != "BUF":
            return ("cell", source[1])
        net = pins["A"]


def compare(base, patched, library, functions, width):
    """Compare points that read other leaves or differ over random leaf values, and registers on
    one side only.

    This is no proof: a point that differs only in rare states of the same leaves can be missed.
    It stands in for the equivalence checker's list of changed points while that list is not there."""
    base_values = Signatures(base, library, functions, width)
    patched_values = Signatures(patched, library, functions, width)
    index = {}
    base_support = Support(base, library, index)
    patched_support = Support(patched, library, index)
    base_points = endpoints(base, library)
    patched_points = endpoints(patched, library)
    changed = []
    for key, net in sorted(patched_points.items()):
        if key not in base_points:
            continue
        if key[0] == "clock":
            if clock_source(base, base_points[key]) != clock_source(patched, net):
                changed.append(key)
            continue
        if net is None or base_points[key] is None:
            if net != base_points[key]:
                changed.append(key)
            continue
        if (base_support.of(base_points[key]) != patched_support.of(net)
                or base_values.of(base_points[key]) != patched_values.of(net)):
            changed.append(key)
    base_cells = base.registers() | base.gates()
    patched_cells = patched.registers() | patched.gates()
    added = sorted(patched_cells - base_cells)
    removed = sorted(base_cells - patched_cells)
    return changed, added, removed


def read_points(path, base, patched):
    kinds = {"register", "gate", "output", "added", "removed", "macro", "clock"}
    points = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    registers = patched.registers() | base.registers() | patched.gates() | base.gates()
    stems = {}
    for name in registers:
        stems.setdefault(REGISTER_SUFFIX.sub("", name), []).append(name)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[0] not in kinds:
            fail(f"{path}:{number}: cannot read '{line}'")
        kind, name = words
        # a register may be listed by its stem, without the suffix that synthesis adds
        if kind in ("register", "added", "removed", "clock") and name not in registers:
            matches = stems.get(REGISTER_SUFFIX.sub("", name), [])
            if len(matches) != 1:
                fail(f"{path}:{number}: no single register {name}")
            name = matches[0]
        points.append((kind, name))
    return points


def write_points(path, changed, added, removed):
    with open(path, "w") as out:
        for kind, name in changed:
            out.write(f"{kind} {name}\n")
        for name in added:
            out.write(f"added {name}\n")
        for name in removed:
            out.write(f"removed {name}\n")


def tcl(word):
    if re.fullmatch(r"[\w.:/\-]+", word):
        return word
    return "{" + word + "}"


class Plan:
    def __init__(self, base, patched, library, prefix):
        self.base = base
        self.patched = patched
        self.library = library
        self.prefix = prefix
        self.added = set()
        self.copied = {}
        self.lines = []

    def new_net(self, net):
        return ["new", self.prefix + net]

    def reference(self, net):
        """What a copied pin connects to in the base layout, for a net of the patched netlist."""
        source = self.patched.driver.get(net)
        if source is None:
            fail(f"net {net} of the patched netlist has no driver")
        if source[0] == "port":
            return ["port", source[1]]
        _, cell, pin = source
        master, _ = self.patched.cells[cell]
        kind = kind_of(master)
        if kind in ("register", "gate") and cell in self.added:
            return self.new_net(net)
        if kind in ("register", "gate", "macro"):
            if cell not in self.base.cells:
                fail(f"{cell} drives {net} in the patched netlist and is not in the base")
            return ["pin", cell, pin]
        return self.new_net(net)

    def cone(self, net):
        """Copy the logic behind a net, down to registers, ports, macros, clock gates and ties."""
        stack = [net]
        while stack:
            current = stack.pop()
            source = self.patched.driver.get(current)
            if source is None:
                fail(f"net {current} of the patched netlist has no driver")
            if source[0] == "port":
                continue
            _, cell, _ = source
            master, pins = self.patched.cells[cell]
            if kind_of(master) in ("register", "gate", "macro") or cell in self.copied:
                continue
            self.copied[cell] = master
            outputs = self.library.outputs(master)
            stack.extend(n for p, n in pins.items() if p not in outputs)

    def emit(self, *words):
        self.lines.append(" ".join(tcl(w) if isinstance(w, str) else "{" + " ".join(tcl(x) for x in w) + "}"
                                   for w in words))

    def build(self, points):
        by_kind = {}
        for kind, name in points:
            by_kind.setdefault(kind, []).append(name)
        self.added = set(by_kind.get("added", []))
        added_gates = sorted(n for n in self.added if kind_of(self.patched.cells[n][0]) == "gate")
        added_registers = sorted(self.added - set(added_gates))

        # An added clock gate takes the place in the clock tree of the base gate most like it in
        # name, whose cell and clock it copies.
        base_gates = sorted(self.base.gates())
        for name in added_gates:
            shape = re.sub(r"\[\d+\]", "[]", name)
            alike = [g for g in base_gates if re.sub(r"\[\d+\]", "[]", g) == shape]
            if not alike:
                alike = sorted(base_gates, key=lambda g: -len(os.path.commonprefix([g, name])))[:1]
            if not alike:
                fail(f"added clock gate {name} has no base gate to copy")
            self.emit("gate", name, alike[-1])

        for name in added_registers:
            master, pins = self.patched.cells[name]
            source = clock_source(self.patched, pins["CLK"])
            if source[0] not in ("gate", "port"):
                fail(f"added register {name} is clocked from {source[1]}, neither a gate nor a port")
            root = source
            if source[0] == "gate":
                root = clock_source(self.patched, self.patched.cells[source[1]][1]["CLK"])
            if root[0] != "port":
                fail(f"added register {name} has no clock port behind {source[1]}")
            self.emit("flop", name, master, list(source), root[1])
            self.emit("pin", name, "QN", self.new_net(pins["QN"]))

        # endpoints whose logic is replaced
        targets = []
        for kind, names in sorted(by_kind.items()):
            for name in sorted(names):
                if kind == "register" or (kind == "added" and name not in added_gates):
                    if name not in self.patched.cells:
                        fail(f"register {name} is not in the patched netlist")
                    targets.append((["pin", name, "D"], self.patched.cells[name][1]["D"]))
                elif kind == "gate" or (kind == "added" and name in added_gates):
                    if name not in self.patched.cells:
                        fail(f"clock gate {name} is not in the patched netlist")
                    targets.append((["pin", name, "ENA"], self.patched.cells[name][1]["ENA"]))
                elif kind == "macro":
                    cell, pin = name.split("/", 1)
                    targets.append((["pin", cell, pin], self.patched.cells[cell][1][pin]))
                elif kind == "output":
                    if self.patched.ports.get(name) != "output":
                        fail(f"output {name} is not an output of the patched netlist")
                    targets.append((["port", name], name))
        for _, net in targets:
            self.cone(net)

        # copied cells connect only the outputs that copied logic or an endpoint reads
        used = {net for _, net in targets}
        for cell in self.copied:
            master, pins = self.patched.cells[cell]
            outputs = self.library.outputs(master)
            used.update(n for p, n in pins.items() if p not in outputs)
        for cell in sorted(self.copied):
            master, pins = self.patched.cells[cell]
            outputs = self.library.outputs(master)
            self.emit("cell", self.prefix + cell, master)
            for pin, net in sorted(pins.items()):
                if pin in outputs and net not in used:
                    continue
                self.emit("pin", self.prefix + cell, pin, self.reference(net))
        for endpoint, net in targets:
            self.emit("endpoint", endpoint, self.reference(net))

        for name in sorted(by_kind.get("clock", [])):
            source = clock_source(self.patched, self.patched.cells[name][1]["CLK"])
            if name in self.added:
                continue
            self.emit("clock", name, list(source))
        for name in sorted(by_kind.get("removed", [])):
            if name not in self.base.cells:
                fail(f"removed {name} is not in the base netlist")
            if name in self.patched.cells:
                fail(f"removed {name} is still in the patched netlist")
            self.emit("remove", name)
        return targets


def main():
    parser = argparse.ArgumentParser(description="netlist change between two syntheses, as layout edits")
    parser.add_argument("--base", required=True, help="synthesis of the base release")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="combinational cell functions")
    parser.add_argument("--points", help="changed compare points; derived by random simulation if left out")
    parser.add_argument("--write-points", help="write the points derived by random simulation")
    parser.add_argument("--plan", help="layout edits for the ECO stage")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--vectors", type=int, default=1 << 15)
    args = parser.parse_args()

    library = Library(args.lef)
    functions = Functions(args.liberty)
    base = Netlist(args.base, library)
    patched = Netlist(args.patched, library)
    changed, added, removed = compare(base, patched, library, functions, args.vectors)
    print(f"eco cones: by simulation, {len(changed)} changed points, {len(added)} added and "
          f"{len(removed)} removed registers")
    if args.write_points:
        write_points(args.write_points, changed, added, removed)
    if not args.plan:
        return

    if args.points:
        points = read_points(args.points, base, patched)
        # The list names registers, gates and outputs only, so macro inputs and register clocks
        # found changed by simulation are added to it.
        listed = set(points)
        points += [point for point in changed if point[0] in ("macro", "clock") and point not in listed]
    else:
        points = changed + [("added", n) for n in added] + [("removed", n) for n in removed]
    if not points:
        fail("no changed points")

    plan = Plan(base, patched, library, args.prefix)
    targets = plan.build(points)
    with open(args.plan, "w") as out:
        out.write("\n".join(plan.lines) + "\n")
    counts = {}
    for kind, _ in points:
        counts[kind] = counts.get(kind, 0) + 1
    print("eco cones: points " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    print(f"eco cones: {len(targets)} endpoints, {len(plan.copied)} cells copied")


if __name__ == "__main__":
    main()
