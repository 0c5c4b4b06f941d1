#!/bin/bash
# equiv.sh NETLIST FOLDER: proves NETLIST equal to the RTL of $LEVEL in functional mode
set -euo pipefail
netlist=$1
folder=$2

# the checker refuses paths through links and inputs in its own folder
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")
cp "$netlist" "$folder/in/netlist.v"
cp -r "$RESULTS/synth/stages" "$folder/in/stages"

options=()
for lib in $SLOW_LIBS $MACRO_LIBS; do
  options+=(--lib "$lib")
done
for module in $BLACKBOXES; do
  options+=(--blackbox "$module")
done
gatesyn ref --top "$LEVEL" "${options[@]}" --remove-port "$SCAN_OUT" \
  -o "$folder/in/reference.v" $RTL_FILES > "$folder/reference.log" 2>&1

libraries=$(printf "'%s', " $(realpath $SLOW_LIBS $MACRO_LIBS))
clocks=$(printf "'%s', " $CLOCK_PORTS)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$LEVEL'
verilog_design2_top: '$LEVEL'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {$(echo $EQUIV_HOLD | sed 's/ /, /g; s/:/: /g')}
hints: ['in/stages']
report_json: 'report.json'
budget_wall_s: $EQUIV_SECONDS
threads: $THREADS
JOB
if [ "$(echo $CLOCK_PORTS | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$folder/job.yaml"
fi

cd "$folder"
eqcheck --config job.yaml
