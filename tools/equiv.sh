#!/usr/bin/env bash
# equiv.sh TOP NETLIST STAGES WORK SOURCES.., with the libraries in EQUIV_LIBERTY
set -euo pipefail
top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")
shift 4
here=$(pwd)

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# reference from the RTL, without the scan outputs, which the RTL leaves idle
lib_options=()
for lib in $EQUIV_LIBERTY; do
  lib_options+=(--lib "$lib")
done
sources=()
for source in "$@"; do
  sources+=("$here/$source")
done
gatesyn ref --top "$top" "${lib_options[@]}" -y "$here/rtl" +libext+.sv --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v "${sources[@]}" > ref.log 2>&1

# netlist copy with scan_out as an inner wire
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
start, ports = head.split('(', 1)
ports = [p.strip() for p in ports.split(',') if p.strip() != 'scan_out']
body = re.sub(r'\boutput\s*(\[[^\]]*\])?\s*scan_out\s*;', r'wire \1 scan_out;', body, count=1)
open(sys.argv[2], 'w').write(start + '(' + ',\n    '.join(ports) + ');' + body)
PY

cp -r "$stages" in/stages
liberty=$(printf "'%s', " $EQUIV_LIBERTY)
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
YAML

status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
exit $status
