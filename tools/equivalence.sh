#!/bin/bash
# Equivalence of a netlist against the RTL, or against another netlist
#
# With EQUIV_GOLDEN set to a netlist, that netlist is the golden in place of
# the reference from the RTL, and the synthesis stages are not used as hints.
# The checker's exit status is left in FOLDER/exit_status.
set -euo pipefail

# Arguments come from tools/tools.mk
netlist=$1
stages=$2
folder=$(realpath -m "$3")
shift 3
libs="$*"

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
golden_netlist=${EQUIV_GOLDEN:-}
if [ -n "$golden_netlist" ]; then
  echo "equivalence: golden netlist $golden_netlist"
  python3 flow/remove_ports.py "$golden_netlist" "$folder/in/golden.v" scan_out
else
  echo "equivalence: reference from $DESIGN_JSON with NUM_CAND=$NUM_CAND"
  gatesyn ref --top "$DESIGN_TOP" -G "NUM_CAND=$NUM_CAND" --remove-port scan_out \
    $(for lib in $libs; do echo --lib "$lib"; done) \
    --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $DESIGN_SOURCES > "$folder/ref.log" 2>&1 \
    || { tail -20 "$folder/ref.log"; exit 1; }
  cp -r "$stages" "$folder/in/stages"
fi
python3 flow/remove_ports.py "$netlist" "$folder/in/net.v" scan_out

liberty=$(printf "'%s', " $libs)

# Ignore taps, fill and decaps, which have no logic
physical=$( (grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]+ ' "$folder/in/net.v" || true) | sort -u | tr -d ' ' | paste -sd, | sed 's/,/, /g')
physical=${physical:-TAPCELL_ASAP7_75t_R}
if [ -n "$golden_netlist" ]; then
  # Both designs are cell netlists: no word cells, and no stages to guide
  golden_lines="input_paths:
  - ['in/golden.v']
  - ['in/net.v']"
  hint_lines=""
else
  golden_lines="input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
golden_x: free
coarse_cells: true"
  hint_lines="hints: ['in/stages']"
fi
cat > "$folder/job.yaml" <<JOB
$golden_lines
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty%, }]
mode: replace
clock: [core_clk, hclk]
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, hresetn: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
ignored_cells: [$physical]
$hint_lines
threads: $FLOW_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: 'report.json'
JOB
# Any x of the reference is a free input (golden_x: free), so no x can hide a
# difference; the findings below name each x source that the reference reports.
if [ -z "$golden_netlist" ]; then
  echo "equivalence: findings of the reference other than names in use"
  grep -v '^\(wire\|memory\|module\|file\|box\) ' "$folder/in/findings.txt" | sed 's/^/  /' | head -20 || true
fi
echo "equivalence: checking $netlist in $folder"
cd "$folder"
status=0
eqcheck --config job.yaml > check.log 2>&1 || status=$?
echo "$status" > exit_status
tail -15 check.log
if [ "$status" -ne 0 ]; then
  echo "FAIL equivalence: exit $status (only 0 passes)"
  exit 1
fi
echo "PASS equivalence: $netlist equals ${golden_netlist:-the RTL} with scan_en held at 0"
