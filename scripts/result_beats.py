#!/usr/bin/env python3
"""Where a result's output waits: its beats in a bench log written with +port_trace.

For each result named, the script prints its rerun time as the bench measured it, the cycle of its
first beat after the rerun start, and the last stretch in which it sends one beat a cycle up to its
end, with the row of the stretch's first beat (nine beats carry eight rows). A line that does not
parse, a missing result or a missing rerun time stops it with an error.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("log", help="bench log with PORT lines and the bench's rerun lines")
parser.add_argument("--results", type=int, nargs="+", required=True, help="result numbers as the bench counts them")
args = parser.parse_args()


def stop(message):
    print(f"RESULT BEATS FAIL: {message}")
    sys.exit(1)


rerun_line = re.compile(r"^rerun of result (\d+): (\d+) cycles, (\d+) waits")
results = []
beats = []
rerun = {}
with open(args.log) as log:
    for number, line in enumerate(log, 1):
        if line.startswith("PORT clk "):
            # cycle, s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_ready, scan_out
            fields = line.split()
            if len(fields) != 10 or not fields[2].isdigit() or any(f not in ("0", "1") for f in fields[5:9]):
                stop(f"line {number} does not parse: {line.strip()}")
            if fields[5] == "1" and fields[8] == "1":
                beats.append(int(fields[2]))
                if fields[6] == "1":
                    results.append(beats)
                    beats = []
        else:
            match = rerun_line.match(line)
            if match:
                rerun[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))

for result in args.results:
    if result >= len(results):
        stop(f"result {result} not in the trace, which holds {len(results)} results")
    if result not in rerun:
        stop(f"no rerun time for result {result}")
    cycles, waits = rerun[result]
    cycle_of = results[result]
    start = cycle_of[-1] - cycles
    first = len(cycle_of) - 1
    while first > 0 and cycle_of[first] - cycle_of[first - 1] == 1:
        first -= 1
    print(f"result {result}: {len(cycle_of)} beats, rerun {cycles} cycles, {waits} waits; first beat at cycle "
          f"{cycle_of[0] - start}; one beat a cycle from beat {first} (row {first * 8 // 9}) at cycle "
          f"{cycle_of[first] - start}, {len(cycle_of) - first} beats to the end; {first} beats before it")
