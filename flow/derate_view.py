#!/usr/bin/env python3
"""Timing view derates"""

# The view writer leaves the constraints' 5% derates out of the delay arcs, so a view read alone is more
# optimistic than the routed layout timed flat. This step scales the delay tables of every clock-to-output arc and
# of both clock-tree-path arcs, the late ones by the late derate and the early ones by the early derate, and names
# the margins in the header. The writer puts early times in the groups with an sdf_cond. The setup and hold checks
# already hold the derates (the view-margin check measures them against the flat layout), so they and every
# transition table stay as written, but for a level whose setup checks that check finds short: --setup-margin adds
# a time to each setup and recovery check there, fixed or as a table against the constrained pin's slew. Late values
# are rounded up and early ones down.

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


def parse_margins(items):
    """Read a setup margin: one time in ps, or pairs of slew and time as SLEW:PS."""
    if len(items) == 1 and ":" not in items[0]:
        return [(0.0, float(items[0]))]
    try:
        points = sorted((float(slew), float(margin)) for slew, margin in (item.split(":") for item in items))
    except ValueError:
        sys.exit(f"derate-view: FAIL setup margin {','.join(items)} is neither a time nor pairs of SLEW:PS")
    return points


def margin_at(points, slew):
    """Interpolate a margin table at one slew, holding its end values beyond its range."""
    if slew <= points[0][0]:
        return points[0][1]
    for (low, low_margin), (high, high_margin) in zip(points, points[1:]):
        if slew <= high:
            return low_margin + (high_margin - low_margin) * (slew - low) / (high - low)
    return points[-1][1]


def read_templates(text):
    """Variables and index points of every table template of the library."""
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indices = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body)}
        templates[name] = (variables, indices)
    return templates


def shift_table(lines, template, points, where):
    """Add the margin at each constrained pin slew to one constraint table."""
    variables, indices = template
    body = "".join(lines)
    for key, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body):
        indices = dict(indices, **{key: [float(value) for value in values.split(",")]})
    axis = next((key[-1] for key, name in variables.items() if name == "constrained_pin_transition"), None)

    # Take the largest margin where the table does not depend on the constrained pin's slew
    if axis is None:
        margins = None
        constant = max(margin for _, margin in points)
    else:
        margins = [margin_at(points, slew) for slew in indices[f"index_{axis}"]]
    result = []
    row = 0
    in_values = False

    def shifted(match):
        nonlocal row
        numbers = [float(value) for value in match.group(1).split(",")]
        if margins is None:
            values = [value + constant for value in numbers]
        elif axis == "2":
            if len(numbers) != len(margins):
                sys.exit(f"derate-view: FAIL {where}: a row of {len(numbers)} values against {len(margins)} slews")
            values = [value + margin for value, margin in zip(numbers, margins)]
        else:
            if row >= len(margins):
                sys.exit(f"derate-view: FAIL {where}: more rows than the {len(margins)} slews")
            values = [value + margins[row] for value in numbers]
        row += 1
        rounded = (math.ceil(value * 100 - 1e-6) / 100 for value in values)
        return '"' + ",".join(f"{value:.2f}".rstrip("0").rstrip(".") for value in rounded) + '"'

    for line in lines:
        if re.match(r"\s*values\s*\(", line):
            in_values = True
        if in_values and '"' in line:
            line = re.sub(r'"([^"]*)"', shifted, line)
            if ")" in line.rpartition('"')[2]:
                in_values = False
        result.append(line)
    return result


def shift_checks(lines, templates, points, where):
    """Add the setup margin to the constraint tables of one check group."""
    result = []
    table = None
    for line in lines:
        opened = re.match(r"\s*(rise_constraint|fall_constraint)\s*\(\s*(\w*)\s*\)\s*\{", line)
        if opened:
            name = opened.group(2)
            if name not in templates and name not in ("", "scalar"):
                sys.exit(f"derate-view: FAIL {where}: table template {name or 'scalar'} is not known to this step")
            table = [line]
            continue
        if table is not None:
            table.append(line)
            if line.strip() == "}":
                template = templates.get(re.match(r"\s*\w+\s*\(\s*(\w*)", table[0]).group(1), ({}, {}))
                result.extend(shift_table(table, template, points, where))
                table = None
            continue
        result.append(line)
    return result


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


def period_floor(path):
    """Largest minimum period of a block view, which the level holding the block cannot clock below."""
    with open(path) as handle:
        text = handle.read()
    periods = []
    for body in re.findall(r"timing_type\s*:\s*minimum_period\s*;(.*?)\n\s*\}\s*\n\s*\}", text, re.S):
        for values in re.findall(r'values\s*\(\s*"([^"]*)"', body):
            periods.extend(float(value) for value in values.split(","))
    if not periods:
        sys.exit(f"derate-view: FAIL {path} has no minimum period")
    return max(periods)


def raise_period(lines, floor, counts):
    """Raise a minimum period check to the floor where it lies below."""
    def raised(line):
        head, quoted, tail = line.partition('"')
        values = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", tail)]
        if values and min(values) < floor:
            counts["minimum periods raised"] = counts.get("minimum periods raised", 0) + 1
        return head + quoted + re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                      lambda match: f"{max(float(match.group(0)), floor):.5f}", tail)
    return rewrite_tables(lines, ("rise_constraint", "fall_constraint"), raised)


def derate_group(lines, factors, setup_margin, templates, counts, where, floor=None):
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
        if floor is not None and kind == "minimum_period":
            counts["checks"] += 1
            return raise_period(lines, floor, counts)
        if setup_margin and kind.startswith(("setup_", "recovery_")):
            counts["checks with the setup margin"] = counts.get("checks with the setup margin", 0) + 1
            return shift_checks(lines, templates, setup_margin, where)
        counts["checks"] += 1
        return lines
    else:
        sys.exit(f"derate-view: FAIL {where}: timing type {kind} is not known to this step")
    factor = factors[1] if late else factors[0]
    side = "late" if late else "early"
    counts[f"{kind} {side}"] = counts.get(f"{kind} {side}", 0) + 1
    return rewrite_tables(lines, DELAY_TABLES, lambda line: scale_values(line, factor, late))


def setup_text(points):
    """Name a setup margin in the view's header."""
    if len(points) == 1:
        return f"{points[0][1]:+g} ps"
    return "+" + ", ".join(f"{margin:g} ps at {slew:g} ps" for slew, margin in points) + " of constrained pin slew"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="Liberty view as the writer left it")
    parser.add_argument("target", help="view with the margins in")
    parser.add_argument("--early", type=float, required=True, help="early derate, such as 0.95")
    parser.add_argument("--late", type=float, required=True, help="late derate, such as 1.05")
    parser.add_argument("--setup-margin", default="",
                        help="ps added to each setup and recovery check, or pairs of constrained pin slew and ps, "
                             "such as 5:1,20:3,80:6")
    parser.add_argument("--period-floor", default="",
                        help="view of a block that the level holds, whose minimum period the level's own may not undercut")
    args = parser.parse_args()
    floor = period_floor(args.period_floor) if args.period_floor else None
    setup_margin = parse_margins(args.setup_margin.split(",")) if args.setup_margin else None

    with open(args.source) as handle:
        lines = handle.readlines()
    text = "".join(lines)
    if MARK in text:
        sys.exit(f"derate-view: FAIL {args.source} already has its margins in")
    if EARLY_NOTE not in text:
        sys.exit(f"derate-view: FAIL {args.source} does not say that early times stand in the groups with an sdf_cond")

    # Copy the file, gathering each timing group whole before it is scaled
    templates = read_templates(text)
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
            output.extend(derate_group(group, (args.early, args.late), setup_margin, templates, counts, where, floor))
            group = None
    if group is not None:
        sys.exit(f"derate-view: FAIL {args.source} ends inside a timing group")

    # Every clocked output needs its early arc beside the late one, or one arc would serve both sides
    if early_pins != late_pins:
        sys.exit(f"derate-view: FAIL {args.source}: {len(late_pins ^ early_pins)} outputs lack an early or a late arc, "
                 f"e.g. {sorted(late_pins ^ early_pins)[0]}")

    # Name the margins under the writer's first line
    note = (f"/* {MARK}: late delay and clock-tree arcs x{args.late:g}, early x{args.early:g}, as the constraints' "
            + (f"derates; hold checks as written, setup and recovery checks {setup_text(setup_margin)}. "
               if setup_margin else "derates; setup and hold checks as written, since they hold the derates. ")
            + (f"Minimum period no lower than {floor:g} ps, the held block's. " if floor is not None else "")
            + "Do not derate this cell again. */\n")
    output.insert(1 if output and output[0].startswith("/*") else 0, note)
    with open(args.target, "w") as handle:
        handle.writelines(output)
    arcs = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()) if name.endswith(("late", "early")))
    if setup_margin:
        arcs += f", {counts.get('checks with the setup margin', 0)} checks {setup_text(setup_margin)}"
    if floor is not None:
        arcs += f", {counts.get('minimum periods raised', 0)} minimum periods raised to {floor:g} ps"
    print(f"derate-view: {args.target}: {arcs}; {counts['checks']} checks as written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
