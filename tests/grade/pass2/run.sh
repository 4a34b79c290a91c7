#!/bin/bash
# Pass 2 and packer test against release 1.1 in Verilator

set -euo pipefail
cd "$(dirname "$0")/../../.."

target=${1:-good}
rtl=${PASS2_RTL:-rtl_1g2}
release=${PASS2_RELEASE_RTL:-build/eco/src/rtl}
out=${PASS2_BUILD:-build/grade_pass2}
seed=${PASS2_SEED:-1}
limit_s=${PASS2_LIMIT_S:-60}
mkdir -p "$out"

# Check the sources
# The release 1.1 copy comes from make eco-sources.
for file in "$rtl"/enc_pass2.sv "$rtl"/enc_packer.sv "$rtl"/enc_coef_bank.sv "$rtl"/enc_quant.sv "$release"/enc_pass2.sv \
  "$release"/enc_packer.sv "$release"/enc_coef_bank.sv "$release"/enc_quant.sv; do
  [ -s "$file" ] || { echo "FAIL could not run: $file not found"; exit 1; }
done

# Rename the release modules
echo "copying release 1.1 from $release into $out/release"
mkdir -p "$out/release"
for name in enc_pass2 enc_packer enc_coef_bank enc_quant; do
  sed -E 's/\b(enc_pass2|enc_packer|enc_coef_bank|enc_quant)\b/\1_release/g' "$release/$name.sv" > "$out/release/$name.sv"
done

# Build one bench from the given pass 2
build() {
  local name=$1
  local pass2=$2
  local start
  start=$(date +%s)
  echo "building $name in $out/$name"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module pass2_tb --Mdir "$out/$name" -o pass2_tb \
    sim/cells/ICGx1_ASAP7_75t_R.sv "$rtl"/enc_clock_gate.sv "$rtl"/enc_quant.sv "$pass2" "$rtl"/enc_packer.sv \
    "$rtl"/enc_coef_bank.sv "$out"/release/*.sv tests/grade/pass2/pass2_tb.sv \
    > "$out/$name.build.log" 2>&1 || { grep -m 20 '%Error' "$out/$name.build.log"; echo "FAIL could not run: build of $name failed"; exit 1; }
  echo "built $name in $(( $(date +%s) - start )) s"
}

# Run one bench and print its verdict line: PASS, FAIL or ERROR
run() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start
  local status
  start=$(date +%s)
  echo "running $name $*" >&2
  set +e
  timeout "$limit_s" "$out/$name/pass2_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" "$@" 2>&1 \
    | tee "$log" | grep --line-buffered -E '^(slice|comparing|FAIL|PASS|[0-9]+ fragments)' >&2
  status=${PIPESTATUS[0]}
  set -e
  echo "$name ended with exit $status after $(( $(date +%s) - start )) s, log in $log" >&2
  if [ "$status" -eq 0 ] && grep -qx 'PASS' "$log"; then
    echo PASS
  elif [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q '^FAIL: [0-9]* differences' "$log"; then
    echo FAIL
  else
    echo ERROR
  fi
}

case "$target" in
  good)
    build bench "$rtl/enc_pass2.sv"
    verdict=$(run bench)
    if [ "$verdict" != PASS ]; then
      echo "FAIL: pass 2 and packer differ from release 1.1 ($verdict)"
      exit 1
    fi
    echo "PASS: pass 2 and packer match release 1.1, fragments 2 cycles later"
    ;;
  bad)
    # Compare with a wrong offset, then with a DC code held one cycle short
    build bench "$rtl/enc_pass2.sv"
    offset_verdict=$(run bench +pass2_offset=1)
    sed 's/dc_code_held\[QUANT_CYCLES-4\]/dc_code_held[QUANT_CYCLES-5]/' "$rtl/enc_pass2.sv" > "$out/enc_pass2_short_dc.sv"
    if cmp -s "$rtl/enc_pass2.sv" "$out/enc_pass2_short_dc.sv"; then
      echo "FAIL could not run: the DC delay to break was not found in $rtl/enc_pass2.sv"
      exit 1
    fi
    build short_dc "$out/enc_pass2_short_dc.sv"
    short_verdict=$(run short_dc)
    echo "wrong offset: $offset_verdict, short DC delay: $short_verdict"
    if [ "$offset_verdict" = FAIL ] && [ "$short_verdict" = FAIL ]; then
      echo "PASS: both bad inputs failed as expected"
      exit 0
    fi
    echo "FAIL: a bad input was not caught"
    exit 1
    ;;
  *)
    echo "usage: $0 [bad]"
    exit 2
    ;;
esac
