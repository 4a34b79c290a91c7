#!/bin/bash
# Two-cycle frame sync against the bench
# Usage: tests/grade/frame_sync/run.sh [bad]

set -euo pipefail
cd "$(dirname "$0")/../../.."

target=${1:-good}
src=${FRAME_SYNC_SRC:-build/eco_1g2/src}
out=${FRAME_SYNC_BUILD:-build/frame_sync}/$target
for file in "$src/design.json" "$src/tb/mezz_enc_tb.sv" "$src/rtl_1g2/enc_pix_in.sv"; do
  [ -s "$file" ] || { echo "FAIL could not run: $file not found (make grade-eco-sources writes it)"; exit 1; }
done
grep -q 'frame_sync_held' "$src/rtl_1g2/enc_pix_in.sv" || { echo "FAIL could not run: $src holds no release 2.1 RTL"; exit 1; }
grep -q 'report_frame_sync' "$src/tb/mezz_enc_tb.sv" || { echo "FAIL could not run: $src holds no release 2.1 bench"; exit 1; }
case "$target" in
  good|bad) ;;
  *) echo "FAIL unknown target $target"; exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$out"

# Copy the sources of one design into $out/NAME: RTL folder, bench folder
copy() {
  local name=$1 rtl=$2 bench=$3
  mkdir -p "$out/$name/src"
  cp -r "$rtl" "$out/$name/src/rtl_1g2"
  cp -r "$bench" "$out/$name/src/tb"
  cp "$src/design.json" "$out/$name/src/design.json"
}

# Build the bench on a copy and run the runs whose names hold FILTER
bench() {
  local name=$1 filter=$2
  python3 flow/eco_design.py "$out/$name/src/design.json" "$out/$name/design.json" > /dev/null
  DESIGN_JSON="$out/$name/design.json" TB_BUILD="$out/$name" TB_JOBS=${BENCH_JOBS:-4} tb/run.sh "$filter" > "$out/$name.bench.log" 2>&1 || true
  cat "$out/$name.bench.log"
}

# Run a run of design.json again on a built bench, with more plusargs, into $out/LABEL/logs
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$src/design.json")
rerun() {
  local name=$1 run=$2 label=$3 args
  shift 3
  args=$(python3 -c 'import json, sys; print(next(a for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if a.split()[0] == "+test=" + sys.argv[2]))' "$src/design.json" "$run")
  mkdir -p "$out/$label/logs"
  "$out/$name/obj/bench" +verilator+seed+1 $args "$@" +period_ns="$period" > "$out/$label/logs/test=$run.log" 2>&1 || true
}

status=0
log_of() { ls "$out/$1/logs/"*"$2"*.log; }

# A run that must pass
must_pass() {
  local name=$1 run=$2 log
  log=$(log_of "$name" "$run")
  if grep -q '^BENCH PASS' "$log"; then echo "pass  $name: run $run passes as it must"
  else echo "FAIL  $name: run $run must pass ($log)"; grep -m 3 -e '^ERROR' -e '%Error' "$log" || true; status=1; fi
}

# A run that must fail with a message
must_fail() {
  local name=$1 run=$2 message=$3 log
  log=$(log_of "$name" "$run")
  if grep -q '^BENCH PASS' "$log"; then echo "FAIL  $name: run $run passed, but must fail ($log)"; status=1
  elif grep -q -e "$message" "$log"; then echo "pass  $name: run $run fails as it must"; grep -m 1 -e "$message" "$log" | sed 's/^/      /'
  else echo "FAIL  $name: run $run failed without the expected message ($log)"; grep -m 3 -e '^ERROR' -e '%Error' "$log" || true; status=1; fi
}

if [ "$target" = good ]; then
  # Run every run on the patched grade
  echo "patched grade: every run must pass"
  copy grade "$src/rtl_1g2" "$src/tb"
  bench grade ""
  for run in workload budget_min budget_max truncate gaps odd_frames commit_b2b regs reset_core reset_fabric reset_both reset_sweep; do
    must_pass grade "test=$run"
  done
  grep -h -e '^  frame_sync: [0-9]' -e 'half-rate' -e 'R0, R1 and R2' "$(log_of grade test=regs)" "$(log_of grade test=reset_sweep)" | sed 's/^ */      /'
else
  # Make the four copies
  # Release 2.0's RTL, the patched RTL with its two faults behind plusargs,
  # release 2.0's bench with its reads held back, and release 2.1's bench
  # with its reads held back and its new stimulus taken out.
  copy release_2_0 rtl_1g2 "$src/tb"
  copy faults "$src/rtl_1g2" "$src/tb"
  python3 tests/grade/frame_sync/bad_copy.py "$out/faults/src/rtl_1g2"
  mkdir -p "$out/old_bench"
  cp -r tb "$out/old_bench/tb"
  patch -s -p1 --no-backup-if-mismatch -d "$out/old_bench" < eco/bench.patch
  python3 tests/grade/frame_sync/bench_copy.py "$out/old_bench/tb" late_reads
  copy late_old rtl_1g2 "$out/old_bench/tb"
  copy bench_faults "$src/rtl_1g2" "$src/tb"
  python3 tests/grade/frame_sync/bench_copy.py "$out/bench_faults/src/tb" late_reads close_starts reset_sof

  # Build the four benches side by side, two threads each
  echo "building four benches side by side"
  BENCH_JOBS=2
  for name in release_2_0 faults late_old bench_faults; do
    bench "$name" budget_min > /dev/null &
  done
  wait

  # Release 2.0: one-cycle frame_sync and revision 2
  echo "release 2.0 RTL: run budget_min must fail on frame_sync"
  must_fail release_2_0 test=budget_min "frame_sync=0 at core edge [0-9]*, expected 1"
  must_fail release_2_0 test=budget_min "ID reads 4d45..02"
  must_fail release_2_0 test=budget_min "half-rate receivers: frame start at core edge [0-9]* gives pulses"

  # Hold of three cycles, and a hold register without reset
  echo "frame_sync held three cycles: run budget_min must fail"
  echo "hold register without reset: run reset_sweep must fail at a pix_sof at R1 or R2"
  must_pass faults test=budget_min
  rerun faults budget_min hold_three +hold_three
  must_fail hold_three test=budget_min "frame_sync=1 at core edge [0-9]*, expected 0"
  rerun faults reset_sweep hold_no_reset +hold_no_reset
  must_fail hold_no_reset test=reset_sweep "frame_sync=1 at core edge [0-9]*, expected 0 (.*reset edge 4)"
  must_fail hold_no_reset test=reset_sweep "pix_sof at R[12] of a core reset gives [0-9]* samples of frame_sync at 1"

  # Reads across slice ends held back until the last word: the old bench passes the case, the new one fails
  echo "reads across slice ends that start too late: run budget_min must pass on release 2.0's bench and fail on release 2.1's"
  must_pass late_old test=budget_min
  grep -h 'slice ends' "$(log_of late_old test=budget_min)" | sed 's/^ */      /'

  # The same in release 2.1's bench, with the new stimulus taken out of regs and reset_sweep
  echo "release 2.1's bench without its new stimulus: runs regs and reset_sweep must fail"
  rerun bench_faults regs bench_faults
  rerun bench_faults reset_sweep bench_faults
  must_fail bench_faults test=budget_min "none of the [0-9]* slice ends without a register event due was read across"
  must_fail bench_faults test=regs "no accepted pix_sof 1 cycles after the one before"
  must_fail bench_faults test=regs "the half-rate receivers were not checked on the starts after gaps of 4 and 5"
  must_fail bench_faults test=reset_sweep "no core reset in a DROPPED clear met a pix_sof at R0"
fi

[ "$status" -eq 0 ] && echo "FRAME SYNC PASS: every copy gave the expected verdict" || echo "FRAME SYNC FAIL: some verdicts were not as expected"
exit "$status"
