#!/usr/bin/env bash
# tools/equiv.sh WORK_DIR ODB STAGES_DIR LIBERTY... -- RTL_FILES...
# scan_en is held low, and the scan outputs are left out of both designs.
set -euo pipefail

work=$(realpath -m "$1")
odb=$2
stages=$3
shift 3
libraries=()
while [ "$1" != "--" ]; do
    libraries+=("$1")
    shift
done
shift

# eqcheck refuses inputs in its working folder and paths through a link
rm -rf "$work"
mkdir -p "$work/in"
NETLIST_ODB=$odb NETLIST_OUT="$work/in/net.v" ${PNR_EXE:-laypnr} -exit tools/placed_netlist.tcl \
    > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }
cp -r "$stages" "$work/in/stages"

lib_args=()
for library in "${libraries[@]}"; do
    lib_args+=(--lib "$library")
done
gatesyn ref --top dot_id_decoder "${lib_args[@]}" --remove-port scan_out --threads 8 \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

quoted=$(printf "'%s', " "$(realpath "${libraries[0]}")" "$(realpath "${libraries[1]}")")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dot_id_decoder'
verilog_design2_top: 'dot_id_decoder'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1200
report_json: 'report.json'
JOB

cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -5 eqcheck.log
exit $status
