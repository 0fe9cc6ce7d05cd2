#!/bin/sh
# Usage: tools/equiv.sh WORK SYNTH_NETLIST STAGES "RTL FILES" TOP THREADS NETLIST [NETLIST ...]
#
# Proves the RTL equal to the synthesized netlist, then each layout netlist equal to the one before it,
# register by register, in the order given.
set -e
work=$1
synth=$(realpath "$2")
stages=$(realpath "$3")
rtl=$4
top=$5
threads=$6
shift 6
[ $# -ge 1 ] || { echo "equivalence: no layout netlist given"; exit 1; }
platform=$FLOW_HOME/platforms/ihp-sg13g2
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# The scan outputs exist only once the chains are stitched, so every side loses them. Reads past the end of
# an array are x in the RTL, so the reference takes such an x as any value. The reference names its
# registers as synthesis does (--names slang), so that the two pair by name.
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out --names slang --threads "$threads" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl > "$work/ref.log" 2>&1

without_scan_out() {
  python3 - "$1" "$2" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out(?=\s*$)", "", head)
head = re.sub(r"\bscan_out,\s*", "", head)
body = re.sub(r"^(\s*)output(\s+\[8:0\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
EDIT
}
without_scan_out "$synth" "$work/in/synth.v"
cp -r "$stages" "$work/in/stages"

common="verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 2400"

# The RTL against the synthesized netlist, guided by the synthesis stages.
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
jobs=rtl_synth

# Each layout netlist against the one before it, register by register.
before=synth
for netlist in "$@"; do
  name=$(basename "$netlist" .v)
  without_scan_out "$(realpath "$netlist")" "$work/in/$name.v"
  cat > "$work/${before}_$name.yaml" <<JOB
input_paths:
  - ['in/$before.v', 'in/ref.v.boxes']
  - ['in/$name.v', 'in/ref.v.boxes']
$common
report_json: '${before}_$name.json'
log_file: '${before}_$name.log'
JOB
  jobs="$jobs ${before}_$name"
  before=$name
done

# Every job runs, and the script fails if any of them gives no pass.
cd "$work"
failed=""
for job in $jobs; do
  status=0
  eqcheck --config $job.yaml > $job.out 2>&1 || status=$?
  echo "$job: $(grep Verdict $job.out | tail -1 | sed 's/.*Verdict: //' | cut -c1-160)"
  if [ $status -ne 0 ]; then
    echo "equivalence: $job gives no pass (eqcheck exit $status)"
    failed="$failed $job"
  fi
done
[ -z "$failed" ] || { echo "equivalence: no pass for$failed"; exit 1; }
