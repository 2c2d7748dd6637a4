#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="compare the port traces of two Verilator benches on every bench run")
parser.add_argument("--base-bench", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--allow-cycles", action="store_true", help="pass runs whose transfers only move to other cycles")
parser.add_argument("--corrupt-new-trace", nargs="?", const="", metavar="RUN",
                    help="alter one output beat of the new trace of RUN, the first run if none is given")
parser.add_argument("--appended-mark", metavar="TEXT",
                    help="log line, ending in a cycle, from which a run holds sectors that the base run does not have")
args = parser.parse_args()


class Unparsed(Exception):
    pass


def stop(message):
    print(f"PORT TRACES FAIL: {message}")
    sys.exit(1)


for path in (args.base_bench, args.bench):
    if not os.access(path, os.X_OK):
        stop(f"{path} is not an executable bench")

design = json.load(open(args.design))
plusargs = design["bench"]["plusargs"]
period = design["clocks"][0]["period_ns"]
names = [",".join(plus.replace("+", "").split()) for plus in plusargs]
for side in ("base", "new"):
    os.makedirs(os.path.join(args.out, side), exist_ok=True)


def find_mark(lines):
    marks = [line for line in lines if args.appended_mark and args.appended_mark in line]
    if not marks:
        return None
    found = re.search(r"(\d+)\s*$", marks[0])
    if len(marks) > 1 or not found:
        raise Unparsed(f"appended-sector mark unreadable or repeated: {marks[0].strip()}")
    return int(found.group(1))


def run(side, bench, name, plus):
    trace = os.path.join(args.out, side, f"{name}.trace")
    log = os.path.join(args.out, side, f"{name}.log")
    command = [bench, "+verilator+seed+1", "+verilator+rand+reset+1", *plus.split(), f"+period_ns={period}",
               "+port_trace"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = f"timed out after {args.timeout} s"
        code = None
    lines = output.strip().splitlines()
    with open(trace, "w") as handle:
        handle.writelines(line[5:] + "\n" for line in lines if line.startswith("PORT "))
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.writelines(line + "\n" for line in lines if not line.startswith("PORT "))

    # the simulator's own report lines start with "- "
    lines = [line for line in lines if not line.startswith("- ") and not line.startswith("PORT ")]
    passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "FIGURE":
            figures[fields[1]] = " ".join(fields[2:])
    try:
        mark = find_mark(lines)
    except Unparsed as error:
        passed = False
        mark = None
        print(f"{side} {name}: {error}")
    return passed, trace, figures, mark


# trace lines before the cycle end, all of them without one
def trace_lines(trace, end=None):
    kept = []
    for line in open(trace):
        fields = line.split()
        if len(fields) < 2 or not fields[1].isdigit():
            raise Unparsed(f"{trace}: unparsed line {line.strip()}")
        if end is None or int(fields[1]) < end:
            kept.append(line)
    return kept


def first_difference(reference, lines):
    for index, (a, b) in enumerate(zip(reference, lines), 1):
        if a != b:
            return f"line {index}: {a.strip()} / {b.strip()}"
    if len(reference) != len(lines):
        return f"{len(lines)} lines against {len(reference)}"
    return ""


# output beats and APB responses in order, each with its cycle
def transfers(trace, lines):
    found = []
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "clk" and len(fields) == 9:
            data, valid, last, user, ready = fields[3:8]
            if valid == "1" and ready == "1":
                found.append((int(fields[1]), ("beat", data, last, user)))
        elif fields and fields[0] == "pclk" and len(fields) == 7:
            prdata, pready, pslverr, psel, penable = fields[2:7]
            if pready == "1" and psel == "1" and penable == "1":
                found.append((int(fields[1]), ("apb", prdata, pslverr)))
        else:
            raise Unparsed(f"{trace}: unparsed line {line.strip()}")
    return found


# transfers that moved to another cycle, output beats by result and beat, in runs of equal shift
def moved_transfers(base, new, path):
    groups = []
    result = beat = response = 0
    with open(path, "w") as handle:
        handle.write("transfer\tbase cycle\tnew cycle\n")
        for (base_cycle, key), (new_cycle, _) in zip(base, new):
            if key[0] == "beat":
                place, number = f"result {result} beat", beat
                beat += 1
                if key[2] == "1":
                    result += 1
                    beat = 0
            else:
                place, number = "apb response", response
                response += 1
            if base_cycle == new_cycle:
                continue
            handle.write(f"{place} {number}\t{base_cycle}\t{new_cycle}\n")
            shift = new_cycle - base_cycle
            if groups and groups[-1][0] == place and groups[-1][2] == number - 1 and groups[-1][3] == shift:
                groups[-1][2] = number
            else:
                groups.append([place, number, number, shift])
    return groups


# flips the low bit of the data on the first accepted output beat
def corrupt(trace):
    lines = open(trace).readlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 9 and fields[0] == "clk" and fields[4] == "1" and fields[7] == "1":
            digit = fields[3][-1]
            flipped = format(int(digit, 16) ^ 1, "x") if digit in "0123456789abcdef" else "0"
            fields[3] = fields[3][:-1] + flipped
            lines[index] = " ".join(fields) + "\n"
            with open(trace, "w") as handle:
                handle.writelines(lines)
            return index + 1
    stop(f"{trace} holds no output beat to alter")


def figure_changes(base, new):
    changes = []
    for key in list(base) + [key for key in new if key not in base]:
        changes.append(f"{key} {base.get(key, '-')} -> {new.get(key, '-')}")
    return "; ".join(changes)


# both benches on every run
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    jobs = {}
    for name, plus in zip(names, plusargs):
        jobs[name] = (pool.submit(run, "base", args.base_bench, name, plus),
                      pool.submit(run, "new", args.bench, name, plus))
    results = {name: (base.result(), new.result()) for name, (base, new) in jobs.items()}

if args.corrupt_new_trace is not None:
    altered = args.corrupt_new_trace or names[0]
    if altered not in results:
        stop(f"no run {altered} to alter")
    line = corrupt(results[altered][1][1])
    print(f"new trace of {altered} altered on line {line}")

# A run whose log marks appended sectors is compared with the base up to the mark, and the base
# must hold no transfer after it. The lines of a base without a mark are cut at the new mark
# too, since its last lines are idle cycles that the appended sectors replace.
rows = []
moves = []
appended = []
failed = False
os.makedirs(os.path.join(args.out, "moved"), exist_ok=True)
for name in names:
    (base_passed, base_trace, base_figures, base_mark), (new_passed, new_trace, new_figures, new_mark) = results[name]
    if not base_passed or not new_passed:
        failed = True
    if os.path.getsize(base_trace) == 0 or os.path.getsize(new_trace) == 0:
        verdict = "no trace"
        failed = True
    else:
        try:
            base_all = trace_lines(base_trace, base_mark)
            new_all = trace_lines(new_trace)
            new_common = trace_lines(new_trace, new_mark)
            difference = first_difference(trace_lines(base_trace, base_mark if base_mark is not None else new_mark),
                                          new_common)
            base_transfers = transfers(base_trace, base_all)
            new_transfers = transfers(new_trace, new_common)
        except Unparsed as error:
            verdict = str(error)
            failed = True
        else:
            same_transfers = [key for _, key in base_transfers] == [key for _, key in new_transfers]
            if not difference:
                verdict = "same"
            elif same_transfers:
                groups = moved_transfers(base_transfers, new_transfers, os.path.join(args.out, "moved", f"{name}.txt"))
                count = sum(last - first + 1 for _, first, last, _ in groups)
                verdict = f"same transfers, {count} of {len(new_transfers)} in other cycles ({difference})"
                moves.append((name, groups))
                if not args.allow_cycles:
                    failed = True
            else:
                verdict = f"different transfers ({difference})"
                failed = True
            if new_mark is not None:
                verdict += f", compared up to cycle {new_mark}"
                extra = transfers(new_trace, new_all[len(new_common):])
                beats = [key for _, key in extra if key[0] == "beat"]
                appended.append((name, new_mark, len(beats), sum(key[2] == "1" for key in beats),
                                 len(extra) - len(beats)))
    rows.append((name, "PASS" if base_passed else "FAIL", "PASS" if new_passed else "FAIL", verdict,
                 figure_changes(base_figures, new_figures)))

summary = os.path.join(args.out, "summary.txt")
with open(summary, "w") as handle:
    handle.write("run\tbase\tnew\tports\tfigures (base -> new)\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")

width = max(len(name) for name in names)
print(f"{'run':<{width}}  base  new   ports  |  figures (base -> new)")
for name, base, new, verdict, figures in rows:
    print(f"{name:<{width}}  {base:<4}  {new:<4}  {verdict}  |  {figures}")
for name, mark, beats, results_sent, responses in appended:
    print(f"{name}: appended sectors from cycle {mark}, {beats} output beats in {results_sent} results, "
          f"{responses} APB responses, checked by the bench alone")
for name, groups in moves:
    print(f"{name}: transfers in other cycles, with the shift in cycles "
          f"(each one in {os.path.join(args.out, 'moved', name + '.txt')})")
    for place, first, last, shift in groups[:40]:
        print(f"  {place} {first}" + (f" to {last}" if last > first else "") + f": {shift:+d}")
    if len(groups) > 40:
        print(f"  and {len(groups) - 40} more runs of transfers")
print(f"traces and logs in {args.out}")
if failed:
    print(f"PORT TRACES FAIL: {args.bench} against {args.base_bench}")
    sys.exit(1)
print(f"PORT TRACES PASS: {len(names)} runs")
