#!/bin/bash
# Slice count faults against the bench
# Usage: tests/grade/latency/bad.sh

set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${PROBE_BUILD:-build/latency_probe}/bad
bench=build/eco/src/tb
late=${CLEAR_LATE:-10}
early=${COUNT_EARLY:-12}
[ -s "$bench/mezz_enc_tb.sv" ] || { echo "FAIL could not run: $bench/mezz_enc_tb.sv not found (make eco-sources writes it)"; exit 1; }
rm -rf "$out"
mkdir -p "$out/src" "$out/logs"

# Copy the grade's RTL with both faults behind plusargs
cp rtl_1g2/*.sv "$out/src/"
python3 tests/grade/latency/bad_copy.py "$out/src"

# Build the bench on the copy and on the grade itself
build() {
  local rtl=$1 obj=$2 files
  files=$(python3 -c 'import json, sys; d = json.load(open("design_1g2.json")); print(" ".join(sys.argv[1] + "/" + f.split("/")[-1] for f in d["files"]))' "$rtl")
  echo "building the bench on $rtl in $obj"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
    --assert --x-initial unique --x-assign unique -j 4 --top-module mezz_enc_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$obj" -o bench sim/cells/*.sv $files "$bench/mezz_enc_tb_pkg.sv" "$bench/fakeram7_256x256.sv" \
    "$bench/fakeram7_64x256.sv" "$bench/mezz_enc_tb.sv" > "$obj.log" 2>&1 || { grep -m 10 '%Error' "$obj.log"; exit 1; }
}
build "$out/src" "$out/bad"
build rtl_1g2 "$out/grade"

# Run one case and compare its verdict with the expected one
period=$(python3 -c 'import json; print(json.load(open("design_1g2.json"))["clocks"][0]["period_ns"])')
reset_core="+test=reset_core +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
status=0
expect() {
  local name=$1 design=$2 run=$3 verdict=$4 message=$5
  shift 5
  local log="$out/logs/$name.log"
  "$out/$design/bench" +verilator+seed+1 $run "$@" +period_ns="$period" > "$log" 2>&1 || true
  if [ "$verdict" = pass ]; then
    if grep -q '^BENCH PASS' "$log"; then echo "pass  $name: passes as it must"
    else echo "FAIL  $name: must pass ($log)"; grep -m 3 -e '^ERROR' -e '%Error' "$log" || true; status=1; fi
  else
    if grep -q '^BENCH PASS' "$log"; then echo "FAIL  $name: run ${run%% *} passed, but must fail ($log)"; status=1
    elif grep -q -e "$message" "$log"; then echo "pass  $name: fails as it must"; grep -m 1 -e "$message" "$log" | sed 's/^/      /'
    else echo "FAIL  $name: failed without the expected message ($log)"; grep -m 3 -e '^ERROR' -e '%Error' "$log" || true; status=1; fi
  fi
}

# Grade as it stands
echo "grade: runs reset_core and workload must pass"
expect grade_reset_core grade "$reset_core" pass ""
expect grade_workload grade "+test=workload" pass ""

# Count cleared late after a core reset
# A clear up to six cycles late stays inside the bound, and from ten it leaves it at every hclk phase.
echo "clear 1 and $late core cycles late: run reset_core must pass, then fail"
expect clear_late_1 bad "$reset_core" pass "" +clear_late=1
expect "clear_late_$late" bad "$reset_core" FAIL "reads across a core reset at count [0-9]*, read [0-9]*: SLICE_COUNT reads" +clear_late="$late"

# Count changed early at a slice end
# The count takes three to four hclk cycles to reach a read, so only a longer lead shows (at every phase from 12 cycles).
echo "count 1 and $early core cycles early: run workload must pass, then fail"
expect count_early_1 bad "+test=workload" pass "" +count_early=1
expect "count_early_$early" bad "+test=workload" FAIL "reads across the end of slice [0-9]*, read [0-9]*: SLICE_COUNT reads" +count_early="$early"

[ "$status" -eq 0 ] && echo "every fault gave the expected verdict" || echo "FAIL some verdicts were not as expected"
exit "$status"
