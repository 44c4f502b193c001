#!/usr/bin/env bash
# Equivalence of a level's last netlist with its RTL
set -euo pipefail

# Arguments: LEVEL NETLIST STAGES WORK -- RTL..., with SYNTH_LIBS naming the libraries.
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder behind WORK with its inputs one folder below.
level=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
shift 5
sources=("$@")

echo "equiv: $level, $netlist against the RTL"
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/st"

# Reference from the RTL, without the scan outputs that only the layout drives
lib_args=()
for lib in $SYNTH_LIBS; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  echo "equiv: the reference could not be written" >&2
  exit 1
}

# Netlist without the scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
text, ports = re.subn(r"\n\s*scan_out,", "", text, count=1)
text, declared = re.subn(r"\n\s*output\s+\[\d+:0\]\s+scan_out;", "", text, count=1)
text = re.sub(r"\n\s*assign\s+scan_out\[\d+\]\s*=\s*[^;]+;", "", text)
text, loose = re.subn(r"\.(\w+)\(scan_out\[(\d+)\]\)", r".\1(scan_out_\2_removed)", text)
if loose:
    names = sorted(set(re.findall(r"scan_out_\d+_removed", text)))
    text = text.replace(";\n", ";\n" + "".join(" wire %s;\n" % name for name in names), 1)
if not ports or not declared:
    sys.exit("equiv: the netlist has no scan_out port to remove")
open(sys.argv[2], "w").write(text)
PY

# Job: the shift enable held low, one clock, registers compared one to one
liberty=$(printf "'%s', " $SYNTH_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/st']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_WALL:-2400}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Only exit 0 is a proof
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equiv: $level FAILED (exit $status, see $work/run.log)" >&2
  exit 1
fi
echo "equiv: $level passed"
