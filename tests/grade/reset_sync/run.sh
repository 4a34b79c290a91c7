#!/bin/bash
# Bus reset bypass with test_mode held at 0 in its inverted term
# Usage: tests/grade/reset_sync/run.sh [good|bad]
#
# Proves that the hresetn synchronizer gives the same output when the
# bypass cell's B1 input is tied to 1 in place of !test_mode. The two
# bypass cells share one pair of stages, taken from the RTL, and the
# asynchronous clear is modelled as level-sensitive, as the flop is. With
# "bad", B1 is tied to 0, which must give a counterexample.

set -euo pipefail
cd "$(dirname "$0")/../../.."

target=${1:-good}
rtl=${RESET_SYNC_RTL:-rtl_1g2}/enc_reset_sync.sv
out=${RESET_SYNC_BUILD:-build/grade_reset_sync}/$target
cell=sim/cells/AO22x1_ASAP7_75t_R.sv
for file in "$rtl" "$cell"; do
  [ -s "$file" ] || { echo "FAIL could not run: $file not found"; exit 1; }
done
command -v yosys > /dev/null || { echo "FAIL could not run: yosys not found"; exit 1; }
case "$target" in
  good) tie="1'b1" ;;
  bad) tie="1'b0" ;;
  *) echo "FAIL unknown target $target"; exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$out"

# Add a second bypass cell with B1 tied, beside the original
echo "adding a bypass cell with B1 tied to $tie to a copy of $rtl"
python3 - "$rtl" "$out/pair.sv" "$tie" <<'PY'
import re
import sys
source, target, tie = sys.argv[1:]
text = open(source).read()
cell = re.search(r"  AO22x1_ASAP7_75t_R u_bypass \(.*?\);\n", text, re.S)
port = "  output logic rst_out_n\n"
if not cell or text.count(port) != 1 or ".B1(functional)" not in cell.group(0):
    sys.exit("FAIL could not find the bypass cell and the output port in the synchronizer")
twin = cell.group(0).replace("u_bypass", "u_tied").replace(".B1(functional)", f".B1({tie})").replace(".Y(rst_out_n)", ".Y(tied_out_n)")
text = text.replace(cell.group(0), cell.group(0) + "\n" + twin)
text = text.replace(port, "  output logic rst_out_n,\n  output logic tied_out_n\n")
open(target, "w").write(text)
PY

# Prove the outputs equal in every state the stages can hold
cat > "$out/prove.ys" <<YS
read_verilog -sv $cell $out/pair.sv
chparam -set ASYNC_ASSERT 1 enc_reset_sync
hierarchy -top enc_reset_sync
proc
flatten
async2sync
opt_clean
sat -verify -tempinduct -prove rst_out_n tied_out_n -seq 1 -show-inputs -show-regs enc_reset_sync
YS
echo "proving the outputs equal in $out"
if yosys -q -l "$out/prove.log" "$out/prove.ys" > /dev/null 2>&1; then
  result=equal
elif grep -q "model found" "$out/prove.log"; then
  result=different
else
  echo "FAIL the proof did not finish, see $out/prove.log"
  exit 1
fi
grep -E "Induction step proven|model found" "$out/prove.log" | head -2

# Judge the result against the target
if [ "$target" = good ] && [ "$result" = equal ]; then
  echo "PASS the bypass with B1 tied to 1 equals the synchronizer"
elif [ "$target" = bad ] && [ "$result" = different ]; then
  echo "PASS the copy with B1 tied to 0 differs, as it must"
else
  echo "FAIL $target copy: the outputs are $result"
  exit 1
fi
