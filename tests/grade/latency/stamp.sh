#!/bin/bash
# Bench time stamps 124 ps apart
# Usage: tests/grade/latency/stamp.sh

set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${PROBE_BUILD:-build/latency_probe}/stamp
package=${STAMP_PACKAGE:-build/eco/src/tb/mezz_enc_tb_pkg.sv}
[ -s "$package" ] || { echo "FAIL could not run: $package not found (make eco-sources writes it)"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# Build with the bench's own flags
echo "building the stamp test in $out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  --assert --x-initial unique --x-assign unique -j 4 --top-module stamp_tb --Mdir "$out" -o stamp \
  "$package" tests/grade/latency/stamp_tb.sv > "$out/build.log" 2>&1 || { grep -m 10 '%Error' "$out/build.log"; exit 1; }

# Stamp two events 124 ps apart
"$out/stamp" | tee "$out/stamp.log" || true
grep -q '^STAMP PASS' "$out/stamp.log" || { echo "FAIL the stamps are not 124 ps apart"; exit 1; }
