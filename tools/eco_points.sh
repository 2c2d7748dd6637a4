#!/usr/bin/env bash
# usage: tools/eco_points.sh BASE NEW WORK POINTS
set -euo pipefail

base=$1
new=$2
work=$3
points=$4
library=$FLOW_HOME/platforms/asap7/lib/NLDM

for netlist in "$base" "$new"; do
  [[ -f $netlist ]] || { echo "eco_points: no netlist $netlist" >&2; exit 1; }
done

rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
rm -f "$points"

# gates and registers of both netlists, and those of one side only
$PYTHON eco/compare_copy.py list "$base" > "$work/base.list"
$PYTHON eco/compare_copy.py list "$new" > "$work/new.list"
for side in base new; do
  for kind in gate register; do
    awk -v kind=$kind '$1 == kind { print $2 }' "$work/$side.list" | sort > "$work/$side.${kind}s"
  done
done
comm -12 "$work/base.gates" "$work/new.gates" > "$work/gates.txt"
cat <(comm -13 "$work/base.registers" "$work/new.registers") <(comm -13 "$work/base.gates" "$work/new.gates") > "$work/added.txt"
cat <(comm -23 "$work/base.registers" "$work/new.registers") <(comm -23 "$work/base.gates" "$work/new.gates") > "$work/removed.txt"
comm -3 "$work/base.registers" "$work/new.registers" | tr -d '\t' > "$work/cuts.txt"

# The enable of every common gate becomes an output and every one-sided register an input, in both
# copies.
$PYTHON eco/compare_copy.py copy "$base" "$work/in/base.v" "$work/gates.txt" "$work/cuts.txt"
$PYTHON eco/compare_copy.py copy "$new" "$work/in/new.v" "$work/gates.txt" "$work/cuts.txt"

libraries=()
for flavour in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=("$(ls "$library"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)")
  done
done
libraries+=("$library/fakeram7_2048x39.lib")

# Registers are paired by name, and one sweep decides every compare point under those pairs.
{
  echo "input_paths: ['in/base.v', 'in/new.v']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]:0:${#libraries[@]}-1}"
  printf "'%s']\n" "${libraries[-1]}"
  echo "mode: strict"
  echo "search: points"
  echo "max_reported_differences: 1000000"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "budget_wall_s: $POINTS_BUDGET_S"
  echo "threads: $POINTS_THREADS"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

status=0
(cd "$work" && $EQUIV --config job.yaml > run.log 2>&1) || status=$?
grep -E 'Verdict|ERROR' "$work/run.log" || tail -5 "$work/run.log"

# The checker exits with 0 where no point differs, and with 2 once the sweep has left points. Those
# are the list only if every one is decided and shown by a witness.
$PYTHON - "$work" "$status" "$points.new" <<'PYTHON'
import json, os, re, sys

work, status, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
read = lambda name: [line.split()[-1] for line in open(os.path.join(work, name)) if line.strip()]
gates = read("gates.txt")
registers = set(read("base.registers")) & set(read("new.registers"))
netlist = open(os.path.join(work, "in/base.v")).read()
outputs = set()
for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s+)?([^;]+);", netlist, re.M):
    for name in (n.strip() for n in names.split(",")):
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            outputs.add(name)
macros = set(re.findall(r"^\s*fakeram\w*\s+\\?(\S+)\s*\(", netlist, re.M))

try:
    report = json.load(open(os.path.join(work, "report.json")))
except (OSError, ValueError) as error:
    sys.exit(f"eco_points: no report from the equivalence checker ({error})")
diagnosis = report.get("diagnosis") or {}
reasons = report.get("reasons", [])
if status == 0 and report.get("verdict") == "EQUIVALENT":
    failing = []
elif status == 2 and [reason.get("code") for reason in reasons] == ["points-left"]:
    # The sweep's own list is the whole answer; the diagnosis after it only adds witnesses.
    sweep = reasons[0]
    counts = re.fullmatch(r".*?(\d+) compare points seem to differ and (\d+) are not decided", sweep.get("detail", ""))
    if not counts or diagnosis.get("open") or diagnosis.get("unmatched"):
        sys.exit("eco_points: undecided or unmatched points, " + sweep.get("detail", ""))
    differ, left = map(int, counts.groups())
    objects = sweep.get("objects") or []
    if left != 0 or len(objects) != differ or sweep.get("objects_count") != differ:
        sys.exit(f"eco_points: {left} points not decided, {len(objects)} listed of {differ}")
    if any(not entry.startswith("differs ") for entry in objects):
        sys.exit(f"eco_points: the sweep lists a point that is not a difference: {objects}")
    failing = [entry.split(" ", 1)[1] for entry in objects]
    witnessed = {entry["golden"] for entry in diagnosis.get("failing", []) if len(set(entry.get("values") or [])) == 2}
    print(f"eco_points: {len(witnessed & set(failing))} of {len(failing)} differing points have a witness")
else:
    sys.exit(f"eco_points: the comparison ended {report.get('verdict')} (exit {status}): {report.get('why')}")

for design in report.get("designs", []):
    points = design.get("compare_points", {})
    skipped = sum((points.get("skipped") or {}).values())
    if points.get("one_sided") or points.get("broken") or skipped:
        sys.exit(f"eco_points: {design['role']} has {points.get('one_sided')} one-sided, "
                 f"{points.get('broken')} broken and {skipped} skipped compare points")

lines = set()
for name in read("added.txt"):
    lines.add(f"added {name}")
for name in read("removed.txt"):
    lines.add(f"removed {name}")
for point in failing:
    instance, _, pin = point.rpartition(":")
    if not instance:
        instance = point
    enable = re.fullmatch(r"gate_enable_(\d+)", point)
    if enable:
        lines.add(f"gate {gates[int(enable.group(1))]}")
    elif instance in gates:
        lines.add(f"gate {instance}")
    elif instance in registers:
        lines.add(f"register {instance}")
    elif point in outputs:
        lines.add(f"output {point}")
    elif point.rpartition(".")[0] in macros:
        lines.add(f"macro {point.rpartition('.')[0]}/{point.rpartition('.')[2]}")
    else:
        sys.exit(f"eco_points: compare point {point} is neither a register, a gate, an output nor a macro pin")

order = {"added": 0, "removed": 1, "gate": 2, "register": 3, "macro": 4, "output": 5}
with open(out, "w") as file:
    for line in sorted(lines, key=lambda line: (order[line.split()[0]], line)):
        print(line, file=file)
print(f"eco_points: {len(failing)} compare points differ, {len(lines)} lines in {os.path.basename(out[:-4])}")
PYTHON
mv "$points.new" "$points"
