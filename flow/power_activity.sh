#!/bin/bash
# Workload activity of a stage netlist

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
out=${2:?output folder}
design=${DESIGN_JSON:-design.json}
jobs=${SIM_JOBS:-4}
limit_s=${ACTIVITY_LIMIT_S:-7200}
mkdir -p "$out"

for file in "$netlist" "$design"; do
  [ -s "$file" ] || { echo "FAIL: could not run: $file not found"; exit 1; }
done

# Take the bench files and the core period from the design
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
for file in "${bench[@]}"; do
  [ -s "$file" ] || { echo "FAIL: could not run: bench file $file not found"; exit 1; }
done

# Write the kit's cell models for the netlist
# The memories come from the bench's own models.
python3 tests/netlist/cell_models.py "$netlist" "$out/cells" --skip fakeram7_256x256 fakeram7_64x256

# Trace the pins of each cell and none of its inner wires
# The inner wires serve only the timing checks, and traced they would stay in
# the model and be evaluated on every edge.
python3 - "$out/cells/kit_cells.v" <<'SCRIPT'
import re
import sys

def ports_only(match):
    lines = match.group(0).split("\n")
    ports = [index for index, line in enumerate(lines) if re.match(r"\s*(input|output|inout)\b", line)]
    if not ports:
        return match.group(0)
    last = ports[-1]
    lines.insert(last + 1, "/*verilator tracing_off*/")
    lines.insert(len(lines) - 1, "/*verilator tracing_on*/")
    return "\n".join(lines)

path = sys.argv[1]
text = re.sub(r"(?ms)^module\s.*?^endmodule", ports_only, open(path).read())
open(path, "w").write(text)
SCRIPT

# Build the bench around the netlist
echo "building $netlist with the bench of $design in $out/obj"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  --assert --x-initial unique --x-assign unique --trace-saif --trace-underscore -j "$jobs" --top-module mezz_enc_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o bench \
  "$out/cells/kit_cells.v" "$netlist" "${bench[@]}" flow/power_trace.sv > "$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; echo "FAIL: could not run: the bench did not build"; exit 1; }
build_s=$(( $(date +%s) - start ))
echo "build took $build_s s"

# Run the workload with the scan inputs held low
# Flops without a reset start from random values, as on silicon.
echo "running +test=workload at $period ns, log in $out/workload.log"
rm -f "$out/workload.saif" "$out/workload_run.saif"
start=$(date +%s)
status=0
timeout "$limit_s" "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=workload +period_ns="$period" \
  +activity="$out/workload_run.saif" > "$out/workload.log" 2>&1 || status=$?
run_s=$(( $(date +%s) - start ))
echo "run ended with exit $status after $run_s s"
printf 'build_s=%s run_s=%s\n' "$build_s" "$run_s" > "$out/times.txt"

# Check the verdict of the bench
verdict=$(grep -v '^- ' "$out/workload.log" | grep -v '^FIGURE ' | grep -v '^$' | tail -1)
if [ "$status" -eq 124 ]; then
  echo "FAIL: the workload passed its limit of $limit_s s"
  exit 1
fi
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$out/workload.log"; then
  grep -m 10 -e 'ERROR' -e 'BENCH FAIL' -e '%Error' "$out/workload.log" || tail -20 "$out/workload.log"
  echo "FAIL: the workload did not pass on $netlist"
  exit 1
fi
if [ ! -s "$out/workload_run.saif" ]; then
  echo "FAIL: no activity file was written"
  exit 1
fi
mv "$out/workload_run.saif" "$out/workload.saif"
echo "PASS: workload on $netlist, activity in $out/workload.saif ($(du -h "$out/workload.saif" | cut -f1))"
