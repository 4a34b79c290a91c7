#!/bin/bash
# Count synchronizer test in Verilator

set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-build/eco/src/rtl}
out=${2:-build/count_sync}
seed=${COUNT_SYNC_SEED:-1}
jobs=${COUNT_SYNC_JOBS:-4}
limit_s=${COUNT_SYNC_LIMIT_S:-300}
mkdir -p "$out"
[ -s "$rtl/enc_count_sync.sv" ] || { echo "FAIL could not run: $rtl/enc_count_sync.sv not found"; exit 1; }

# Build
echo "building the test of $rtl/enc_count_sync.sv in $out/obj"
start=$(date +%s)
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-TIMESCALEMOD -j "$jobs" --top-module count_sync_tb \
  --Mdir "$out/obj" -o count_sync_tb "$rtl/enc_count_sync.sv" tests/count_sync/count_sync_tb.sv \
  > "$out/build.log" 2>&1 || { grep -m 20 '%Error' "$out/build.log"; echo "FAIL could not run: the build failed, see $out/build.log"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Run, showing progress
start=$(date +%s)
set +e
timeout "$limit_s" "$out/obj/count_sync_tb" +verilator+seed+"$seed" 2>&1 | tee "$out/count_sync.log" \
  | grep --line-buffered -E '^(phase|FAIL|further|hclk|first-stage|values|longest)'
status=${PIPESTATUS[0]}
set -e
echo "simulation ended with exit $status after $(( $(date +%s) - start )) s, log in $out/count_sync.log"

# Verdict
if [ "$status" -eq 124 ]; then
  echo "FAIL could not run: the simulation passed its limit of $limit_s s"
  exit 1
fi
verdict=$(grep '^COUNT_SYNC ' "$out/count_sync.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "COUNT_SYNC PASS" ]; then
  [ -n "$verdict" ] || echo "FAIL could not run: the simulation gave no verdict"
  echo "FAIL: count synchronizer test of $rtl/enc_count_sync.sv"
  echo "${verdict:-COUNT_SYNC FAIL}"
  exit 1
fi
echo "PASS: count synchronizer test of $rtl/enc_count_sync.sv"
echo "$verdict"
