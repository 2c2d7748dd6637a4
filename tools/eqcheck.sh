#!/usr/bin/env bash
# usage: tools/eqcheck.sh NETLIST STAGES WORK
set -euo pipefail

netlist=$1
stages=$2
work=$3
library=$FLOW_HOME/platforms/asap7/lib/NLDM

[[ -f $netlist ]] || { echo "eqcheck: no netlist $netlist" >&2; exit 1; }
[[ -d $stages ]] || { echo "eqcheck: no synthesis stages in $stages" >&2; exit 1; }

# The checker refuses paths through links and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

libraries=()
for flavour in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=("$(ls "$library"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)")
  done
done
libraries+=("$library/fakeram7_2048x39.lib")

library_flags=()
for file in "${libraries[@]}"; do
  library_flags+=(--lib "$file")
done

# reference without the scan outputs, which the RTL ties low
$SYNTH ref --top "$TOP" -G "LANES=$LANES" "${library_flags[@]}" --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" $RTL_FILES \
  > "$work/reference.log" 2>&1 || { cat "$work/reference.log" >&2; exit 1; }

# netlist with the scan outputs turned into plain wires
$PYTHON - "$netlist" "$work/in/netlist.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck: the netlist has no scan_out port")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[16:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("eqcheck: no declaration of scan_out in the netlist")
open(sys.argv[2], "w").write(text)
EOF

cp -r "$stages" "$work/in/stages"

# Where the RTL leaves a value open (an x, a read past an end), the netlist may hold any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
fi

# cells without function: taps, fill and decap
ignored=$(grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$work/in/netlist.v" | sort -u | tr -d ' ' | paste -sd, - || true)

{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]:0:${#libraries[@]}-1}"
  printf "'%s']\n" "${libraries[-1]}"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  [[ -n $ignored ]] && echo "ignored_cells: [$ignored]"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $EQCHECK_BUDGET_S"
  echo "threads: $EQCHECK_THREADS"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|ERROR|error' run.log || tail -5 run.log
exit $status
