#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tools/synth_snapshot.sh OUT COMMIT|SOURCE_FOLDER" >&2
  exit 2
fi
out=$1
source=$2
tools=$(cd "$(dirname "$0")" && pwd)
repo=$(dirname "$tools")
SYNTH=${SYNTH:-gatesyn}
PYTHON=${PYTHON:-python3}
SYNTH_THREADS=${SYNTH_THREADS:-4}

# source snapshot
# Every snapshot is synthesized with the synthesis script of this tree, so that only the RTL,
# its file list and its constraints differ between commits.
rm -rf "$out"
mkdir -p "$out/src" "$out/units"
out=$(cd "$out" && pwd)
if [ -d "$source" ]; then
  cp -r "$source/rtl" "$source/design.json" "$source/constraints" "$out/src"
else
  git -C "$repo" archive "$source" rtl design.json constraints | tar -x -C "$out/src"
  git -C "$repo" rev-parse "$source" > "$out/commit"
fi
cd "$out/src"
rtl=$("$PYTHON" -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# flat netlist and count by module, side by side
export SYNTH_TOP=prd_top SYNTH_LANES=2 SYNTH_RTL="$rtl" SYNTH_SDC=constraints/func.sdc \
  SYNTH_VT="RVT LVT" SYNTH_THREADS
SYNTH_OUT=$out SYNTH_BY_UNIT=0 "$SYNTH" "$tools/synth.tcl" > "$out/synth.log" 2>&1 &
flat=$!
SYNTH_OUT=$out/units SYNTH_BY_UNIT=1 "$SYNTH" "$tools/synth.tcl" > "$out/units.log" 2>&1 || {
  echo "synthesis by module failed, see $out/units.log" >&2
  wait $flat || true
  exit 1
}
wait $flat || { echo "synthesis failed, see $out/synth.log" >&2; exit 1; }

# reports
"$PYTHON" "$tools/unit_cells.py" "$out/units/cells_by_module.txt" "$out/synth_cells.txt" > "$out/units.txt"
"$PYTHON" "$tools/unit_area.py" "$out/units/cells_by_module.txt" > "$out/area.txt"
"$PYTHON" "$tools/register_groups.py" "$out/synth_registers.tsv" > "$out/registers.txt"
head -4 "$out/synth_results.txt" | tail -3
tail -1 "$out/area.txt"
