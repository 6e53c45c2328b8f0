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

# Name the clocks, the resets held low and the inputs held at 0, those of both levels unless the caller sets them
# The checker refuses a name that is not an input of the top, so a unit without one of them gives an empty list.
clocks=""
for name in ${EQUIV_CLOCKS-clk}; do
    clocks="$clocks'$name', "
done
job_settings=""
if [ "$(echo ${EQUIV_CLOCKS-clk} | wc -w)" -gt 1 ]; then
    job_settings="control_rule: off
"
fi
resets=""
for name in ${EQUIV_RESETS-rst_n}; do
    resets="$resets$name: 0, "
done
if [ -n "$resets" ]; then
    job_settings="${job_settings}reset: {${resets%, }}
reset_cycles: 2
"
fi
constants=""
for name in ${EQUIV_CONSTANTS-scan_en}; do
    constants="$constants$name: 0, "
done
if [ -n "$constants" ]; then
    job_settings="${job_settings}constants: {${constants%, }}
"
fi

cat > "$work_dir/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: ${EQUIV_GOLDEN_X-free}
coarse_cells: true
clock: [${clocks%, }]
${job_settings}hints: ['inputs/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work_dir"
echo "equiv: running in $work_dir"
eqcheck --config job.yaml
