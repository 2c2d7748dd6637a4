#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# floorplan pin rules: side and the layers that place_pins uses there
PIN_RULES = [
    (("clk", "rst_n", "s_axis_*"), "west", ("M6",)),
    (("m_axis_*",), "east", ("M6",)),
    (("pclk", "presetn", "psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready",
      "pslverr", "scan_*"), "north", ("M5", "M7")),
]
STREAM_GROUPS = [
    ("s_axis inputs", re.compile(r"s_axis_(tdata\[\d+\]|tvalid|tlast|tuser)")),
    ("s_axis_tready", re.compile(r"s_axis_tready")),
    ("m_axis outputs", re.compile(r"m_axis_(tdata\[\d+\]|tvalid|tlast|tuser)")),
    ("m_axis_tready", re.compile(r"m_axis_tready")),
]
SHOWN_FAILURES = 20


class Section:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.failures = []

    def note(self, text):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)

    def finish(self, path):
        verdict = "FAIL" if self.failures else "pass"
        text = [f"{self.name}: {verdict}"] + [f"  {line}" for line in self.lines]
        text += [f"  FAIL {failure}" for failure in self.failures[:SHOWN_FAILURES]]
        if len(self.failures) > SHOWN_FAILURES:
            text.append(f"  FAIL and {len(self.failures) - SHOWN_FAILURES} more")
        Path(path).write_text("\n".join(text) + "\n")
        print("\n".join(text))
        return 1 if self.failures else 0


def glob_match(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# DEF

def def_outline(path):
    """Die box in microns and the names of the signal pins."""
    units = die = None
    pins = set()
    in_pins = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                name = unescape(line.split()[1])
                if not re.search(r"\+ USE (POWER|GROUND)", line):
                    pins.add(name)
    if units is None or die is None or len(die) != 4:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA")
    return die, pins


def def_connectivity(path):
    """Components (name to master) and the terminal set of every signal net."""
    components = {}
    nets = []
    section = None
    pending = None
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.lstrip().startswith("- "):
                fields = line.split()
                components[unescape(fields[1])] = fields[2]
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    pending = stripped[2:]
                elif pending is not None:
                    pending += " " + stripped
                else:
                    continue
                # the connections end where the first option or the statement does
                head = re.split(r"\s\+\s|;", pending, maxsplit=1)
                if len(head) == 2 or pending.rstrip().endswith(";"):
                    terminals = set()
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        terminals.add((unescape(instance), unescape(pin)))
                    nets.append(frozenset(terminals))
                    pending = None
    return components, nets


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){},.;:\[\]]|\S")


def verilog_connectivity(path, masters):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):text.index("endmodule")]
    statements = body.split(";")
    ports = {}
    instances = {}
    connections = defaultdict(set)
    aliases = []
    for statement in statements[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*$", statement)
            if not match:
                raise ValueError(f"unread port declaration: {statement.strip()}")
            name = unescape(match.group(5).lstrip("\\"))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if words[0] in ("wire", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            match = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
            if not match:
                raise ValueError(f"unread assign: {statement.strip()}")
            aliases.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
            continue
        tokens = VERILOG_TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"unread statement: {' '.join(tokens[:6])}")
        master, name = tokens[0], tokens[1].lstrip("\\")
        if master not in masters:
            raise ValueError(f"{name} is an instance of {master}, which no LEF gives")
        instances[name] = master
        position = 3
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError(f"{name}: unread connection at {tokens[position]}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            if tokens[position] == "{":
                position += 1
                while tokens[position] != "}":
                    if tokens[position] != ",":
                        nets.append(tokens[position])
                    position += 1
                position += 1
            elif tokens[position] != ")":
                nets.append(tokens[position])
                position += 1
            position += 1
            if len(nets) == 1:
                connections[nets[0].lstrip("\\")].add((name, pin))
            else:
                for index, net in enumerate(nets):
                    connections[net.lstrip("\\")].add((name, f"{pin}[{len(nets) - 1 - index}]"))
    for name in ports:
        connections[name].add(("PIN", name))
    for left, right in aliases:
        connections[left] |= connections.pop(right, set())
    nets = [frozenset(terminals) for net, terminals in connections.items()
            if terminals and not re.fullmatch(r"\d+'[bBhHdD].*", net)]
    return ports, instances, nets


# LEF

def lef_macro(path):
    size = None
    pins = {}
    current = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and current is None:
                current = words[1]
                pins[current] = {"use": "SIGNAL", "shapes": []}
            elif current is not None:
                if words[0] == "USE":
                    pins[current]["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    pins[current]["shapes"].append((layer, [float(n) for n in words[1:5]]))
                elif words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
    return size, pins


def check_lef(args, section):
    size, pins = lef_macro(args.lef)
    die, def_pins = def_outline(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    if size is None:
        section.fail("the LEF has no SIZE")
        return
    section.note(f"SIZE {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")
    if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        section.fail(f"SIZE {size[0]} BY {size[1]} is not the die, {width:.3f} by {height:.3f}")

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = sorted(name for name in pins if name not in signal)
    for name in sorted(def_pins - set(pins)):
        section.fail(f"port {name} has no pin in the LEF")
    for name in sorted(set(signal) - def_pins):
        section.fail(f"LEF pin {name} is no port of the layout")

    tally = defaultdict(int)
    tolerance = 0.0005
    for name, pin in sorted(signal.items()):
        rule = next((rule for rule in PIN_RULES if glob_match(name, rule[0])), None)
        if rule is None:
            section.fail(f"pin {name} has no side rule")
            continue
        _, side, layers = rule
        if not pin["shapes"]:
            section.fail(f"pin {name} has no shape")
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            on_side = {
                "west": abs(x0) < tolerance,
                "east": abs(x1 - size[0]) < tolerance,
                "north": abs(y1 - size[1]) < tolerance,
                "south": abs(y0) < tolerance,
            }
            inside = x0 > -tolerance and y0 > -tolerance and x1 < size[0] + tolerance and y1 < size[1] + tolerance
            if not on_side[side] or not inside:
                section.fail(f"pin {name} shape ({x0} {y0} {x1} {y1}) is not on the {side} side")
            if layer not in layers:
                section.fail(f"pin {name} is on {layer}, expected {'/'.join(layers)} on the {side} side")
        tally[(side, "/".join(layers))] += 1
    for (side, layers), count in sorted(tally.items()):
        section.note(f"{count} pins on the {side} side, checked on {layers}")
    section.note(f"{len(signal)} signal pins for {len(def_pins)} ports; supply pins not judged: {' '.join(supply)}")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = [t for t in LIBERTY_TOKEN.findall(Path(path).read_text())
              if not (t[0].isspace() or t.startswith("/*") or t == "\\\n")]
    position = 0

    def arguments():
        nonlocal position
        position += 1
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, []).append(values)
            else:
                raise ValueError(f"{path}: unexpected {tokens[position]!r}")
        position += 1

    kind = tokens[position]
    position += 1
    library = Group(kind, arguments())
    position += 1
    body(library)
    return library


def numbers(text):
    return [float(n) for n in text.replace('"', "").split(",") if n.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0], 0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index]), index


def table_value(table, templates, point):
    template = templates.get(table.args[0], {}) if table.args else {}
    variables = [template.get(f"variable_{n}") for n in (1, 2)]
    indices = []
    for n in (1, 2):
        own = table.attributes.get(f"index_{n}")
        if own:
            indices.append(numbers(own[0][0]))
        else:
            indices.append(template.get(f"index_{n}"))
    rows = [numbers(row) for row in table.attributes["values"][0]]
    if variables[0] is None:
        return rows[0][0]
    first = point[variables[0]]
    if variables[1] is None:
        return interpolate(indices[0], rows[0], first)[0]
    second = point[variables[1]]
    column = [interpolate(indices[1], row, second)[0] for row in rows]
    return interpolate(indices[0], column, first)[0]


def liberty_arcs(path, load):
    library = parse_liberty(path)
    templates = {}
    for template in library.children("lu_table_template"):
        entry = {}
        for key, value in template.attributes.items():
            if key.startswith("variable_"):
                entry[key] = value
            elif key.startswith("index_"):
                entry[key] = numbers(value[0][0])
        templates[template.args[0]] = entry
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    arcs = {}
    unknown = []
    for pin in pins:
        name = pin.args[0]
        if not any(pattern.fullmatch(name) for _, pattern in STREAM_GROUPS):
            continue
        # the net that a timer loads an output with includes the pin's own wire
        point["total_output_net_capacitance"] = load + float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            early = "sdf_cond" in timing.attributes
            tables = {table.kind: table for table in timing.groups}
            if kind in ("setup_rising", "hold_rising") and related == "clk":
                check = kind.split("_")[0]
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge" and related == "clk":
                check = "clock_min" if early else "clock_max"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            elif kind == "combinational":
                check = f"combinational_{'min' if early else 'max'}/{related}"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                unknown.append(f"{name} {kind} from {related}")
                continue
            for transition, table in names.items():
                if table in tables:
                    arcs[(name, check, transition)] = table_value(tables[table], templates, point)
    return arcs, unknown


def sdc_settings(path):
    """The output load and the global cell derates; port slews must be ideal."""
    text = Path(path).read_text()
    for command in ("set_driving_cell", "set_input_transition"):
        if re.search(rf"^[^#]*\b{command}\b", text, re.M):
            raise ValueError(f"{path} has {command}, so port slews are not zero")
    loads = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$", text, re.M)
    derates = dict(re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+(\S+)\s*$", text, re.M))
    if len(loads) != 1 or set(derates) != {"early", "late"}:
        raise ValueError(f"{path}: expected one set_load on all outputs and one early and late cell derate")
    return float(loads[0]), {side: float(value) for side, value in derates.items()}


def check_liberty(args, section):
    log = Path(args.log).read_text().splitlines()
    if "liberty read end" not in log:
        section.fail(f"the timer did not read {Path(args.lib).name} (see {args.log})")
    else:
        begin, end = log.index("liberty read begin"), log.index("liberty read end")
        for line in log[begin + 1:end]:
            if re.search(r"warning|error", line, re.I):
                section.fail(f"while the timer read it: {line.strip()}")
    load, derates = sdc_settings(args.sdc)
    arcs, unknown = liberty_arcs(args.lib, load)
    # The delay arcs are written without the on-chip variation, which the integrating level
    # applies to them as to any cell; the checks have it inside.
    for key in arcs:
        if key[1].startswith(("clock_", "combinational_")):
            arcs[key] *= derates["late" if key[1].endswith("max") or "_max/" in key[1] else "early"]
    timing = {}
    with open(args.sta) as source:
        header = source.readline().split()
        if header != ["port", "check", "transition", "ps", "point"]:
            raise ValueError(f"{args.sta}: unexpected header")
        for line in source:
            port, check, transition, value, _ = line.rstrip("\n").split("\t")
            timing[(port, check, transition)] = None if value == "none" else float(value)
    if not timing:
        section.fail("the timing report has no ports")
    section.note(f"{Path(args.lib).name}, as OpenSTA reads it, against OpenSTA's timing of the routed layout with "
                 f"{Path(args.spef).name} and {Path(args.sdc).name}: ideal port slews, {load:g} fF "
                 f"on outputs, delay arcs times the cell derate ({derates['early']:g} early, "
                 f"{derates['late']:g} late)")
    for arc in unknown:
        section.fail(f"arc of a kind not compared: {arc}")

    differences = defaultdict(list)
    for key, value in sorted(arcs.items()):
        measured = timing.get(key)
        if measured is None:
            section.fail(f"{' '.join(key)}: Liberty gives {value:.1f} ps, the timer finds no path")
            continue
        group = next(label for label, pattern in STREAM_GROUPS if pattern.fullmatch(key[0]))
        differences[(group, key[1].split("/")[0])].append((value - measured, key, value, measured))
        if abs(value - measured) > args.tolerance:
            safe = (value < measured) if key[1].startswith(("clock_min", "combinational_min")) else (value > measured)
            section.fail(f"{' '.join(key)}: Liberty {value:.1f} ps, timer {measured:.1f} ps "
                         f"({'pessimistic' if safe else 'optimistic'} by {abs(value - measured):.1f} ps)")
    for key, measured in sorted(timing.items()):
        if measured is not None and key not in arcs:
            section.fail(f"{' '.join(key)}: the timer finds {measured:.1f} ps, Liberty has no arc")
    unused = sorted({key[0] for key, value in timing.items() if value is None} - {key[0] for key in arcs})
    if unused:
        section.note(f"no arc and no path: {' '.join(unused)}")

    section.note(f"{'ports':16}{'arc':16}{'count':>6}{'worst':>9}{'mean':>9}   worst port (Liberty, timer)")
    for (group, check), entries in sorted(differences.items()):
        worst = max(entries, key=lambda entry: abs(entry[0]))
        mean = sum(entry[0] for entry in entries) / len(entries)
        section.note(f"{group:16}{check:16}{len(entries):6d}{worst[0]:+9.2f}{mean:+9.2f}   "
                     f"{worst[1][0]} {worst[1][2]} ({worst[2]:.1f}, {worst[3]:.1f})")
    section.note(f"limit {args.tolerance:g} ps on every arc")


# parasitics

def check_spef(args, section):
    log = Path(args.log).read_text().splitlines() if Path(args.log).exists() else []
    try:
        begin = log.index("spef read begin")
        end = log.index("spef read end")
    except ValueError:
        section.fail(f"the session did not read {Path(args.spef).name} to its end (see {args.log})")
        return
    messages = [line for line in log[begin + 1:end] if re.search(r"warning|error", line, re.I)]
    found = {}
    for line in log:
        for key, pattern in (("nets", r"netlist nets (\d+)"), ("unloaded", r"drivers without loads (\d+)"),
                             ("loaded", r"loaded drivers without parasitics (\d+)"),
                             ("partial", r"Found (\d+) partially unannotated drivers")):
            match = re.match(pattern, line.strip())
            if match:
                found[key] = int(match.group(1))
    if set(found) != {"nets", "unloaded", "loaded", "partial"}:
        section.fail("no annotation report in the session log")
    else:
        if found["loaded"] or found["partial"]:
            section.fail(f"{found['loaded']} loaded drivers have no parasitics and {found['partial']} "
                         f"have part of them")
        section.note(f"{Path(args.spef).name} on {Path(args.netlist).name} with the {args.corner} libraries: "
                     f"{len(messages)} warnings or errors, {found['nets']} nets, "
                     f"{found['loaded']} loaded drivers without parasitics, {found['partial']} partly, "
                     f"{found['unloaded']} drivers without loads (no wire) left out")

    # each message after the summary, which a long list would otherwise hide
    for line in messages:
        section.fail(f"while reading: {line.strip()}")


# layout against schematic

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_lvs(args, section):
    report = json.loads(Path(args.report).read_text())
    config = tomllib.loads(Path(args.config).read_text())
    lvs = report.get("checks", {}).get("lvs", {})
    if report.get("top") != args.top:
        section.fail(f"the report is of {report.get('top')}, not {args.top}")
    section.note(f"taken from sign-off's lvs check in {args.report}, not run again: "
                 f"status {lvs.get('status', 'missing')}, verdict {report.get('verdict')}")
    if lvs.get("status") != "pass":
        section.fail(f"sign-off's lvs check is {lvs.get('status', 'missing')}")
    for item in lvs.get("items", []):
        if item.get("status") != "pass":
            section.fail(f"lvs {item.get('name')}: {item.get('text')}")
    for note in lvs.get("notes", []):
        section.note(f"sign-off notes: {note}")

    inputs = report.get("inputs", {})
    for key, path in (("gds", args.gds), ("def", args.def_file)):
        judged = config.get("files", {}).get(key)
        if judged not in inputs:
            section.fail(f"the report holds no hash of files.{key} ({judged})")
        elif inputs[judged] != sha256(path):
            section.fail(f"{path} is not the {key} that sign-off judged ({judged})")
        else:
            section.note(f"{Path(path).name} is the {key} that sign-off judged ({judged})")

    # the hand-off netlist is the judged layout's own
    components, layout_nets = def_connectivity(args.def_file)
    masters = set(components.values())
    ports, instances, netlist_nets = verilog_connectivity(args.netlist, masters)
    physical = {name: master for name, master in components.items()
                if not re.match(r"(FILLER|DECAP|TAPCELL)", master)}
    missing = sorted(set(physical) - set(instances))
    extra = sorted(set(instances) - set(physical))
    changed = sorted(name for name in set(physical) & set(instances) if physical[name] != instances[name])
    for name in missing[:5]:
        section.fail(f"{name} ({physical[name]}) is in the layout, not in the netlist")
    for name in extra[:5]:
        section.fail(f"{name} ({instances[name]}) is in the netlist, not in the layout")
    for name in changed[:5]:
        section.fail(f"{name} is {instances[name]} in the netlist and {physical[name]} in the layout")
    if len(missing) + len(extra) + len(changed) > 15:
        section.fail(f"{len(missing)} missing, {len(extra)} extra and {len(changed)} changed instances in all")

    # nets as sets of pins, so that names need not agree
    wanted = {name for name in physical} | {"PIN"}
    layout = defaultdict(int)
    for net in layout_nets:
        kept = frozenset(terminal for terminal in net if terminal[0] in wanted)
        if kept:
            layout[kept] += 1
    netlist = defaultdict(int)
    for net in netlist_nets:
        netlist[net] += 1
    only_layout = [net for net in layout if layout[net] != netlist.get(net, 0)]
    only_netlist = [net for net in netlist if netlist[net] != layout.get(net, 0)]
    for net in only_layout[:5]:
        section.fail(f"a layout net joins {' '.join('/'.join(t) for t in sorted(net)[:4])} "
                     f"and the netlist has no such net")
    for net in only_netlist[:5]:
        section.fail(f"a netlist net joins {' '.join('/'.join(t) for t in sorted(net)[:4])} "
                     f"and the layout has no such net")
    if len(only_layout) + len(only_netlist) > 10:
        section.fail(f"{len(only_layout)} layout and {len(only_netlist)} netlist nets differ in all")
    section.note(f"{Path(args.netlist).name} against {Path(args.def_file).name}: {len(instances)} instances "
                 f"for the layout's {len(physical)} (and {len(components) - len(physical)} fill and tap cells), "
                 f"{sum(netlist.values())} nets, {len(ports)} port bits")


# constraints

def check_constraints(args, section):
    report = json.loads(Path(args.report).read_text())
    config = tomllib.loads(Path(args.config).read_text())
    inputs = report.get("inputs", {})
    modes = {mode["name"]: mode.get("sdc", []) for mode in config.get("mode", [])}
    given = dict(entry.split("=", 1) for entry in args.mode)
    for name in sorted(set(modes) | set(given)):
        if name not in given:
            section.fail(f"mode {name} has no hand-off SDC")
            continue
        if len(modes.get(name, [])) != 1:
            section.fail(f"mode {name} is timed from {len(modes.get(name, []))} SDC files, expected one")
            continue
        judged = modes[name][0]
        if inputs.get(judged) != sha256(given[name]):
            section.fail(f"{given[name]} is not the {judged} that sign-off timed in mode {name}")
        else:
            section.note(f"{Path(given[name]).name} is the {judged} that sign-off timed in mode {name}")

    source = Path(modes.get("func", [""])[0]).read_text() if modes.get("func") else ""
    expected = "".join(line for line in source.splitlines(keepends=True)
                       if not re.match(r"\s*set_driving_cell", line))
    model = Path(args.model).read_text()
    if re.search(r"^[^#]*set_driving_cell", model, re.M):
        section.fail(f"{args.model} sets a driving cell")
    elif model != expected:
        section.fail(f"{args.model} is not the func constraints less their driving cell")
    else:
        section.note(f"{Path(args.model).name}, from which the models are written, is the func constraints "
                     f"less their driving cell")


# left out

UNCHECKED = """\
LVS is not run here. Its result is sign-off's, which traces the GDS's metal and vias to the cells' pins
  with no device extraction and takes the SRAMs as black boxes. The GDS's DRC is sign-off's too.
The abstract's obstructions, and its pin shapes against the GDS, are not compared.
Liberty is compared on the stream ports only, at ideal input slew and the constraints' output load.
  Other table points, the APB, reset and scan ports, the clock pin's period, pulse width and tree
  arcs, pin capacitances and limits are not compared. There is no model of the shift mode.
The delay arcs hold no on-chip variation and are compared after the constraints' cell derate, which
  the integrating level is taken to apply as well.
The parasitics are loaded and counted, not compared with sign-off's own extraction. One set of RC rules
  serves both corners, so the two files hold the same extraction.
The mode constraints source sign-off's sdc.tcl for the mean clock arrival, and were not read here.
The netlist is compared with the layout's connectivity, not proved equal to the RTL here.
"""


# report

def write_report(args):
    lines = [f"hand-off views of {args.top} in {args.views}", ""]
    failures = 0
    for path in args.sections:
        section = Path(path)
        text = section.read_text() if section.exists() else ""
        verdict = re.match(r"^[^\n:]+: (pass|FAIL)\n", text)
        if not verdict:
            failures += 1
            lines += [f"{section.stem}: FAIL", "  the check did not finish (no verdict)", ""]
            continue
        failures += verdict.group(1) == "FAIL"
        lines += [text.rstrip(), ""]
    lines.append("not checked:")
    lines += [f"  {line}" for line in UNCHECKED.splitlines()]
    lines += ["", f"views check: {'pass' if failures == 0 else f'{failures} failing checks'}"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--sta", required=True)
    liberty.add_argument("--sdc", required=True)
    liberty.add_argument("--spef", required=True)
    liberty.add_argument("--log", required=True)
    liberty.add_argument("--tolerance", type=float, default=3.0)

    spef = commands.add_parser("spef")
    spef.add_argument("--corner", required=True)
    spef.add_argument("--log", required=True)
    spef.add_argument("--spef", required=True)
    spef.add_argument("--netlist", required=True)

    lvs = commands.add_parser("lvs")
    lvs.add_argument("--report", required=True)
    lvs.add_argument("--config", required=True)
    lvs.add_argument("--top", required=True)
    lvs.add_argument("--gds", required=True)
    lvs.add_argument("--def", dest="def_file", required=True)
    lvs.add_argument("--netlist", required=True)

    constraints = commands.add_parser("constraints")
    constraints.add_argument("--report", required=True)
    constraints.add_argument("--config", required=True)
    constraints.add_argument("--model", required=True)
    constraints.add_argument("--mode", action="append", default=[], help="NAME=SDC")

    report = commands.add_parser("report")
    report.add_argument("--top", required=True)
    report.add_argument("--views", required=True)
    report.add_argument("sections", nargs="+")

    for command in commands.choices.values():
        command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "report":
        return write_report(args)

    names = {"lef": "abstract", "liberty": f"liberty {getattr(args, 'corner', '')}",
             "spef": f"parasitics {getattr(args, 'corner', '')}", "lvs": "lvs", "constraints": "constraints"}
    handlers = {"lef": check_lef, "liberty": check_liberty, "spef": check_spef, "lvs": check_lvs,
                "constraints": check_constraints}
    section = Section(names[args.command])
    try:
        handlers[args.command](args, section)
    except Exception as error:
        section.fail(f"could not run: {type(error).__name__}: {error}")
    return section.finish(args.out)


if __name__ == "__main__":
    sys.exit(main())
