#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="compare the port traces of mutants with the design's on every bench run")
parser.add_argument("--mutants", required=True, help="mutants folder of a sign-off run")
parser.add_argument("--report", help="report.json that names the survivors")
parser.add_argument("--numbers", nargs="*", type=int, help="mutants to compare, in place of the survivors")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--listed", nargs="*", type=int, default=[],
                    help="mutants listed as misses, whose change at the ports is reported and must still be seen")
args = parser.parse_args()


def stop(message):
    print(f"MUTANT PORTS FAIL: {message}")
    sys.exit(1)


# bench and mutant selection
bench = os.path.join(args.mutants, "bench0", "obj", "bench")
mutated = os.path.join(args.mutants, "mutated.v")
for path in (bench, mutated):
    if not os.path.isfile(path):
        stop(f"{path} not found")

match = re.search(r"signoff_mutant=%d\", chosen\)\) chosen = (\d+);", open(mutated).read())
if not match:
    stop(f"no default mutant number in {mutated}")
none = int(match.group(1))

design = json.load(open(args.design))
plusargs = design["bench"]["plusargs"]
period = design["clocks"][0]["period_ns"]

# survivors named by the report
if args.numbers:
    numbers = args.numbers
else:
    if not args.report or not os.path.isfile(args.report):
        stop("no report.json and no --numbers")
    report = json.load(open(args.report))
    notes = report.get("checks", {}).get("mutants", {}).get("notes")
    if notes is None:
        stop(f"{args.report} holds no mutants notes")
    numbers = [int(m.group(1)) for note in notes for m in [re.match(r"survivor (\d+) ", note)] if m]
    if not numbers:
        print(f"{args.report} names no survivor")
        sys.exit(0)

os.makedirs(args.out, exist_ok=True)


def run(number, plus):
    name = re.sub(r"[^A-Za-z0-9_=]+", "_", plus.replace("+", " ").strip())
    trace = os.path.join(args.out, f"{number}_{name}.trace")
    log = os.path.join(args.out, f"{number}_{name}.log")
    command = [bench, "+verilator+seed+1", "+verilator+rand+reset+1", *plus.split(), f"+period_ns={period}",
               f"+signoff_mutant={number}", "+port_trace"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "timed out"
    lines = output.strip().splitlines()
    with open(trace, "w") as handle:
        handle.writelines(line[5:] + "\n" for line in lines if line.startswith("PORT "))
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.writelines(line + "\n" for line in lines if not line.startswith("PORT "))
    # the simulator's own report lines start with "- "
    lines = [line for line in lines if not line.startswith("- ") and not line.startswith("PORT ")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    return passed, trace


def first_difference(reference, trace):
    if not os.path.isfile(trace):
        return "no trace"
    with open(reference) as left, open(trace) as right:
        for index, (a, b) in enumerate(zip(left, right), 1):
            if a != b:
                return f"line {index}: {a.strip()} / {b.strip()}"
    count_ref = sum(1 for _ in open(reference))
    count_mut = sum(1 for _ in open(trace))
    if count_ref != count_mut:
        return f"{count_mut} lines against {count_ref}"
    return ""


# output beats and APB responses in order, without their cycles
def transfers(trace):
    found = []
    for line in open(trace):
        fields = line.split()
        if fields[0] == "clk" and len(fields) == 9:
            data, valid, last, user, ready = fields[3:8]
            if valid == "1" and ready == "1":
                found.append(("beat", data, last, user))
        elif fields[0] == "pclk" and len(fields) == 7:
            prdata, pready, pslverr, psel, penable = fields[2:7]
            if pready == "1" and psel == "1" and penable == "1":
                found.append(("apb", prdata, pslverr))
        else:
            stop(f"{trace}: unparsed line {line.strip()}")
    return found


# design first, then every mutant on every run
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    reference = dict(zip(plusargs, pool.map(lambda plus: run(none, plus), plusargs)))
    for plus, (passed, trace) in reference.items():
        if not passed:
            stop(f"run {plus} fails without a mutant")
        if not os.path.isfile(trace) or os.path.getsize(trace) == 0:
            stop(f"run {plus} wrote no port trace")
    jobs = {(number, plus): pool.submit(run, number, plus) for number in numbers for plus in plusargs}

rows = []
changed = set()
timing_only = set()
for (number, plus), job in jobs.items():
    passed, trace = job.result()
    lines = sum(1 for _ in open(reference[plus][1]))
    difference = first_difference(reference[plus][1], trace)
    if not passed:
        verdict = "run fails" + (f", {difference}" if difference else "")
        changed.add(number)
    elif not difference:
        verdict = "same"
    elif transfers(trace) == transfers(reference[plus][1]):
        verdict = f"same transfers, other cycles ({difference})"
        timing_only.add(number)
    else:
        verdict = f"other transfers ({difference})"
        changed.add(number)
    rows.append((number, plus, lines, verdict))

summary = os.path.join(args.out, "summary.txt")
with open(summary, "w") as handle:
    handle.write("mutant\trun\ttrace lines\tports\n")
    for row in rows:
        handle.write("\t".join(str(value) for value in row) + "\n")
for number in numbers:
    same = sum(1 for row in rows if row[0] == number and row[3] == "same")
    timing = sum(1 for row in rows if row[0] == number and row[3].startswith("same transfers"))
    print(f"mutant {number}: ports same on {same} of {len(plusargs)} runs, same transfers in other cycles on {timing}")
print(f"details in {summary}")
listed = set(args.listed)
if changed - listed:
    print(f"MUTANT PORTS FAIL: mutants {sorted(changed - listed)} change what the ports transfer")
    sys.exit(1)
if listed - changed:
    print(f"MUTANT PORTS FAIL: listed mutants {sorted(listed - changed)} no longer change a transfer or were not run")
    sys.exit(1)
if timing_only:
    print(f"mutants {sorted(timing_only)} move transfers to other cycles")
if listed:
    print(f"MUTANT PORTS OPEN: listed mutants {sorted(listed)} change what the ports transfer, and the other "
          f"{len(numbers) - len(listed)} change no transfer on {len(plusargs)} runs")
    sys.exit(0)
print(f"MUTANT PORTS PASS: {len(numbers)} mutants change no transfer at the ports on {len(plusargs)} runs")
