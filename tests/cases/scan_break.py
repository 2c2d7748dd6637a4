#!/usr/bin/env python3
import re
import sys

FLOP = re.compile(r"(SDFHx\d+_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|\S+)\s*\()(.*?)(\)\s*;)", re.S)


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("SI", "SE"):
        print("usage: scan_break.py NETLIST OUTPUT SI|SE")
        sys.exit(1)
    netlist, output, pin = sys.argv[1:]
    text = open(netlist).read()

    # tie one pin of a scan flop well inside the netlist to 0
    flops = list(FLOP.finditer(text))
    if len(flops) < 1000:
        print(f"scan break: only {len(flops)} scan flops in {netlist}")
        sys.exit(1)
    flop = flops[999]
    pins, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b0)", flop.group(3))
    if count != 1:
        print(f"scan break: {flop.group(2)} has no {pin} pin")
        sys.exit(1)

    with open(output, "w") as broken:
        broken.write(text[:flop.start(3)] + pins + text[flop.end(3):])
    print(f"scan break: {pin} of {flop.group(2)} tied to 0 in {output}")


if __name__ == "__main__":
    main()
