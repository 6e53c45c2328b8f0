#!/usr/bin/env python3
"""Timing view derates"""

# The view writer leaves the constraints' 5% derates out of the delay arcs, so a view read alone is more
# optimistic than the routed layout timed flat. This step scales the delay tables of every clock-to-output arc and
# of both clock-tree-path arcs, the late ones by the late derate and the early ones by the early derate, and names
# the margins in the header. The writer puts early times in the groups with an sdf_cond. The setup and hold checks
# already hold the derates (the view-margin check measures them against the flat layout), so they and every
# transition table stay as written, but for a level whose setup checks that check finds short: --setup-margin adds
# a fixed time to each setup and recovery check there. Late values are rounded up and early ones down.

import argparse
import math
import re
import sys

MARK = "OCV margins in"
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."
DELAY_TABLES = ("cell_rise", "cell_fall")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")
CHECK_TYPES = ("setup_rising", "hold_rising", "setup_falling", "hold_falling", "recovery_rising", "removal_rising",
               "min_pulse_width", "minimum_period")


def scale_values(line, factor, late):
    """Scale every number in one line of a values table."""
    def scaled(match):
        value = float(match.group(0)) * factor
        value = math.ceil(value * 100 - 1e-6) / 100 if late else math.floor(value * 100 + 1e-6) / 100
        return f"{value:.2f}".rstrip("0").rstrip(".")
    head, quoted, tail = line.partition('"')
    return head + quoted + re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", scaled, tail)


def shift_values(line, margin):
    """Add a margin to every number in one line of a values table."""
    def shifted(match):
        value = math.ceil((float(match.group(0)) + margin) * 100 - 1e-6) / 100
        return f"{value:.2f}".rstrip("0").rstrip(".")
    head, quoted, tail = line.partition('"')
    return head + quoted + re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", shifted, tail)


def rewrite_tables(lines, tables, change):
    """Change the values lines of the named tables in one timing group."""
    result = []
    table = None
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\(\s*\w*\s*\)\s*\{", line)
        if opened:
            table = opened.group(1)
        if table in tables and '"' in line:
            line = change(line)
        if line.strip() == "}":
            table = None
        result.append(line)
    return result


def derate_group(lines, factors, setup_margin, counts, where):
    """Return a timing group with its delay tables scaled, or a check with its margin."""
    text = "".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
    kind = kind.group(1) if kind else "combinational"
    early = re.search(r"sdf_cond\s*:", text) is not None
    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
        late = kind == "max_clock_tree_path"
    elif kind in DELAY_TYPES:
        late = not early
    elif kind in CHECK_TYPES:
        if setup_margin and kind.startswith(("setup_", "recovery_")):
            counts["checks with the setup margin"] = counts.get("checks with the setup margin", 0) + 1
            return rewrite_tables(lines, ("rise_constraint", "fall_constraint"),
                                  lambda line: shift_values(line, setup_margin))
        counts["checks"] += 1
        return lines
    else:
        sys.exit(f"derate-view: FAIL {where}: timing type {kind} is not known to this step")
    factor = factors[1] if late else factors[0]
    side = "late" if late else "early"
    counts[f"{kind} {side}"] = counts.get(f"{kind} {side}", 0) + 1
    return rewrite_tables(lines, DELAY_TABLES, lambda line: scale_values(line, factor, late))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="Liberty view as the writer left it")
    parser.add_argument("target", help="view with the margins in")
    parser.add_argument("--early", type=float, required=True, help="early derate, such as 0.95")
    parser.add_argument("--late", type=float, required=True, help="late derate, such as 1.05")
    parser.add_argument("--setup-margin", type=float, default=0.0, help="ps added to each setup and recovery check")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    text = "".join(lines)
    if MARK in text:
        sys.exit(f"derate-view: FAIL {args.source} already has its margins in")
    if EARLY_NOTE not in text:
        sys.exit(f"derate-view: FAIL {args.source} does not say that early times stand in the groups with an sdf_cond")

    # Copy the file, gathering each timing group whole before it is scaled
    counts = {"checks": 0}
    output = []
    group = None
    depth = 0
    pin = ""
    early_pins = set()
    late_pins = set()
    for number, line in enumerate(lines, 1):
        named = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if named and group is None:
            pin = named.group(1)
        if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = [line]
            depth = line.count("{") - line.count("}")
            start = number
            continue
        if group is None:
            output.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            where = f"{args.source} line {start}, pin {pin}"
            body = "".join(group)
            if re.search(r"timing_type\s*:\s*(rising|falling)_edge", body):
                (early_pins if "sdf_cond" in body else late_pins).add(pin)
            output.extend(derate_group(group, (args.early, args.late), args.setup_margin, counts, where))
            group = None
    if group is not None:
        sys.exit(f"derate-view: FAIL {args.source} ends inside a timing group")

    # Every clocked output needs its early arc beside the late one, or one arc would serve both sides
    if early_pins != late_pins:
        sys.exit(f"derate-view: FAIL {args.source}: {len(late_pins ^ early_pins)} outputs lack an early or a late arc, "
                 f"e.g. {sorted(late_pins ^ early_pins)[0]}")

    # Name the margins under the writer's first line
    note = (f"/* {MARK}: late delay and clock-tree arcs x{args.late:g}, early x{args.early:g}, as the constraints' "
            + (f"derates; hold checks as written, setup and recovery checks {args.setup_margin:+g} ps. "
               if args.setup_margin else "derates; setup and hold checks as written, since they hold the derates. ")
            + "Do not derate this cell again. */\n")
    output.insert(1 if output and output[0].startswith("/*") else 0, note)
    with open(args.target, "w") as handle:
        handle.writelines(output)
    arcs = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()) if name.endswith(("late", "early")))
    if args.setup_margin:
        arcs += f", {counts.get('checks with the setup margin', 0)} checks {args.setup_margin:+g} ps"
    print(f"derate-view: {args.target}: {arcs}; {counts['checks']} checks as written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
