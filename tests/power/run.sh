#!/bin/bash
# Bank activity probe in Verilator

set -euo pipefail
cd "$(dirname "$0")/../.."

tree=${1:-build/lp/src}
out=${2:-build/power_probe/$(basename "$(dirname "$tree")")}
table=${PROBE_TABLE:-tests/power/banks.txt}
jobs=${PROBE_JOBS:-4}
limit_s=${PROBE_LIMIT_S:-600}
mkdir -p "$out"
[ -s "$tree/design.json" ] || { echo "FAIL could not run: $tree/design.json not found"; exit 1; }

# Write the probe from the table and the tree's RTL
python3 tests/power/bank_probe.py "$tree" "$table" "$out/bank_probe.sv"

# Build the bench with the probe beside it, as the bench script does
mapfile -t files < <(python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1] + "/design.json")); print("\n".join(os.path.join(sys.argv[1], f) for f in d["files"] + d["bench"]["files"]))' "$tree")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1] + "/design.json"))["clocks"][0]["period_ns"])' "$tree")
echo "building the bench of $tree with the probe in $out/obj"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  --assert --x-initial unique --x-assign unique -j "$jobs" --top-module mezz_enc_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o bench \
  sim/cells/*.sv "${files[@]}" "$out/bank_probe.sv" > "$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; echo "FAIL could not run: the build failed, see $out/build.log"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Run the workload
echo "running test=workload"
start=$(date +%s)
set +e
timeout "$limit_s" "$out/obj/bench" +verilator+seed+1 +test=workload +period_ns="$period" > "$out/workload.log" 2>&1
status=$?
set -e
echo "run ended with exit $status after $(( $(date +%s) - start )) s, log in $out/workload.log"
if [ "$status" -eq 124 ]; then
  echo "FAIL could not run: the run passed its limit of $limit_s s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$out/workload.log"; then
  echo "FAIL the workload run did not pass, see $out/workload.log"
  exit 1
fi

# Print the table
cycles=$(grep '^PROBE cycles ' "$out/workload.log" | awk '{print $3}')
banks=$(grep -c '^PROBE ' "$out/workload.log" || true)
expected=$(grep -v '^#' "$table" | grep -c '[^[:space:]]' || true)
if [ -z "$cycles" ] || [ "$cycles" -eq 0 ] || [ "$banks" -ne $((expected + 1)) ]; then
  echo "FAIL the probe printed $((banks - 1)) of $expected banks over ${cycles:-no} cycles"
  exit 1
fi
{
  echo "Bank activity of $tree in test=workload over $cycles core_clk cycles"
  printf '%-64s %6s %6s %6s  %s\n' bank bits data clock gate
  grep '^PROBE ' "$out/workload.log" | grep -v '^PROBE cycles ' | sed 's/^PROBE //' \
    | awk '{ printf "%-64s %6s %6s %6s  %s\n", $1, $2, $3, $4, $5 }'
} | tee "$out/banks.txt"
echo "PASS: bank activity of $tree, $expected banks, table in $out/banks.txt"
