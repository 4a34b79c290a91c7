#!/bin/bash
# Bench verdicts against latency
# Usage: tests/grade/latency/run.sh [LAST_DELAY]
#
# Builds the locked bench on a copy of the grade's RTL in which search_done is
# delayed by +delay=N cycles (N from 0 to LAST_DELAY, at most 15), and runs
# test=workload and test=reset_core at each delay. The copy differs from the
# grade only in that delay, so the table shows which verdicts follow the
# latency alone.

set -euo pipefail
cd "$(dirname "$0")/../../.."

last=${1:-15}
rtl=${PROBE_RTL:-rtl_1g2}
out=${PROBE_BUILD:-build/latency_probe}
bench=build/eco/src/tb
[ -s "$bench/mezz_enc_tb.sv" ] || { echo "FAIL could not run: $bench/mezz_enc_tb.sv not found (make eco-sources writes it)"; exit 1; }
[ "$last" -le 15 ] || { echo "FAIL the delay line holds 15 cycles"; exit 1; }
rm -rf "$out"
mkdir -p "$out/src" "$out/logs"

# Delay search_done in a copy of the top level
echo "copying $rtl into $out/src with search_done behind a delay line"
cp "$rtl"/*.sv "$out/src/"
python3 - "$out/src/mezz_enc.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
port = "    .search_done(search_done),"
wire = "  logic search_done;\n"
if text.count(port) != 1 or text.count(wire) != 1:
    sys.exit("FAIL could not find the search_done wire and port in the top level")
text = text.replace(port, "    .search_done(search_done_raw),")
text = text.replace(wire, wire + """  logic search_done_raw;
  logic [15:0] done_delay;
  int probe_delay = 0;
  initial void'($value$plusargs("delay=%d", probe_delay));
  always_ff @(posedge core_clk) done_delay <= {done_delay[14:0], search_done_raw};
  assign search_done = (probe_delay == 0) ? search_done_raw : done_delay[probe_delay - 1];
""")
open(path, "w").write(text)
PY

# Build the locked bench once
files=$(python3 -c 'import json, sys; d = json.load(open("design_1g2.json")); print(" ".join(sys.argv[1] + "/src/" + f.split("/")[-1] for f in d["files"]))' "$out")
echo "building the bench in $out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  --assert --x-initial unique --x-assign unique -j 4 --top-module mezz_enc_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$out/obj" -o bench sim/cells/*.sv $files "$bench/mezz_enc_tb_pkg.sv" "$bench/fakeram7_256x256.sv" \
  "$bench/fakeram7_64x256.sv" "$bench/mezz_enc_tb.sv" > "$out/build.log" 2>&1 || { grep -m 10 '%Error' "$out/build.log"; exit 1; }

# Run both runs at each delay, eight at a time
period=$(python3 -c 'import json; print(json.load(open("design_1g2.json"))["clocks"][0]["period_ns"])')
for delay in $(seq 0 "$last"); do
  "$out/obj/bench" +verilator+seed+1 +test=workload +delay="$delay" +period_ns="$period" > "$out/logs/workload_$delay.log" 2>&1 &
  "$out/obj/bench" +verilator+seed+1 +test=reset_core +seed=4 +verilator+rand+reset+2 +verilator+seed+4 \
    +delay="$delay" +period_ns="$period" > "$out/logs/reset_core_$delay.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge 8 ]; do sleep 0.5; done
done
wait

# Print the table
verdict() { grep -q '^BENCH PASS' "$1" && echo pass || echo FAIL; }
printf '%-6s %-8s %-9s %-10s\n' delay latency workload reset_core
for delay in $(seq 0 "$last"); do
  latency=$(grep -h '^FIGURE latency_cycles' "$out/logs/workload_$delay.log" | awk '{print $3}')
  [ -n "$latency" ] || { echo "FAIL run workload at delay $delay printed no latency"; exit 1; }
  printf '%-6s %-8s %-9s %-10s\n' "$delay" "$latency" "$(verdict "$out/logs/workload_$delay.log")" "$(verdict "$out/logs/reset_core_$delay.log")"
done
