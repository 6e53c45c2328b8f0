#!/bin/sh
# Equivalence job
set -eu

work_dir=$1
top=$2
netlist=$3
reference=$4
hints=$5
threads=$6
shift 6

# Resolve the folder and put the inputs one folder below
# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd -P)
rm -rf "$work_dir/inputs"
mkdir -p "$work_dir/inputs"
cp "$netlist" "$work_dir/inputs/netlist.v"
cp "$reference" "$work_dir/inputs/reference.v"
cp "$reference.boxes" "$work_dir/inputs/reference.v.boxes"
cp -R "$hints" "$work_dir/inputs/stages"
libraries=""
for lib in "$@"; do
    copy="$work_dir/inputs/$(basename "$lib")"
    cp "$(readlink -f "$lib")" "$copy"
    libraries="$libraries'inputs/$(basename "$lib")', "
done

cat > "$work_dir/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 2
hints: ['inputs/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work_dir"
echo "equiv: running in $work_dir"
eqcheck --config job.yaml
