#!/bin/bash
# Lockstep of release 2.2 against release 2.1.1
# Usage: tests/lockstep/run.sh [bad | bad-bench]

set -euo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-good}
out=${LOCKSTEP_BUILD:-build/lp/lockstep}
design=${LOCKSTEP_DESIGN:-build/lp/design.json}
reference=${LOCKSTEP_REFERENCE:-build/mend_1g2/design.json}
jobs=${LOCKSTEP_JOBS:-4}
bad_copies=${LOCKSTEP_BAD:-stuck_enable late_enable}
run_limit=${LOCKSTEP_RUN_SECONDS:-1200}
case "$mode" in
  good|bad|bad-bench) ;;
  *) echo "FAIL unknown mode $mode"; exit 1 ;;
esac
for file in "$design" "$reference"; do
  [ -s "$file" ] || { echo "FAIL could not run: $file not found (make lp-sources and make grade-eco-sources write it)"; exit 1; }
done
start_time=$(date +%s)

# Read the file lists and runs of a design file
field() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(eval(sys.argv[2])))' "$1" "$2"
}
mapfile -t design_files < <(field "$design" 'd["files"]')
mapfile -t bench_files < <(field "$design" 'd["bench"]["files"]')
mapfile -t reference_files < <(field "$reference" 'd["files"]')
mapfile -t runs < <(field "$design" 'd["bench"]["plusargs"]')
period=$(field "$design" '[str(d["clocks"][0]["period_ns"])]')
[ "${#runs[@]}" -gt 0 ] || { echo "FAIL could not run: $design lists no bench runs"; exit 1; }

# Copy the sources, since another make may rewrite them during the runs
rm -rf "$out/src_$mode"
mkdir -p "$out/src_$mode/design" "$out/src_$mode/tb"
cp "${design_files[@]}" "$out/src_$mode/design/"
cp "${bench_files[@]}" "$out/src_$mode/tb/"
python3 tests/lockstep/rename_modules.py release_2_1_ "$out/src_$mode/release_2_1" "${reference_files[@]}"
design_copy=()
for file in "${design_files[@]}"; do design_copy+=("$out/src_$mode/design/$(basename "$file")"); done
bench_copy=()
for file in "${bench_files[@]}"; do bench_copy+=("$out/src_$mode/tb/$(basename "$file")"); done
reference_copy=()
for file in "${reference_files[@]}"; do reference_copy+=("$out/src_$mode/release_2_1/release_2_1_$(basename "$file")"); done

# Build the bench with the check bound into mezz_enc: NAME RTL_DIR [JOBS]
build() {
  local name=$1 rtl=$2 threads=${3:-$jobs} files=()
  for file in "${design_copy[@]}"; do files+=("$rtl/$(basename "$file")"); done
  rm -rf "$out/$name/obj"
  mkdir -p "$out/$name"
  echo "building $name in $out/$name/obj"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
    --assert --x-initial unique --x-assign unique -j "$threads" --top-module mezz_enc_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/$name/obj" -o bench \
    sim/cells/*.sv "${files[@]}" "${reference_copy[@]}" tests/lockstep/mezz_enc_lockstep.sv "${bench_copy[@]}" \
    > "$out/$name/build.log" 2>&1 || { grep -m 20 '%Error' "$out/$name/build.log"; echo "FAIL could not run: $name did not build"; return 1; }
}

# Run every bench run on a build, up to $jobs at a time: NAME
run_name() { echo "$1" | sed 's/^+//; s/ +/,/g'; }
run_all() {
  local name=$1 args
  rm -rf "$out/$name/logs"
  mkdir -p "$out/$name/logs"
  echo "running ${#runs[@]} runs of $name, $jobs at a time"
  for args in "${runs[@]}"; do
    (
      timeout "$run_limit" "$out/$name/obj/bench" +verilator+seed+1 $args +period_ns="$period" \
        > "$out/$name/logs/$(run_name "$args").log" 2>&1 || true
    ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.2; done
  done
  wait
}

# Verdicts of one log: bench, lockstep and the edges compared
bench_verdict() {
  if grep -q '^BENCH PASS' "$1" && ! grep -q -e '^BENCH FAIL' -e '%Error' "$1"; then echo pass
  elif grep -q -e '^BENCH FAIL' -e '%Error' "$1"; then echo FAIL
  else echo none; fi
}
lockstep_verdict() {
  if grep -q '^LOCKSTEP PASS' "$1"; then echo pass
  elif grep -q '^LOCKSTEP FAIL' "$1"; then echo FAIL
  else echo none; fi
}
edges() {
  grep -o '[0-9]* core_clk and [0-9]* hclk edges compared, hrdata left out at [0-9]*' "$1" | awk '{print $1, $4, $NF}' \
    || echo "- - -"
}
cpu() { grep -o 'cpu [0-9.]* s' "$1" | awk '{print $2}' || echo "-"; }

status=0
if [ "$mode" = good ]; then
  # Release 2.2 against release 2.1.1 in every run
  build good "$out/src_$mode/design" || exit 1
  run_all good
  printf '%-72s %-6s %-9s %10s %8s %11s %8s\n' run bench lockstep core_clk hclk hrdata_out cpu_s
  for args in "${runs[@]}"; do
    log="$out/good/logs/$(run_name "$args").log"
    read -r core bus left < <(edges "$log")
    printf '%-72s %-6s %-9s %10s %8s %11s %8s\n' "$(run_name "$args")" "$(bench_verdict "$log")" "$(lockstep_verdict "$log")" \
      "$core" "$bus" "$left" "$(cpu "$log")"
    if [ "$(bench_verdict "$log")" != pass ] || [ "$(lockstep_verdict "$log")" != pass ]; then
      status=1
      grep -m 3 -e '^LOCKSTEP' -e '^ERROR' -e '%Error' "$log" | sed 's/^/    /' || true
    fi
  done
  echo "wall time $(( $(date +%s) - start_time )) s on $jobs jobs"
  [ "$status" -eq 0 ] && echo "LOCKSTEP PASS: release 2.2 equals release 2.1.1 at every compared edge of every run" \
    || echo "LOCKSTEP FAIL: a run failed or did not finish"
  exit "$status"
fi

# Make each bad copy of release 2.2
for copy in $bad_copies; do
  mkdir -p "$out/bad_$copy"
  rm -rf "$out/bad_$copy/rtl"
  cp -r "$out/src_$mode/design" "$out/bad_$copy/rtl"
  python3 tests/lockstep/bad_copy.py "$copy" "$out/bad_$copy/rtl" || { echo "FAIL could not run: bad copy $copy"; exit 1; }
done

if [ "$mode" = bad-bench ]; then
  # The locked bench alone on each bad copy, two copies side by side
  for copy in $bad_copies; do
    python3 - "$design" "$out/bad_$copy" "$out/src_$mode/tb" <<'EOF_PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
folder, bench = sys.argv[2], sys.argv[3]
design["files"] = [os.path.join(folder, "rtl", os.path.basename(name)) for name in design["files"]]
design["bench"]["files"] = [os.path.join(bench, os.path.basename(name)) for name in design["bench"]["files"]]
json.dump(design, open(os.path.join(folder, "design.json"), "w"), indent=2)
EOF_PY
    echo "running the locked bench on $copy"
    DESIGN_JSON="$out/bad_$copy/design.json" TB_BUILD="$out/bad_$copy/bench" TB_JOBS=$(( jobs > 1 ? jobs / 2 : 1 )) tb/run.sh \
      > "$out/bad_$copy/bench.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do sleep 1; done
  done
  wait
  for copy in $bad_copies; do
    echo "locked bench on $copy"
    grep -e ' pass ' -e ' FAIL ' -e 'passed' "$out/bad_$copy/bench.log" || { echo "FAIL could not run: the bench on $copy"; status=1; }
    for log in "$out/bad_$copy/bench/logs/"*.log; do
      grep -m 1 '^ERROR' "$log" | sed "s/^/    $(basename "$log" .log): /" || true
    done
  done
  echo "wall time $(( $(date +%s) - start_time )) s on $jobs jobs"
  exit "$status"
fi

# Build the bad copies two at a time, sharing the jobs
threads=$(( jobs > 1 ? jobs / 2 : 1 ))
for copy in $bad_copies; do
  build "bad_$copy" "$out/bad_$copy/rtl" "$threads" &
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do sleep 1; done
done
wait
for copy in $bad_copies; do
  [ -x "$out/bad_$copy/obj/bench" ] || { echo "FAIL could not run: bad copy $copy did not build"; exit 1; }
done

# Each bad copy must fail the lockstep in at least one run
for copy in $bad_copies; do
  run_all "bad_$copy"
  caught=0
  for args in "${runs[@]}"; do
    log="$out/bad_$copy/logs/$(run_name "$args").log"
    verdict=$(lockstep_verdict "$log")
    if [ "$verdict" = FAIL ] && grep -q '^LOCKSTEP MISMATCH' "$log"; then
      caught=$((caught + 1))
      echo "caught  $copy in run $(run_name "$args")"
      grep -m 3 '^LOCKSTEP MISMATCH' "$log" | sed 's/^/    /'
    elif [ "$verdict" = pass ]; then
      echo "missed  $copy in run $(run_name "$args"): $(grep '^LOCKSTEP PASS' "$log")"
    else
      echo "FAIL could not run: $copy in run $(run_name "$args") ended without a lockstep verdict ($log)"
      status=1
    fi
  done
  if [ "$caught" -eq 0 ]; then
    echo "FAIL bad copy $copy passed every run"
    status=1
  else
    echo "pass  bad copy $copy was caught in $caught of ${#runs[@]} runs"
  fi
done
echo "wall time $(( $(date +%s) - start_time )) s on $jobs jobs"
[ "$status" -eq 0 ] && echo "LOCKSTEP BAD PASS: every bad copy failed the lockstep" \
  || echo "LOCKSTEP BAD FAIL: a bad copy passed or did not run"
exit "$status"
