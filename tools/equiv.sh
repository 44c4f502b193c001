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

# Scan inputs of the hardened blocks cut to 0 on both sides, because the layout puts pipeline flops before them
for block in ${EQUIV_BOXES:-}; do
  python3 - "$block" "$work/in/ref.v" "$work/in/net.v" <<'PY'
import re
import sys

block = sys.argv[1]
boxes = open(sys.argv[2] + ".boxes").read()
body = re.search(r"module\s+%s\b.*?endmodule" % re.escape(block), boxes, re.S)
width = re.search(r"input\s+\[(\d+):(\d+)\]\s+scan_in\s*;", body.group(0)) if body else None
if not width:
    sys.exit("equiv: %s has no scan_in bus among the boxes" % block)
zero = "%d'b0" % (int(width.group(1)) - int(width.group(2)) + 1)
for name in sys.argv[2:]:
    text = open(name).read()
    pattern = re.compile(r"(\b%s\s+\\?[\w.\[\]$]+\s*\((?:(?!;).)*?\.scan_in\s*\()((?:[^()]|\([^()]*\))*)(\))" % re.escape(block), re.S)
    text, cut = pattern.subn(lambda match: match.group(1) + zero + match.group(3), text)
    if not cut:
        sys.exit("equiv: no %s instance with scan_in in %s" % (block, name))
    print("equiv: cut scan_in of %d %s instances in %s" % (cut, block, name))
    open(name, "w").write(text)
PY
done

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
clock: [$(printf "'%s', " ${EQUIV_CLOCKS:-clk} | sed 's/, $//')]
$([ $(echo ${EQUIV_CLOCKS:-clk} | wc -w) -gt 1 ] && echo "control_rule: off")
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
