#!/bin/bash
# Testbench runs in Poppy

set -euo pipefail
cd "$(dirname "$0")/.."

out=${TB_BUILD:-build/tb}/poppy
jobs=${TB_JOBS:-4}
only=${1:-}
mkdir -p "$out"

# Take the files and runs from design.json
python3 -c 'import glob, json; d = json.load(open("design.json")); print("\n".join(sorted(glob.glob("sim/cells/*.sv")) + d["files"] + d["bench"]["files"]))' > "$out/files.f"
mapfile -t runs < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["plusargs"]))')
period=$(python3 -c 'import json; d = json.load(open("design.json")); print(d["clocks"][0]["period_ns"])')

# Reset runs start the design from a random two-state value; the others start from X
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  [ -n "$only" ] && [[ "$name" != *"$only"* ]] && continue
  seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=()
  case "$args" in
    *reset_*) start=(--two-state=random:"${seed:-1}" --two-state-module mezz_enc) ;;
  esac
  echo "running $name"
  (
    poppy sim -f "$out/files.f" --top mezz_enc_tb --seed "${seed:-1}" "${start[@]}" $args +period_ns="$period" \
      > "$out/$name.log" 2>&1
    echo "exit $?" >> "$out/$name.log"
  ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.2; done
done
wait

# Report
passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  [ -n "$only" ] && [[ "$name" != *"$only"* ]] && continue
  log="$out/$name.log"
  verdict=$(grep -v -e ': warning:' -e '^exit ' -e '^FIGURE ' -e '^$' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && grep -q '^exit 0$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "$name: pass"
  else
    failed=$((failed + 1))
    echo "$name: FAIL ($log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
