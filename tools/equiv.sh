#!/bin/bash
# Equivalence of a laid-out netlist with the RTL
#
# Usage: tools/equiv.sh WORK NETLIST STAGES "LIBERTY..." RTL...
# NETLIST is the copy without scan outputs; STAGES is the folder that synthesis
# wrote with --stages, used as hints.
set -euo pipefail

SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}
THREADS=${THREADS:-8}
TOP=${TOP:-galingale_det}

work=$(realpath -m "$1")
netlist=$2
stages=$3
read -r -a liberty <<< "$4"
shift 4

# eqcheck refuses inputs in its working folder and paths through links, so
# everything lands one folder below the real path of the work folder
rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/lib"
for lib in "${liberty[@]}"; do
    name=$(basename "$lib" .gz)
    if [[ $lib == *.gz ]]; then
        gunzip -c "$lib" > "$work/lib/$name"
    else
        cp "$lib" "$work/lib/$name"
    fi
done
libs=$(for lib in "$work"/lib/*.lib; do printf "'lib/%s', " "$(basename "$lib")"; done)

echo "== reference from the RTL, without the scan outputs"
"$SYNTH" ref --top "$TOP" $(for lib in "$work"/lib/*.lib; do echo --lib "$lib"; done) \
    --remove-port scan_out --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "$@"
cp "$netlist" "$work/net/net.v"
cp -r "$stages" "$work/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "== proof of the netlist against the reference"
cd "$work"
"$EQUIV" --config job.yaml
