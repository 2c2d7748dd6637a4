#!/usr/bin/env python3
import re
import sys

CHAINS = 17
TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;{}=]")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\d+)_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"scan chains: {message}")
    sys.exit(1)


def net_name(token):
    token = re.sub(r"\s+", "", token)
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)

    # cell instances and assigns, pin by pin
    instances = []
    assigns = []
    i = 0
    while i < len(tokens):
        if tokens[i] == "assign":
            end = tokens.index(";", i)
            if end - i == 4 and tokens[i + 2] == "=":
                assigns.append((net_name(tokens[i + 1]), net_name(tokens[i + 3])))
            i = end + 1
        elif tokens[i] in ("module", "input", "output", "wire", "inout", "endmodule"):
            i = tokens.index(";", i) + 1 if tokens[i] != "endmodule" else i + 1
        elif i + 2 < len(tokens) and tokens[i + 2] == "(":
            cell, name = tokens[i], net_name(tokens[i + 1])
            end = tokens.index(";", i)
            body = tokens[i + 3:end]
            pins = {}
            j = 0
            while j < len(body):
                if body[j] == "." and j + 3 < len(body) and body[j + 2] == "(":
                    if body[j + 3] == ")":
                        pins[body[j + 1]] = None
                        j += 4
                        continue
                    pins[body[j + 1]] = net_name(body[j + 3]) if body[j + 4] == ")" else None
                    j += 4
                else:
                    j += 1
            instances.append((cell, name, pins))
            i = end + 1
        else:
            i += 1
    return instances, assigns


def trace(path):
    instances, assigns = read_netlist(path)
    if not instances:
        fail(f"no cell instances in {path}")

    # loads of each net that a chain can pass: scan inputs, buffers, inverters and assigns
    loads = {}
    flops = 0
    for cell, name, pins in instances:
        if SCAN_FLOP.match(cell):
            flops += 1
            if pins.get("SI"):
                loads.setdefault(pins["SI"], []).append(("flop", name, pins.get("QN")))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if pins.get("A") and pins.get("Y"):
                kind = "buffer" if BUFFER.match(cell) else "inverter"
                loads.setdefault(pins["A"], []).append((kind, name, pins["Y"]))
    for target, source in assigns:
        loads.setdefault(source, []).append(("buffer", "assign", target))

    chains = []
    on_chain = set()
    for index in range(CHAINS):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        net = start
        length = 0
        inversions = 0
        while True:
            # follow buffers and inverters to the next scan input or the scan output
            reached = []
            pending = [(net, 0)]
            while pending:
                current, parity = pending.pop()
                if current == end:
                    reached.append(("port", end, None, parity))
                for kind, name, output in loads.get(current, []):
                    if kind == "flop":
                        reached.append((kind, name, output, parity))
                    else:
                        pending.append((output, parity ^ (kind == "inverter")))
            if len(reached) != 1:
                where = "scan input" if net == start else f"flop {length}"
                names = ", ".join(item[1] for item in reached) or "nothing"
                fail(f"chain {index} breaks after its {where} (net {net} reaches {names})")
            kind, name, output, parity = reached[0]
            inversions += parity
            if kind == "port":
                break
            if name in on_chain:
                fail(f"chain {index} passes {name} twice")
            if not output:
                fail(f"chain {index} breaks at {name}, whose QN drives nothing")
            on_chain.add(name)
            length += 1
            inversions += 1
            net = output
        if length == 0:
            fail(f"chain {index} holds no flop")
        chains.append((length, inversions % 2))

    if len(on_chain) != flops:
        fail(f"{flops - len(on_chain)} of {flops} scan flops are on no chain")
    return chains


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_chains.py NETLIST INCLUDE")
    chains = trace(sys.argv[1])
    longest = max(length for length, _ in chains)

    # generated include for the shift testbench
    with open(sys.argv[2], "w") as include:
        include.write(f"// written by scripts/scan_chains.py from {sys.argv[1]}\n")
        include.write(f"localparam int CHAINS = {CHAINS};\n")
        include.write(f"localparam int LONGEST = {longest};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, _ in chains) + "};\n")
        include.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(odd) for _, odd in chains) + "};\n")

    for index, (length, odd) in enumerate(chains):
        print(f"chain {index:2d}  {length:5d} flops  {'inverting' if odd else 'non-inverting'}")
    print(f"scan chains: {CHAINS} chains, {sum(length for length, _ in chains)} flops")


if __name__ == "__main__":
    main()
