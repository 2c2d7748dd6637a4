#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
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
parser.add_argument("--corrupt-new-trace", action="store_true", help="alter one output beat of the first new trace")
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
    return passed, trace, figures


def first_difference(reference, trace):
    with open(reference) as left, open(trace) as right:
        for index, (a, b) in enumerate(zip(left, right), 1):
            if a != b:
                return f"line {index}: {a.strip()} / {b.strip()}"
    count_reference = sum(1 for _ in open(reference))
    count_trace = sum(1 for _ in open(trace))
    if count_reference != count_trace:
        return f"{count_trace} lines against {count_reference}"
    return ""


# output beats and APB responses in order, without their cycles
def transfers(trace):
    found = []
    for line in open(trace):
        fields = line.split()
        if fields and fields[0] == "clk" and len(fields) == 9:
            data, valid, last, user, ready = fields[3:8]
            if valid == "1" and ready == "1":
                found.append(("beat", data, last, user))
        elif fields and fields[0] == "pclk" and len(fields) == 7:
            prdata, pready, pslverr, psel, penable = fields[2:7]
            if pready == "1" and psel == "1" and penable == "1":
                found.append(("apb", prdata, pslverr))
        else:
            raise Unparsed(f"{trace}: unparsed line {line.strip()}")
    return found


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

if args.corrupt_new_trace:
    line = corrupt(results[names[0]][1][1])
    print(f"new trace of {names[0]} altered on line {line}")

rows = []
failed = False
for name in names:
    (base_passed, base_trace, base_figures), (new_passed, new_trace, new_figures) = results[name]
    if not base_passed or not new_passed:
        failed = True
    if os.path.getsize(base_trace) == 0 or os.path.getsize(new_trace) == 0:
        verdict = "no trace"
        failed = True
    else:
        difference = first_difference(base_trace, new_trace)
        try:
            same_transfers = transfers(base_trace) == transfers(new_trace)
        except Unparsed as error:
            verdict = str(error)
            failed = True
        else:
            if not difference:
                verdict = "same"
            elif same_transfers:
                verdict = f"same transfers, other cycles ({difference})"
                if not args.allow_cycles:
                    failed = True
            else:
                verdict = f"different transfers ({difference})"
                failed = True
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
print(f"traces and logs in {args.out}")
if failed:
    print(f"PORT TRACES FAIL: {args.bench} against {args.base_bench}")
    sys.exit(1)
print(f"PORT TRACES PASS: {len(names)} runs")
