#!/bin/bash
# Transform chain test against release 1.1 in Verilator
# Usage: tests/grade/dct/run.sh [bad]

set -euo pipefail
cd "$(dirname "$0")/../../.."

target=${1:-good}
rtl=${DCT_RTL:-rtl_1g2}
release=${DCT_RELEASE_RTL:-build/eco/src/rtl}
out=${DCT_BUILD:-build/grade_dct}
seed=${DCT_SEED:-1}
limit_s=${DCT_LIMIT_S:-60}
modules="enc_pix_in enc_dct_row enc_dct_transpose enc_dct_col"
mkdir -p "$out"

for name in $modules enc_clock_gate; do
  for folder in "$rtl" "$release"; do
    [ -s "$folder/$name.sv" ] || { echo "FAIL could not run: $folder/$name.sv not found (make eco-sources writes $release)"; exit 1; }
  done
done

# Rename the release modules and the chain around them
echo "copying release 1.1 from $release into $out/release"
mkdir -p "$out/release"
for name in $modules; do
  sed -E 's/\b(enc_pix_in|enc_dct_row|enc_dct_transpose|enc_dct_col)\b/\1_release/g' "$release/$name.sv" \
    > "$out/release/$name.sv"
done
sed -E 's/\b(dct_chain|enc_pix_in|enc_dct_row|enc_dct_transpose|enc_dct_col)\b/\1_release/g' tests/grade/dct/dct_chain.sv \
  > "$out/release/dct_chain.sv"

# Build one bench from the given transform files
build() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "building $name in $out/$name"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique -j 4 --top-module dct_tb --Mdir "$out/$name" -o dct_tb \
    sim/cells/ICGx1_ASAP7_75t_R.sv "$rtl"/enc_clock_gate.sv "$@" "$out"/release/*.sv \
    tests/grade/dct/dct_chain.sv tests/grade/dct/dct_tb.sv \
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
  timeout "$limit_s" "$out/$name/dct_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" "$@" 2>&1 \
    | tee "$log" | grep --line-buffered -E '^(cycle|comparing|FAIL|PASS|[0-9]+ coefficients)' >&2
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

new_files=()
for name in $modules; do
  new_files+=("$rtl/$name.sv")
done

case "$target" in
  good)
    build bench "${new_files[@]}"
    verdict=$(run bench)
    if [ "$verdict" != PASS ]; then
      echo "FAIL: the transform chain differs from release 1.1 ($verdict)"
      exit 1
    fi
    echo "PASS: the transform chain matches release 1.1, coefficients 3 cycles later"
    ;;
  bad)
    # Compare with a wrong offset, then without the carry of a pair with two negative products
    build bench "${new_files[@]}"
    offset_verdict=$(run bench +dct_offset=4)
    sed 's/ + 28'"'"'(\$signed({1'"'"'b0, pair_short}))//' "$rtl/enc_dct_col.sv" > "$out/enc_dct_col.sv"
    if cmp -s "$rtl/enc_dct_col.sv" "$out/enc_dct_col.sv"; then
      echo "FAIL could not run: the carry of a negative pair was not found in $rtl/enc_dct_col.sv"
      exit 1
    fi
    build short_pair "$rtl/enc_pix_in.sv" "$rtl/enc_dct_row.sv" "$rtl/enc_dct_transpose.sv" "$out/enc_dct_col.sv"
    short_verdict=$(run short_pair)
    echo "wrong offset: $offset_verdict, pair carry left out: $short_verdict"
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
