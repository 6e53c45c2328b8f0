#!/bin/sh
# Run-time platform copy
set -eu

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:-build/platform/asap7}
withdrawn="fakeram7_256x32 fakeram7_256x34 fakeram7_256x256 fakeram_256x128 fakeram_256x64"

# Copy the installed platform afresh
echo "setup: copying $source_dir to $target_dir"
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -R "$source_dir" "$target_dir"
chmod -R u+w "$target_dir"

# Remove the withdrawn 256-word single-port views
for name in $withdrawn; do
    for file in "$target_dir"/lef/$name.lef "$target_dir"/lib/*/$name.lib "$target_dir"/gds/$name.gds \
                "$target_dir"/verilog/$name.v "$target_dir"/verilog/$name.sv; do
        if [ -e "$file" ]; then
            echo "setup: removing $file"
            rm -f "$file"
        fi
    done
done

# Drop the withdrawn shapes from the memory list
python3 - "$target_dir/fakeram.cfg" $withdrawn <<'PY'
import re
import sys

path, names = sys.argv[1], set(sys.argv[2:])
kept = []
removed = 0
for line in open(path):
    match = re.search(r'"name"\s*:\s*"([^"]+)"', line)
    if match and match.group(1) in names:
        removed += 1
        print(f"setup: removing {match.group(1)} from {path}")
        continue
    kept.append(line)

# Mend the comma left after the last entry of the list
text = "".join(kept)
text = re.sub(r"\},(\s*\])", r"}\1", text)
open(path, "w").write(text)
print(f"setup: {removed} memory list entries removed")
PY

# Confirm that nothing of the withdrawn shapes is left
left=0
for name in $withdrawn; do
    if find "$target_dir" -name "$name.*" | grep -q . || grep -q "\"$name\"" "$target_dir/fakeram.cfg"; then
        echo "setup: ERROR $name is still in $target_dir"
        left=1
    fi
done
[ "$left" -eq 0 ] || exit 1

# Strip comments from the memory list and read it back as JSON
python3 - "$target_dir/fakeram.cfg" <<'PY'
import json
import re
import sys

text = re.sub(r"#[^\n]*", "", open(sys.argv[1]).read())
config = json.loads(text)
print("setup: memory list holds", ", ".join(entry["name"] for entry in config["srams"]))
PY
echo "setup: platform ready in $target_dir"
