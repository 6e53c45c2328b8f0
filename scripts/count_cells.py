#!/usr/bin/env python3
# Cell count and threshold mix
import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--max-slvt-pct", type=float)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    print(f"count-cells: reading {args.netlist}")
    text = open(args.netlist).read()
    counts = {}
    for cell, _ in INSTANCE.findall(text):
        if cell not in KEYWORDS:
            counts[cell] = counts.get(cell, 0) + 1
    if not counts:
        print("count-cells: FAIL no instances found")
        return 1
    areas = read_areas(args.lib)

    by_threshold = {}
    cells = 0
    registers = 0
    cell_area = 0.0
    blocks = {}
    unknown = []
    for cell, number in sorted(counts.items()):
        match = re.match(r".*_ASAP7_75t_([A-Z]+)$", cell)
        if not match:
            blocks[cell] = number
            continue
        threshold = THRESHOLDS.get(match.group(1), match.group(1))
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        by_threshold[threshold] = by_threshold.get(threshold, 0) + number
        cells += number
        if re.match(r"(S?DFF|SDF|ASYNC_DFF|DFFASRH)", cell):
            registers += number
        if args.lib:
            if cell in areas:
                cell_area += areas[cell] * number
            else:
                unknown.append(cell)
    slvt_pct = 100.0 * by_threshold.get("SLVT", 0) / cells if cells else 0.0

    label = f"{args.label} " if args.label else ""
    print(f"count-cells: {label}cells {cells}")
    print(f"count-cells: {label}registers {registers}")
    for threshold, number in sorted(by_threshold.items()):
        print(f"count-cells: {label}{threshold} {number} ({100.0 * number / cells:.1f}%)")
    print(f"count-cells: {label}slvt_pct {slvt_pct:.1f}")
    if args.lib:
        print(f"count-cells: {label}cell_area_um2 {cell_area:.1f}")
        macro_area = sum(areas.get(cell, 0.0) * number for cell, number in blocks.items())
        print(f"count-cells: {label}macro_area_um2 {macro_area:.1f}")
    for cell, number in sorted(blocks.items()):
        print(f"count-cells: {label}block {cell} {number}")
    if unknown:
        print(f"count-cells: FAIL no Liberty area for {', '.join(sorted(set(unknown)))}")
        return 1
    if args.max_slvt_pct is not None and slvt_pct > args.max_slvt_pct:
        print(f"count-cells: FAIL SLVT share {slvt_pct:.1f}% is over {args.max_slvt_pct}%")
        return 1
    print("count-cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
