#!/usr/bin/env python3
"""Registers and their area by storage group, from the register record of synthesis."""
import argparse
import re
import sys
from collections import Counter

# DFFHQNx1 area, which every register is counted at whatever its drive
REGISTER_AREA = 0.2916

LANE = r"u_rerun\.g_lane\[\]\.u_lane\."
FETCH = r"u_rerun\.g_lane\[\]\.u_fetch\."
COMBINER = r"u_rerun\.u_combiner\."
SCHEDULER = r"u_rerun\.u_scheduler\."
MERGER = r"u_rerun\.u_merger\."
BITS = r"(\[\])*"

# (group, pattern, rest of a unit) in the order of the table
# A name must match at most one pattern that is not a rest, and only a name that matches none
# of those is given to the rest of its unit. The older names of 04af72c (span_mem, task and pin
# arrays, sample_mem, piece_mem, entry arrays, row_fifo) go to the groups that hold the same
# storage now.
GROUPS = [
    ("lane loop banks", LANE + r"(metric|state_valid|survivor_stored)" + BITS, False),
    ("lane input and branch stages", LANE + r"(input|branch)_\w+" + BITS, False),
    ("lane table copy", LANE + r"expected_copy" + BITS, False),
    ("lane best-state search and decision path",
     LANE + r"(search|tree|best|oldest|dec|flush|close|end)_\w+" + BITS, False),
    ("tail stages", LANE + r"u_tail\..+", False),
    ("fetch places", FETCH + r"(g_place\[\]\.\w+|span_mem|span_flush)" + BITS, False),
    ("fetch span lists", FETCH + r"g_list\[\]\.\w+" + BITS, False),
    ("fetch tasks", FETCH + r"(task_\w+|pin_flag|pin_value)" + BITS, False),
    ("fetch sample rows", FETCH + r"(g_sample\[\]\.\w+|sample_mem)" + BITS, False),
    ("fetch pieces", FETCH + r"(g_piece\[\]\.\w+|piece_mem)" + BITS, False),
    ("fetch step and flush registers", FETCH + r".+", True),
    ("combiner entries", COMBINER + r"(g_entry\[\]\.\w+|entry_(cover|flag|row|value))" + BITS, False),
    ("combiner queue and capture", COMBINER + r".+", True),
    ("scheduler rows", SCHEDULER + r"(g_buffer\[\]\.\w+|row_fifo)" + BITS, False),
    ("rest of scheduler", SCHEDULER + r".+", True),
    ("merger rows", MERGER + r"(g_buffer\[\]\.\w+|row_fifo)" + BITS, False),
    ("rest of merger", MERGER + r".+", True),
    ("vote accumulator", r"u_vote\..+", False),
    ("input assembler", r"u_in_assembler\..+", False),
    ("SRAM pin registers",
     r"u_(sample\d+|count\d+|mask)\.(wdata_pin|addr_pin|ce_pin|we_pin|rdata)" + BITS, False),
    ("expected-sample table and registers", r"u_(target|regs|apb)\..+", False),
]
OTHER = "other"
NAMES = [group for group, _, _ in GROUPS] + [OTHER]

HEADER = "# source\tfate\tinstance\tpin\tpolarity\tdetail"
SOURCE = re.compile(r"[A-Za-z_][\w$]*(\[\d+\])*(\.[A-Za-z_][\w$]*(\[\d+\])*)*")
FATES = ("kept", "removed")


def group_of(name):
    plain = re.sub(r"\[\d+\]", "[]", name)
    for rest in (False, True):
        found = [group for group, pattern, is_rest in GROUPS
                 if is_rest == rest and re.fullmatch(pattern, plain)]
        if len(found) > 1:
            sys.exit(f"register_groups.py: {name} matches {', '.join(found)}")
        if found:
            return found[0]
    return OTHER


def read_record(path):
    """Kept register names of one register record, failing on any line it cannot read."""
    kept = []
    header = False
    with open(path) as record:
        for number, line in enumerate(record, 1):
            line = line.rstrip("\n")
            if line == HEADER:
                header = True
                continue
            if line.startswith("# "):
                continue
            fields = line.split("\t")
            if (not header or len(fields) != 6 or fields[1] not in FATES
                    or not SOURCE.fullmatch(fields[0])
                    or (fields[1] == "kept") == (fields[2] == "-")):
                sys.exit(f"register_groups.py: {path}:{number}: cannot read {line!r}")
            if fields[1] == "kept":
                kept.append(fields[0])
    if not header:
        sys.exit(f"register_groups.py: {path}: no column header")
    if not kept:
        sys.exit(f"register_groups.py: {path}: no kept registers")
    return kept


def count_groups(path):
    """Register count by group and the registers of the other group, bit indices folded."""
    counts = Counter()
    other = Counter()
    for name in read_record(path):
        group = group_of(name)
        counts[group] += 1
        if group == OTHER:
            other[re.sub(r"\[\d+\]", "[]", name)] += 1
    return counts, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", action="append", default=[],
                        help="column heading of each record, in order")
    parser.add_argument("records", nargs="+", help="synth_registers.tsv")
    args = parser.parse_args()
    labels = args.label or args.records
    if len(labels) != len(args.records):
        sys.exit("register_groups.py: give one --label for each record")

    results = [count_groups(path) for path in args.records]

    print(f"Registers by storage group, each at {REGISTER_AREA} um2 (DFFHQNx1)")
    print(f"{'group':<44}" + "".join(f"{label[-20:]:>22}" for label in labels))
    for group in NAMES + ["total"]:
        cells = []
        for counts, _ in results:
            count = sum(counts.values()) if group == "total" else counts[group]
            cells.append(f"{count:>10} {count * REGISTER_AREA:>9.1f}")
        print(f"{group:<44}" + "".join(f"{cell:>22}" for cell in cells))

    for label, (_, other) in zip(labels, results):
        if other:
            print(f"\nother in {label}")
            for name, count in sorted(other.items()):
                print(f"  {name} {count}")


if __name__ == "__main__":
    main()
