#!/bin/sh
# Stage runner with content stamps
set -u

if [ $# -lt 5 ]; then
    echo "stage: FAIL expected NAME STAMP_DIR INPUTS OUTPUTS COMMAND..."
    exit 2
fi
name=$1
stamp_dir=$2
inputs=$3
outputs=$4
shift 4
mkdir -p "$stamp_dir"

# Hash the command and the content of every input file, folders file by file
# A stage runs again only when this digest changes or an output is missing, whatever the file dates say.
digest=$( {
    printf '%s\n' "$*"
    for input in $inputs; do
        if [ -d "$input" ]; then
            find "$input" -type f | LC_ALL=C sort | xargs sha256sum
        elif [ -f "$input" ]; then
            sha256sum "$input"
        else
            echo "missing $input"
        fi
    done
} | sha256sum | cut -d' ' -f1)

for input in $inputs; do
    if [ ! -e "$input" ]; then
        echo "stage $name: FAIL input $input is missing"
        exit 1
    fi
done

stamp=$stamp_dir/$name.stamp
fresh=1
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] || fresh=0
for output in $outputs; do
    [ -e "$output" ] || fresh=0
done
if [ "$fresh" -eq 1 ]; then
    echo "stage $name: up to date"
    exit 0
fi

# Run the stage and keep its log and run time
log=$stamp_dir/$name.log
rm -f "$stamp"
echo "stage $name: running, log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s)
echo "$name $((end - start)) s" > "$stamp_dir/$name.time"
if [ "$status" -ne 0 ]; then
    tail -n 30 "$log"
    echo "stage $name: FAIL with exit $status after $((end - start)) s"
    exit "$status"
fi
for output in $outputs; do
    if [ ! -e "$output" ]; then
        tail -n 30 "$log"
        echo "stage $name: FAIL output $output was not written"
        exit 1
    fi
done
echo "$digest" > "$stamp"
echo "stage $name: done in $((end - start)) s"
