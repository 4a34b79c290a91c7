#!/bin/bash
# Four-state reset check in Poppy

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
out=${2:?output folder}
limit_s=${XCHECK_LIMIT_S:-1200}
bench=${XCHECK_TB:-tests/netlist/xcheck_tb.sv}
threads=${SIM_THREADS:-4}
mkdir -p "$out"
[ -s "$netlist" ] || { echo "FAIL: $netlist not found"; exit 1; }

# Prepare the cell models
python3 tests/netlist/cell_models.py "$netlist" "$out/cells" --skip fakeram7_256x256 fakeram7_64x256
printf '%s\n' "$out/cells/kit_cells.v" tb/mezz_enc_tb_pkg.sv tb/fakeram7_256x256.sv tb/fakeram7_64x256.sv \
  "$netlist" "$bench" > "$out/files.f"

# Simulate from X with the specify blocks off
echo "simulating $netlist in Poppy, log in $out/xcheck.log"
start=$(date +%s)
status=0
timeout "$limit_s" poppy sim -f "$out/files.f" --top xcheck_tb -nospecify --seed 1 \
  --threads "$threads" --build-threads "$threads" > "$out/xcheck.log" 2>&1 || status=$?
echo "simulation ended with exit $status after $(( $(date +%s) - start )) s"

# Report
grep -E '^(phase|unknown|problem)' "$out/xcheck.log" | head -60 || true
sed -n '/^    output     clock/,/XCHECK /p' "$out/xcheck.log"
if [ "$status" -eq 124 ]; then
  echo "FAIL: the simulation passed its limit of $limit_s s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
  grep -m 10 -i -E 'error|fail' "$out/xcheck.log" || tail -20 "$out/xcheck.log"
  echo "FAIL: four-state check on $netlist"
  exit 1
fi
echo "PASS: four-state check on $netlist"
