#!/bin/bash
# Lambda search test against release 1.1 in Verilator
# Usage: run.sh [good|bad]. The bad run breaks the tie rule in a copy and passes only if the test fails.

set -euo pipefail
cd "$(dirname "$0")/../../.."

mode=${1:-good}
rtl=${SEARCH_RTL:-rtl_1g2}
release=${SEARCH_RELEASE_RTL:-build/eco/src/rtl}
out=${SEARCH_TEST_BUILD:-build/search_test}/$mode
seed=${SEARCH_TEST_SEED:-1}
limit_s=${SEARCH_TEST_LIMIT_S:-60}
mkdir -p "$out/src"

for file in "$rtl/enc_lambda_search.sv" "$rtl/enc_clock_gate.sv" "$release/enc_lambda_search.sv"; do
  [ -s "$file" ] || { echo "FAIL could not run: $file not found"; exit 1; }
done

# Rename release 1.1's search
echo "copying release 1.1's search from $release"
sed -e 's/\benc_lambda_search\b/enc_lambda_search_release/g' \
  "$release/enc_lambda_search.sv" > "$out/src/enc_lambda_search_release.sv"

# Take the search under test, or let the higher candidate win a full tie
search="$rtl/enc_lambda_search.sv"
if [ "$mode" = "bad" ]; then
  search="$out/src/enc_lambda_search.sv"
  sed -e 's/split_length\[m\]\[a\] <= split_length\[m\]\[b\]/split_length[m][a] < split_length[m][b]/' \
    "$rtl/enc_lambda_search.sv" > "$search"
  if cmp -s "$rtl/enc_lambda_search.sv" "$search"; then
    echo "FAIL could not run: the tie rule was not found in $rtl/enc_lambda_search.sv"
    exit 1
  fi
  echo "testing a copy of $rtl/enc_lambda_search.sv in which the higher candidate wins a full tie"
elif [ "$mode" != "good" ]; then
  echo "FAIL could not run: unknown mode $mode"
  exit 1
fi

# Build
echo "building the search test in $out/obj"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module search_tb \
  --x-assign unique --x-initial unique --Mdir "$out/obj" -o search_tb \
  sim/cells/ICGx1_ASAP7_75t_R.sv "$rtl/enc_clock_gate.sv" "$search" "$out/src/enc_lambda_search_release.sv" \
  tests/grade/search/cost_memory.sv tests/grade/search/search_tb.sv \
  > "$out/build.log" 2>&1 || { grep -m 20 '%Error' "$out/build.log"; echo "FAIL could not run: the build failed, see $out/build.log"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Run
start=$(date +%s)
set +e
timeout "$limit_s" "$out/obj/search_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed" 2>&1 | tee "$out/search.log"
status=${PIPESTATUS[0]}
set -e
echo "simulation ended with exit $status after $(( $(date +%s) - start )) s, log in $out/search.log"
if [ "$status" -eq 124 ]; then
  echo "FAIL could not run: the simulation passed its limit of $limit_s s"
  exit 1
fi
verdict=$(grep -E '^(PASS|FAIL [0-9]+ errors)$' "$out/search.log" | tail -1 || true)
[ -n "$verdict" ] || { echo "FAIL could not run: the simulation gave no verdict"; exit 1; }

# Judge the good run by its verdict, and the bad run by a mismatch
if [ "$mode" = "good" ]; then
  if [ "$status" -ne 0 ] || [ "$verdict" != "PASS" ]; then
    echo "FAIL: search test of $search"
    exit 1
  fi
  echo "PASS: search test of $search"
  exit 0
fi
if [ "$status" -ne 0 ] && grep -q '^FAIL cycle .* result ' "$out/search.log"; then
  echo "PASS: the broken copy failed, as it must"
  exit 0
fi
echo "FAIL: the broken copy passed the search test"
exit 1
