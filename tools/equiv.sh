#!/bin/sh
# Usage: tools/equiv.sh WORK SYNTH_NETLIST STAGES PLACED_NETLIST "RTL FILES" TOP THREADS [paired|free]
set -e
work=$1
synth=$(realpath "$2")
stages=$(realpath "$3")
placed=$(realpath "$4")
rtl=$5
top=$6
threads=$7
pairing=${8:-paired}
platform=$FLOW_HOME/platforms/ihp-sg13g2
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# The scan outputs exist only once the chains are stitched, so every side loses them. Reads past the end of
# an array are x in the RTL, so the reference takes such an x as any value.
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out --threads "$threads" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl > "$work/ref.log" 2>&1
for netlist in synth placed; do
  eval source=\$$netlist
  python3 - "$source" "$work/in/$netlist.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out(?=\s*$)", "", head)
head = re.sub(r"\bscan_out,\s*", "", head)
body = re.sub(r"^(\s*)output(\s+\[8:0\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
EDIT
done
cp -r "$stages" "$work/in/stages"

common="verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 1200"

cat > "$work/rtl_synth.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
$common
mode: replace
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
coarse_cells: true
golden_x: dont_care
hints: ['in/stages']
report_json: 'rtl_synth.json'
log_file: 'rtl_synth.log'
JOB

# Cloned registers have no partner of their own, so a netlist after cloning is compared with free registers
# from both resets, as the RTL is.
if [ "$pairing" = free ]; then
  registers="mode: replace
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 4"
else
  registers=""
fi

cat > "$work/synth_placed.yaml" <<JOB
input_paths:
  - ['in/synth.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
$common
$registers
report_json: 'synth_placed.json'
log_file: 'synth_placed.log'
JOB

# The RTL is proved against the synthesized netlist, guided by the synthesis stages, and that netlist
# against the placed one, register by register.
cd "$work"
for job in rtl_synth synth_placed; do
  status=0
  eqcheck --config $job.yaml > $job.out 2>&1 || status=$?
  grep Verdict $job.out | tail -1
  if [ $status -ne 0 ]; then
    echo "equivalence: $job gives no pass (eqcheck exit $status)"
    exit 1
  fi
done
