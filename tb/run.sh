#!/bin/bash
# Testbench runs in Verilator

set -euo pipefail
cd "$(dirname "$0")/.."

out=${TB_BUILD:-build/tb}
design=${DESIGN_JSON:-design.json}
jobs=${TB_JOBS:-4}
only=${1:-}
mkdir -p "$out/logs"

# Take the files and runs from design.json
mapfile -t files < <(python3 -c 'import json; d = json.load(open("'"$design"'")); print("\n".join(d["files"] + d["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; d = json.load(open("'"$design"'")); print("\n".join(d["bench"]["plusargs"]))')
period=$(python3 -c 'import json; d = json.load(open("'"$design"'")); print(d["clocks"][0]["period_ns"])')

# Build once
echo "building the testbench in $out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  --assert --x-initial unique --x-assign unique -j "$jobs" --top-module mezz_enc_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o bench \
  sim/cells/*.sv "${files[@]}" > "$out/build.log" 2>&1 || { grep -m 20 '%Error' "$out/build.log"; exit 1; }

# Run each entry, up to $jobs at a time
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  [ -n "$only" ] && [[ "$name" != *"$only"* ]] && continue
  (
    "$out/obj/bench" +verilator+seed+1 $args +period_ns="$period" > "$out/logs/$name.log" 2>&1 || true
  ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.2; done
done
wait

# Report
passed=0
failed=0
total=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  [ -n "$only" ] && [[ "$name" != *"$only"* ]] && continue
  log="$out/logs/$name.log"
  cpu=$(grep -o 'cpu [0-9.]* s' "$log" | awk '{print $2}')
  total=$(echo "$total + ${cpu:-0}" | bc)
  verdict=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | grep -v '^$' | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-72s pass  %6s s\n' "$name" "${cpu:-?}"
  else
    failed=$((failed + 1))
    printf '%-72s FAIL  %6s s  (%s)\n' "$name" "${cpu:-?}" "$log"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
done
echo "cpu time of all runs: $total s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
