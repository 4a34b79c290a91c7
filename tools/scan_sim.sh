#!/bin/bash
# Scan shift simulation in Poppy

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
chains=${2:?chain list}
out=${3:?output folder}
limit_s=${SCAN_SIM_LIMIT_S:-1200}
threads=${SIM_THREADS:-4}
mkdir -p "$out"

for file in "$netlist" "$chains"; do
  [ -s "$file" ] || { echo "FAIL: $file not found"; exit 1; }
done

# Prepare the cell models and chain parameters
python3 tests/netlist/cell_models.py "$netlist" "$out/cells" --skip fakeram7_256x256 fakeram7_64x256
python3 tests/scan/chain_params.py "$chains" "$netlist" "$out/scan_chains.svh"
printf '%s\n' "$out/cells/kit_cells.v" tests/scan/macro_stubs.sv "$netlist" tests/scan/scan_shift_tb.sv > "$out/files.f"

# Simulate from X with the specify blocks off
echo "simulating $netlist in Poppy, log in $out/scan_sim.log"
start=$(date +%s)
status=0
timeout "$limit_s" poppy sim -f "$out/files.f" -I "$out" --top scan_shift_tb -nospecify --seed 1 \
  --threads "$threads" --build-threads "$threads" > "$out/scan_sim.log" 2>&1 || status=$?
echo "simulation ended with exit $status after $(( $(date +%s) - start )) s"

# Report
sed -n '/^chain     clock/,/SCAN /p' "$out/scan_sim.log"
if [ "$status" -eq 124 ]; then
  echo "FAIL: the simulation passed its limit of $limit_s s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$out/scan_sim.log"; then
  grep -m 10 -i -E 'error|fail' "$out/scan_sim.log" || tail -20 "$out/scan_sim.log"
  echo "FAIL: scan shift on $netlist"
  exit 1
fi
echo "PASS: scan shift on $netlist"
