#!/bin/bash
# Release 2.2 frame sync checks
# Usage: tests/grade/bench_2_2/run.sh [bad]

set -euo pipefail
cd "$(dirname "$0")/../../.."

target=${1:-good}
src=${BENCH_SRC:-build/lp/src}
old=${BENCH_OLD_SRC:-build/eco_1g2/src}
netlist=${BENCH_NETLIST:-build/eco_1g2/flow/10_final.v}
out=${BENCH_BUILD:-build/bench_2_2}/$target
for file in "$src/design.json" "$src/tb/mezz_enc_tb.sv" "$src/tests/netlist/xcheck_tb.sv" "$old/rtl_1g2/enc_pix_in.sv" \
            "$old/tb/mezz_enc_tb.sv" "$old/tests/netlist/xcheck_tb.sv" "$netlist"; do
  [ -s "$file" ] || { echo "FAIL could not run: $file not found (make lp-sources and make grade-eco-sources write the sources)"; exit 1; }
done
grep -q 'send_spaced_frame_starts' "$src/tb/mezz_enc_tb.sv" || { echo "FAIL could not run: $src holds no release 2.2 bench"; exit 1; }
grep -q 'pix_sof at R1' "$src/tests/netlist/xcheck_tb.sv" || { echo "FAIL could not run: $src holds no release 2.2 four-state check"; exit 1; }
grep -q 'frame_sync_held' "$old/rtl_1g2/enc_pix_in.sv" || { echo "FAIL could not run: $old holds no release 2.1 RTL"; exit 1; }
grep -q 'send_spaced_frame_starts' "$old/tb/mezz_enc_tb.sv" && { echo "FAIL could not run: $old holds a release 2.2 bench"; exit 1; }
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
  elif grep -q -e "$message" "$log"; then echo "pass  $name: run $run fails as it must"; grep -m 2 -e "$message" "$log" | sed 's/^/      /'
  else echo "FAIL  $name: run $run failed without the expected message ($log)"; grep -m 3 -e '^ERROR' -e '%Error' "$log" || true; status=1; fi
}

# Four-state check of a netlist with a check file, into $out/LABEL
xcheck() {
  local label=$1 design=$2 check=$3
  make -s xcheck NETLIST="$design" XCHECK_TB="$check" CHECKS_BUILD="$out/$label" > "$out/$label.log" 2>&1 || true
}

if [ "$target" = good ]; then
  # Run every run and the four-state check on the release 2.2 sources
  echo "release 2.2 sources in $src: every run must pass"
  copy release "$src/rtl_1g2" "$src/tb"
  bench release "" | tail -n 14
  for run in workload budget_min budget_max truncate gaps odd_frames commit_b2b regs reset_core reset_fabric reset_both reset_sweep; do
    must_pass release "test=$run"
  done
  grep -h -e 'frame_sync: gap of' -e 'half-rate starts after' "$(log_of release test=regs)" "$(log_of release test=reset_sweep)" | sed 's/^ */      /'

  echo "four-state check of $src on $netlist: must pass"
  xcheck xcheck "$netlist" "$src/tests/netlist/xcheck_tb.sv"
  grep -e '^pix_sof at R1\|^core_rst_n released after' -e '^XCHECK' "$out/xcheck/xcheck/xcheck.log" | sed 's/^/      /' || true
  if grep -q '^PASS: four-state check' "$out/xcheck.log"; then echo "pass  four-state check passes as it must"
  else echo "FAIL  four-state check must pass ($out/xcheck.log)"; status=1; fi
else
  # Make the copies
  # Release 2.1's RTL with its frame sync faults behind plusargs, under the
  # release 2.2 bench and under release 2.1's bench, and release 2.1's final
  # netlist with the input valid flop on the raw core reset.
  copy faults "$old/rtl_1g2" "$src/tb"
  python3 tests/grade/bench_2_2/bad_copy.py "$out/faults/src/rtl_1g2"
  copy faults_old "$out/faults/src/rtl_1g2" "$old/tb"
  python3 tests/grade/bench_2_2/bad_netlist.py "$netlist" "$out/input_valid_raw_reset.v"

  # Build the two benches side by side, two threads each
  echo "building two benches side by side"
  BENCH_JOBS=2
  for name in faults faults_old; do
    bench "$name" budget_min > /dev/null &
  done
  wait

  # Every fault off
  echo "faults off: runs budget_min and regs must pass on both benches"
  for name in faults faults_old; do
    rerun "$name" regs "$name"
    must_pass "$name" test=budget_min
    must_pass "$name" test=regs
  done

  # Second pulse cycle dropped at a gap of 4 at one phase
  echo "pulse cut at a gap of 4 at one phase: regs and reset_sweep must fail at either phase, release 2.1's regs sees one phase only"
  old_passed=0
  for phase in 0 1; do
    rerun faults regs "gap4_phase$phase" +gap4_phase=$phase
    rerun faults reset_sweep "gap4_phase$phase" +gap4_phase=$phase
    rerun faults_old regs "gap4_phase${phase}_old" +gap4_phase=$phase
    must_fail "gap4_phase$phase" test=regs "half-rate receivers: frame start at core edge [0-9]* gives pulses"
    must_fail "gap4_phase$phase" test=reset_sweep "half-rate receivers: frame start at core edge [0-9]* gives pulses"
    if grep -q '^BENCH PASS' "$(log_of "gap4_phase${phase}_old" test=regs)"; then
      echo "      release 2.1's bench passes regs at phase $phase"
      old_passed=$((old_passed + 1))
    else
      echo "      release 2.1's bench fails regs at phase $phase"
    fi
  done
  if [ "$old_passed" -ne 1 ]; then echo "FAIL  release 2.1's bench passed regs at $old_passed phases, 1 expected"; status=1; fi

  # frame_sync still 1 at the fourth edge of the first core reset
  echo "frame_sync at R4 of the first core reset: budget_min must fail on the release 2.2 bench and pass on release 2.1's"
  rerun faults budget_min late_first_reset +late_first_reset
  rerun faults_old budget_min late_first_reset_old +late_first_reset
  must_fail late_first_reset test=budget_min "frame_sync=1 at core edge [0-9]*, expected 0 (.*reset edge 4)"
  must_pass late_first_reset_old test=budget_min

  # The sample at R1 lost: the release 2.2 check must fail in phase 5 alone, and release 2.1's must pass
  echo "input valid flop on the raw core reset: the four-state check must fail in phase 5, release 2.1's must pass"
  xcheck xcheck_new "$out/input_valid_raw_reset.v" "$src/tests/netlist/xcheck_tb.sv" &
  xcheck xcheck_old "$out/input_valid_raw_reset.v" "$old/tests/netlist/xcheck_tb.sv" &
  wait
  new_log=$out/xcheck_new/xcheck/xcheck.log
  if grep -q '^PASS: four-state check' "$out/xcheck_new.log"; then echo "FAIL  the release 2.2 check passed the netlist ($new_log)"; status=1
  elif grep -q '^phase 5 pix_sof at R1: FAIL' "$new_log" && ! grep -q '^phase [1-4] .*: FAIL' "$new_log"; then
    echo "pass  the release 2.2 check fails in phase 5 alone"
    grep -m 3 '^problem' "$new_log" | sed 's/^/      /'
  else echo "FAIL  the release 2.2 check did not fail in phase 5 alone ($new_log)"; grep -m 3 -e '^problem' -e '^phase [0-9].*FAIL' "$new_log" || true; status=1; fi
  if grep -q '^PASS: four-state check' "$out/xcheck_old.log"; then echo "pass  release 2.1's check passes the netlist"
  else echo "FAIL  release 2.1's check must pass the netlist ($out/xcheck_old.log)"; status=1; fi
fi

[ "$status" -eq 0 ] && echo "BENCH 2.2 PASS: every copy gave the expected verdict" || echo "BENCH 2.2 FAIL: some verdicts were not as expected"
exit "$status"
