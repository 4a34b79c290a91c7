#!/bin/bash
# Cost lane test against release 1.1 in Verilator

set -euo pipefail
cd "$(dirname "$0")/../../.."

mode=${1:-good}
[ "$mode" = "good" ] || [ "$mode" = "bad" ] || { echo "FAIL could not run: unknown mode $mode"; exit 1; }
rtl=${LANE_RTL:-rtl_1g2}
release=${LANE_RELEASE_RTL:-build/eco/src/rtl}
out=${LANE_TEST_BUILD:-build/lane_test}/$mode
seed=${LANE_TEST_SEED:-1}
limit_s=${LANE_TEST_LIMIT_S:-120}
mkdir -p "$out/src"

for file in "$rtl/enc_cost_lane.sv" "$rtl/enc_quant.sv" "$rtl/enc_clock_gate.sv" \
            "$release/enc_cost_lane.sv" "$release/enc_quant.sv"; do
  [ -s "$file" ] || { echo "FAIL could not run: $file not found"; exit 1; }
done

# Rename release 1.1's lane and quantizer
echo "copying release 1.1's lane from $release"
sed -e 's/\benc_cost_lane\b/release_enc_cost_lane/g' -e 's/\benc_quant\b/release_enc_quant/g' \
  "$release/enc_cost_lane.sv" > "$out/src/release_enc_cost_lane.sv"
sed -e 's/\benc_quant\b/release_enc_quant/g' "$release/enc_quant.sv" > "$out/src/release_enc_quant.sv"

# Take the lane under test, or for the bad run a copy whose DC length is not held
# The bad run passes only when the test finds the broken copy's entries wrong.
lane="$rtl/enc_cost_lane.sv"
if [ "$mode" = "bad" ]; then
  lane="$out/src/enc_cost_lane.sv"
  sed -e "s/if (level_valid\[4\] && level_dc\[4\]) begin/if (1'b1) begin/" "$rtl/enc_cost_lane.sv" > "$lane"
  if cmp -s "$rtl/enc_cost_lane.sv" "$lane"; then
    echo "FAIL could not run: the DC length hold was not found in $rtl/enc_cost_lane.sv"
    exit 1
  fi
  echo "testing a copy of $rtl/enc_cost_lane.sv whose DC length is not held"
fi

# Build
echo "building the lane test in $out/obj"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module lane_tb \
  --Mdir "$out/obj" -o lane_tb sim/cells/ICGx1_ASAP7_75t_R.sv "$rtl/enc_clock_gate.sv" "$rtl/enc_quant.sv" "$lane" \
  "$out/src/release_enc_quant.sv" "$out/src/release_enc_cost_lane.sv" tests/grade/lane/lane_tb.sv \
  > "$out/build.log" 2>&1 || { grep -m 20 '%Error' "$out/build.log"; echo "FAIL could not run: the build failed, see $out/build.log"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Run
start=$(date +%s)
set +e
timeout "$limit_s" "$out/obj/lane_tb" +verilator+seed+"$seed" +seed="$seed" 2>&1 | tee "$out/lane.log"
status=${PIPESTATUS[0]}
set -e
echo "simulation ended with exit $status after $(( $(date +%s) - start )) s, log in $out/lane.log"
if [ "$status" -eq 124 ]; then
  echo "FAIL could not run: the simulation passed its limit of $limit_s s"
  exit 1
fi
verdict=$(grep -E '^(PASS|FAIL [0-9]+ errors)' "$out/lane.log" | tail -1 || true)
[ -n "$verdict" ] || { echo "FAIL could not run: the simulation gave no verdict"; exit 1; }

# Judge the good run by its verdict, and the bad run by a mismatch
if [ "$mode" = "good" ]; then
  if [ "$status" -ne 0 ] || [ "$verdict" != "PASS" ]; then
    echo "FAIL: cost lane test of $lane"
    exit 1
  fi
  echo "PASS: cost lane test of $lane"
  exit 0
fi
if [ "$status" -ne 0 ] && grep -q '^FAIL cycle' "$out/lane.log"; then
  echo "PASS: the broken copy failed, as it must"
  exit 0
fi
echo "FAIL: the broken copy passed the lane test"
exit 1
