#!/usr/bin/env python3
# Withdrawn macro check
import re
import sys

WITHDRAWN = {"fakeram7_256x32", "fakeram7_256x34", "fakeram7_256x256", "fakeram_256x128", "fakeram_256x64"}
TILE_MACRO = "fakeram7_128x64"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", re.M)
DECLARED = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)


def count_instances(text):
    counts = {}
    for cell, _ in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "reg", "assign", "inout"):
            continue
        counts[cell] = counts.get(cell, 0) + 1
    return counts


def flat_count(module, counts_by_module, seen=()):
    if module in seen:
        return 0
    total = 0
    for cell, number in counts_by_module.get(module, {}).items():
        if cell == TILE_MACRO:
            total += number
        elif cell in counts_by_module:
            total += number * flat_count(cell, counts_by_module, seen + (module,))
    return total


def main(paths):
    if not paths:
        print("check-macros: FAIL no netlist given")
        return 1
    failed = False
    counts_by_module = {}
    tops = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"check-macros: FAIL {path}: {error}")
            failed = True
            continue
        counts = count_instances(text)
        if not counts:
            print(f"check-macros: FAIL {path}: no instances found")
            failed = True
            continue
        for name in sorted(WITHDRAWN):
            if counts.get(name):
                print(f"check-macros: FAIL {path}: {counts[name]} instances of withdrawn macro {name}")
                failed = True
        for name in sorted(set(DECLARED.findall(text)) & WITHDRAWN):
            print(f"check-macros: FAIL {path}: declares withdrawn macro {name}")
            failed = True
        modules = DECLARED.findall(text)
        if modules:
            counts_by_module[modules[-1]] = counts
            tops.append((path, modules[-1]))
        print(f"check-macros: {path}: {counts.get(TILE_MACRO, 0)} instances of {TILE_MACRO}")
    for path, module in tops:
        total = flat_count(module, counts_by_module)
        if total != counts_by_module[module].get(TILE_MACRO, 0):
            print(f"check-macros: {module}: {total} instances of {TILE_MACRO} through its blocks")
    print("check-macros: FAIL" if failed else "check-macros: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
