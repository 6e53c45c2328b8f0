#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import os
import re
import struct
import sys

CORNERS = {"slow": (0.63, 100.0), "fast": (0.77, 0.0), "typical": (0.70, 25.0)}
OUTLINES = {"kru_slice": (123.93, 111.78), "kru_top": (531.36, 263.52)}
SUPPLY_LAYERS = {"kru_slice": "M6", "kru_top": "M9"}
SLICE_COUNT = 8

# Clock periods of the 900 MHz grade in ps
CORE_PERIOD = 1111.0
CONTROL_PERIOD = 2 * CORE_PERIOD
SHIFT_PERIOD = 10000.0

# Clocks of each mode: name -> (period ps, generated)
CLOCKS = {
    ("kru_slice", "func"): {"clk": (CORE_PERIOD, False)},
    ("kru_slice", "shift"): {"clk": (SHIFT_PERIOD, False)},
    ("kru_top", "func"): {"clk": (CORE_PERIOD, False), "ctl_clk": (CONTROL_PERIOD, True)},
    ("kru_top", "shift"): {"clk": (SHIFT_PERIOD, False), "ctl_clk": (SHIFT_PERIOD, True)},
}

# Port budgets of each mode: (direction, patterns, clock, max ps), first match wins
# Each budget is the constraints' share of its clock's period.
BUDGETS = {
    ("kru_slice", "func"): [("in", ["*"], "clk", 0.28 * CORE_PERIOD), ("out", ["*"], "clk", 0.36 * CORE_PERIOD)],
    ("kru_slice", "shift"): [("in", ["*"], "clk", 0.40 * SHIFT_PERIOD), ("out", ["*"], "clk", 0.40 * SHIFT_PERIOD)],
    ("kru_top", "func"): [
        ("in", ["rst_n", "ctl_rst_n"], "clk", 0.0),
        ("in", ["ld_*", "st_*"], "clk", 0.544 * CORE_PERIOD), ("out", ["ld_*", "st_*"], "clk", 0.50 * CORE_PERIOD),
        ("in", ["cmd_*", "ret_*"], "clk", 0.40 * CORE_PERIOD), ("out", ["cmd_*", "ret_*"], "clk", 0.40 * CORE_PERIOD),
        ("in", ["s_axil_*"], "ctl_clk", 0.45 * CONTROL_PERIOD), ("out", ["s_axil_*"], "ctl_clk", 0.45 * CONTROL_PERIOD),
        ("in", ["scan_*", "test_mode"], "clk", 0.40 * CORE_PERIOD),
        ("out", ["scan_*", "ctl_clk_en"], "clk", 0.40 * CORE_PERIOD),
    ],
    ("kru_top", "shift"): [
        ("in", ["rst_n", "ctl_rst_n"], "clk", 0.0),
        ("in", ["*"], "clk", 0.40 * SHIFT_PERIOD), ("out", ["*"], "clk", 0.40 * SHIFT_PERIOD),
    ],
}
CASE_VALUES = {"func": "0", "shift": "1"}
HELD = {"func": ("scan_en", "test_mode"), "shift": ("test_mode",)}

failures = []


def report(text):
    print(f"views: {text}")


def fail(text):
    failures.append(text)
    print(f"views: FAIL {text}")


def matches(name, patterns):
    base = name.split("[")[0]
    for pattern in patterns:
        if pattern == "*" or base == pattern or (pattern.endswith("*") and base.startswith(pattern[:-1])):
            return True
    return False


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def netlist_ports(path, module):
    """Return {bit name: direction} of the module's ports in a netlist."""
    text = read_text(path)
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        return None
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            if not width:
                ports[name] = direction
                continue
            high, low = (int(value) for value in width[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def check_netlist(folder, level, ports):
    path = os.path.join(folder, f"{level}.v")
    if ports is None:
        fail(f"{path} has no module {level}")
        return
    text = read_text(path)
    report(f"{path}: module {level}, {len(ports)} port bits")
    if level == "kru_top":
        slices = len(re.findall(r"^\s*kru_slice\s+u_slice\d+\s*\(", text, re.M))
        if slices != SLICE_COUNT:
            fail(f"{path} instantiates kru_slice {slices} times, not {SLICE_COUNT}")
        slice_path = os.path.join(folder, "kru_slice.v")
        if os.path.isfile(slice_path) and netlist_ports(slice_path, "kru_slice") is None:
            fail(f"{slice_path} has no module kru_slice")


def check_liberty(path, level, corner, ports):
    text = read_text(path)
    voltage, temperature = CORNERS[corner]
    library = re.search(r"^library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    if not library or library.group(1) != f"{level}_{corner}":
        fail(f"{path} names library {library.group(1) if library else 'none'}, not {level}_{corner}")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    if cells != [level]:
        fail(f"{path} holds cells {cells}, not {level} alone")
    found_voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    found_temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not found_voltage or abs(float(found_voltage.group(1)) - voltage) > 1e-6:
        fail(f"{path} is not at {voltage} V, the {corner} corner")
    if not found_temperature or abs(float(found_temperature.group(1)) - temperature) > 1e-6:
        fail(f"{path} is not at {temperature} C, the {corner} corner")
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M))
    if ports is not None and pins != set(ports):
        fail(f"{path} pins differ from the netlist's ports: {len(set(ports) - pins)} missing, "
             f"{len(pins - set(ports))} extra")
    clock = re.search(r"pin\s*\(\s*\"?clk\"?\s*\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true", text)
    if not clock:
        fail(f"{path} has no clock pin clk")
    insertion = re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\w+\)\s*\{\s*values\s*\(\s*\"([\d.]+)", text)
    checks = len(re.findall(r"timing_type\s*:\s*setup_rising", text))
    outputs = len(re.findall(r"timing_type\s*:\s*rising_edge", text))
    report(f"{path}: library {level}_{corner}, cell {level}, {voltage} V, {temperature:g} C, {len(pins)} pins, "
           f"{checks} setup arcs, {outputs} clock-to-output arcs")
    if not checks or not outputs:
        fail(f"{path} has no setup or no clock-to-output arcs")
    return float(insertion.group(1)) if insertion else None


def check_lef(path, level, ports):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro or macro.group(1) != level:
        fail(f"{path} has no macro {level}")
        return
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = OUTLINES[level]
    if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
        fail(f"{path} size is {size.group(0) if size else 'missing'}, not {width} x {height}")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin_body)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", pin_body))
        pins[name] = (use.group(1) if use else "SIGNAL", layers)
    signals = {name for name, (use, layers) in pins.items() if use not in ("POWER", "GROUND")}
    if ports is not None and signals != set(ports):
        fail(f"{path} signal pins differ from the netlist's ports: {len(set(ports) - signals)} missing, "
             f"{len(signals - set(ports))} extra")
    for name in signals:
        if not pins[name][1]:
            fail(f"{path} pin {name} has no shape")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or pins[supply][0] != use:
            fail(f"{path} has no {use.lower()} pin {supply}")
        elif SUPPLY_LAYERS[level] not in pins[supply][1]:
            fail(f"{path} pin {supply} is not on {SUPPLY_LAYERS[level]}: {sorted(pins[supply][1])}")
    report(f"{path}: macro {level}, {width} x {height} um, {len(signals)} signal pins, "
           f"supplies on {sorted(pins.get('VDD', ('', set()))[1])}")


def check_gds(path, level):
    """Read the structure names and references of a GDS file."""
    with open(path, "rb") as handle:
        data = handle.read()
    defined = {}
    referenced = {}
    current = None
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4:
            fail(f"{path} has a bad record at byte {offset}")
            return
        kind = record >> 8
        if kind in (0x06, 0x12):
            name = data[offset + 4:offset + length].rstrip(b"\0").decode(errors="replace")
            if kind == 0x06:
                current = name
                defined[current] = 0
            else:
                referenced.setdefault(current, {}).setdefault(name, 0)
                referenced[current][name] += 1
        elif kind in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x2D) and current is not None:
            defined[current] += 1
        elif kind == 0x04:
            break
        offset += length
    children = {name for table in referenced.values() for name in table}
    tops = sorted(set(defined) - children)
    if tops != [level]:
        fail(f"{path} has top cells {tops}, not {level}")
    if level == "kru_top":
        if defined.get("kru_slice", 0) < 100:
            fail(f"{path} has no layout of kru_slice merged in")
        elif referenced.get("kru_top", {}).get("kru_slice", 0) != SLICE_COUNT:
            fail(f"{path} places kru_slice {referenced.get('kru_top', {}).get('kru_slice', 0)} times, not {SLICE_COUNT}")
    empty = sorted(name for name, count in defined.items() if count == 0)
    report(f"{path}: top cell {tops[0] if tops else 'none'}, {len(defined)} cells, "
           f"kru_slice {defined.get('kru_slice', 0)} elements, empty: {', '.join(empty) or 'none'}")


def check_spef(path, level):
    with open(path, errors="replace") as handle:
        head = handle.read(4096)
        nets = 0
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
    design = re.search(r"^\*DESIGN\s+\"([^\"]+)\"", head, re.M)
    if not design or design.group(1) != level:
        fail(f"{path} is the SPEF of {design.group(1) if design else 'no design'}, not {level}")
    if nets == 0:
        fail(f"{path} has no nets")
    report(f"{path}: design {design.group(1) if design else 'none'}, {nets} nets")


def reset_bound(line):
    bound = re.search(r"\]\]?\s+([\d.]+)$", line)
    return float(bound.group(1)) if bound else None


def sdc_commands(path):
    lines = []
    pending = ""
    for line in read_text(path).splitlines():
        if line.startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append(pending + line)
        pending = ""
    return [line.strip() for line in lines if line.strip()]


def check_sdc(path, level, mode, ports):
    commands = sdc_commands(path)
    design = [line for line in commands if line.startswith("current_design")]
    if design != [f"current_design {level}"]:
        fail(f"{path} is not for design {level}")

    # Clocks and their periods
    clocks = {}
    for line in commands:
        created = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", line)
        if created:
            clocks[created.group(1)] = (float(created.group(2)), False, line)
    for line in commands:
        generated = re.match(r"create_generated_clock\s+-name\s+(\S+)\s+-source\s+\[get_ports \{(\S+)\}\]", line)
        if not generated:
            continue
        master = next((name for name, (period, kind, text) in clocks.items() if f"{{{generated.group(2)}}}" in text), None)
        edges = re.search(r"-edges\s+\{([\d\s]+)\}", line)
        divide = re.search(r"-divide_by\s+(\d+)", line)
        if master is None or not (edges or divide):
            fail(f"{path}: generated clock {generated.group(1)} has no master clock or ratio")
            continue
        base = clocks[master][0]
        if edges:
            numbers = [int(value) for value in edges.group(1).split()]
            period = (numbers[2] - numbers[0]) / 2 * base
        else:
            period = int(divide.group(1)) * base
        clocks[generated.group(1)] = (period, True, line)
    expected = CLOCKS[(level, mode)]
    found = {name: (period, kind) for name, (period, kind, text) in clocks.items()}
    for name, (period, kind) in expected.items():
        if name not in found:
            fail(f"{path} has no clock {name}")
        elif abs(found[name][0] - period) > 1e-3 or found[name][1] != kind:
            fail(f"{path} clock {name} has period {found[name][0]:g} ps"
                 f"{' generated' if found[name][1] else ''}, not {period:g} ps{' generated' if kind else ''}")
    for name in set(found) - set(expected):
        fail(f"{path} has a clock {name} that the {mode} mode does not have")

    # Test controls held by case analysis, and the scan enable timed as an input in the shift mode
    for port in HELD[mode]:
        held = [line for line in commands if re.match(r"set_case_analysis\s+%s\s+\[get_ports \{%s\}\]" % (CASE_VALUES[mode], port), line)]
        if not held:
            fail(f"{path} does not hold {port} at {CASE_VALUES[mode]}")
    if mode == "shift" and any(re.match(r"set_case_analysis\s+\S+\s+\[get_ports \{scan_en\}\]", line) for line in commands):
        fail(f"{path} holds scan_en constant, so the change between shift and capture goes untimed")
    if any(line.startswith("set_false_path") and "scan_en" in line for line in commands):
        fail(f"{path} has the layout mode's false path from the test controls")

    # Port drivers that every corner can find
    named = [line for line in commands if line.startswith("set_driving_cell") and "-library" in line.split()]
    if named:
        fail(f"{path}: {len(named)} port drivers name a library, so only one corner finds their cell")

    # Port budgets
    delays = {}
    for line in commands:
        delay = re.match(r"(set_input_delay|set_output_delay)\s+([\d.-]+)\s+(.*)$", line)
        if not delay:
            continue
        clock = re.search(r"-clock\s+\[get_clocks \{(\S+)\}\]", delay.group(3))
        rest = re.sub(r"-reference_pin\s+\[get_pins \{[^}]*\}\]", "", delay.group(3))
        sides = [side for side in ("max", "min") if f"-{side}" in rest.split()] or ["max", "min"]
        direction = "in" if delay.group(1) == "set_input_delay" else "out"
        for port in re.findall(r"get_ports \{([^}]*)\}", rest):
            for side in sides:
                delays[(direction, port, side)] = (float(delay.group(2)), clock.group(1) if clock else None)
    missing = 0
    wrong = []
    groups = {}
    for port, direction in sorted((ports or {}).items()):
        if port == "clk":
            continue
        side_direction = "in" if direction == "input" else "out"
        rule = next((rule for rule in BUDGETS[(level, mode)] if rule[0] == side_direction and matches(port, rule[1])), None)
        if rule is None:
            fail(f"{path}: no budget is expected for port {port}")
            continue
        late = delays.get((side_direction, port, "max"))
        early = delays.get((side_direction, port, "min"))
        if late is None or early is None:
            missing += 1
            continue
        if abs(late[0] - rule[3]) > 1e-3 or late[1] != rule[2] or abs(early[0]) > 1e-3 or early[1] != rule[2]:
            wrong.append(f"{port} {late[0]:g}/{early[0]:g} ps on {late[1]}")
        key = f"{side_direction} {'/'.join(rule[1])} {rule[3]:g} ps on {rule[2]}"
        groups[key] = groups.get(key, 0) + 1
    if missing:
        fail(f"{path}: {missing} ports have no budget")
    if wrong:
        fail(f"{path}: {len(wrong)} ports have other budgets than the {mode} mode's, e.g. {wrong[0]}")

    # Exceptions
    if level == "kru_top":
        bound = [line for line in commands if line.startswith("set_max_delay") and "-ignore_clock_latency" in line
                 and "{rst_n}" in line and "{ctl_rst_n}" in line and reset_bound(line) == CORE_PERIOD]
        released = [line for line in commands if line.startswith("set_false_path -hold") and "{rst_n}" in line
                    and "{ctl_rst_n}" in line]
        if not bound:
            fail(f"{path} has no {CORE_PERIOD:g} ps bound on the reset inputs")
        if not released:
            fail(f"{path} has no hold exception on the reset inputs")
    clock_text = ", ".join(f"{name} {period:g} ps{' generated' if kind else ''}" for name, (period, kind) in sorted(found.items()))
    report(f"{path}: mode {mode}, clocks {clock_text}")
    for key, count in sorted(groups.items()):
        report(f"{path}:   {count} ports {key}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder with one sub-folder for each level")
    args = parser.parse_args()

    for level in ("kru_slice", "kru_top"):
        folder = os.path.join(args.views, level)
        report(f"level {level} in {folder}")
        names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef", f"{level}_func.sdc", f"{level}_shift.sdc"]
        names += [f"{level}_{corner}.lib" for corner in CORNERS]
        if level == "kru_top":
            names += ["kru_slice.v", "kru_slice.spef"]
        present = set()
        for name in names:
            path = os.path.join(folder, name)
            if os.path.isfile(path) and os.path.getsize(path) > 0:
                present.add(name)
            else:
                fail(f"{path} is missing or empty")
        ports = netlist_ports(os.path.join(folder, f"{level}.v"), level) if f"{level}.v" in present else None
        if f"{level}.v" in present:
            check_netlist(folder, level, ports)
        insertion = {}
        for corner in CORNERS:
            name = f"{level}_{corner}.lib"
            if name in present:
                insertion[corner] = check_liberty(os.path.join(folder, name), level, corner, ports)
        if len(insertion) == len(CORNERS):
            if None in insertion.values():
                fail(f"{level}: a Liberty view has no clock insertion at clk")
            elif not insertion["fast"] < insertion["typical"] < insertion["slow"]:
                fail(f"{level}: clock insertion does not follow the corners: " +
                     ", ".join(f"{corner} {value:g} ps" for corner, value in insertion.items()))
            else:
                report(f"{level}: clock insertion at clk, least slew and load: " +
                       ", ".join(f"{corner} {value:g} ps" for corner, value in insertion.items()))
        if f"{level}.lef" in present:
            check_lef(os.path.join(folder, f"{level}.lef"), level, ports)
        if f"{level}.gds" in present:
            check_gds(os.path.join(folder, f"{level}.gds"), level)
        if f"{level}.spef" in present:
            check_spef(os.path.join(folder, f"{level}.spef"), level)
        if level == "kru_top" and "kru_slice.spef" in present:
            check_spef(os.path.join(folder, "kru_slice.spef"), "kru_slice")
        for mode in ("func", "shift"):
            name = f"{level}_{mode}.sdc"
            if name in present:
                check_sdc(os.path.join(folder, name), level, mode, ports)

    if failures:
        report(f"FAIL {len(failures)} faults")
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"views: FAIL the check stopped: {error!r}")
        sys.exit(1)
