#!/usr/bin/env bash
# equiv.sh TOP SYNTH_NETLIST STAGES LAYOUT_NETLIST WORK SOURCES.., with the libraries in EQUIV_LIBERTY and the RTL
# modules in EQUIV_LIBRARY_DIR
set -euo pipefail
top=$1
synth_netlist=$(realpath "$2")
stages=$(realpath "$3")
layout_netlist=$(realpath "$4")
work=$(realpath -m "$5")
shift 5
here=$(pwd)

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

# reference from the RTL, without the scan outputs, which the RTL leaves idle
lib_options=()
for lib in $EQUIV_LIBERTY; do
  lib_options+=(--lib "$lib")
done
sources=()
for source in "$@"; do
  sources+=("$here/$source")
done
gatesyn ref --top "$top" "${lib_options[@]}" -y "$here/$EQUIV_LIBRARY_DIR" +libext+.sv --remove-port scan_out \
  --findings "$work/rtl/in/ref.findings" -o "$work/rtl/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1
cp "$work/rtl/in/ref.v.boxes" "$work/layout/in/"
cp -r "$stages" "$work/rtl/in/stages"

# netlist copies with scan_out as an inner wire
without_scan_out() {
  "${PYTHON:-/usr/bin/python3}" - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('module ')
head, body = text[start:].split(');', 1)
name, ports = head.split('(', 1)
ports = [port.strip() for port in ports.split(',') if port.strip() != 'scan_out']
body = re.sub(r'\boutput\s*(\[[^\]]*\])?\s*scan_out\s*;', r'wire \1 scan_out;', body, count=1)
open(sys.argv[2], 'w').write(text[:start] + name + '(' + ',\n    '.join(ports) + ');' + body)
PY
}
without_scan_out "$synth_netlist" "$work/rtl/in/net.v"
cp "$work/rtl/in/net.v" "$work/layout/in/synth.v"
without_scan_out "$layout_netlist" "$work/layout/in/layout.v"

liberty=$(printf "'%s', " $EQUIV_LIBERTY)
common="verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
clock: ['clk']
constants: {scan_en: 0}
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log"

# the synthesized netlist against the RTL, guided by the stages of synthesis
cat > "$work/rtl/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
$common
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
YAML

# The layout's netlist against the synthesized one, register by register. The scan muxes give every flop a reader
# that the synthesized netlist lacks, so the rule on pulses is left to the first job.
cat > "$work/layout/job.yaml" <<YAML
input_paths:
  - ['in/synth.v', 'in/ref.v.boxes']
  - ['in/layout.v', 'in/ref.v.boxes']
$common
control_rule: off
YAML

for job in rtl layout; do
  cd "$work/$job"
  status=0
  eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
  grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out
  if [ $status -ne 0 ]; then
    exit $status
  fi
done
