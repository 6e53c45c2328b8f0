#!/usr/bin/env python3
# Scan shift and reset simulations
import argparse
import gzip
import json
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOR_VT = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
BLOCK_MASTER = "kru_slice"
RAM_MASTER = "fakeram7_128x64"
HAND_CLOCK_GATE = "ICGx1_ASAP7_75t_L"
RTL_TIE_CELLS = ["TIEHIx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L"]
SPARE_PREFIX = "spare_"
PHYSICAL_CELL = re.compile(r"(FILLER|TAPCELL|DECAP|ANTENNA|DIODE)")
MAX_CYCLES = 8192
PREFIX = {"shift": "scan-shift", "reset": "reset-x"}
prefix = "scan-shift"


class CheckError(Exception):
    pass


def say(text):
    print(f"{prefix}: {text}", flush=True)


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


class Connectivity:
    """Cells, their masters and the nets on their pins, from a netlist or a DEF"""

    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.sinks = {}
        self.ports = {}
        self.port_nets = {}

    def connect(self, inst, pin, net):
        self.pins.setdefault(inst, {})[pin] = net
        self.sinks.setdefault(net, []).append((inst, pin))


# Structural Verilog

def bus_bits(expression, vectors):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(bus_bits(part, vectors))
        return bits
    name = plain_name(expression.strip())
    if name in vectors and not expression.startswith("\\"):
        msb, lsb = vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    escaped = False
    for character in text:
        if escaped:
            current += character
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current += character
        elif character == "{":
            depth += 1
            current += character
        elif character == "}":
            depth -= 1
            current += character
        elif character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


STATEMENT = re.compile(r"(\\\S+\s|[^;\\])*;", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^()\\])*)\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?);\s*$", re.S)


def read_netlist(path, module_name):
    text = open_text(path).read()
    start = re.search(rf"^\s*module\s+{re.escape(module_name)}\b", text, re.M)
    if not start:
        raise CheckError(f"{path} has no module {module_name}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise CheckError(f"{path}: module {module_name} has no end")
    body = text[start.start():end]
    header_end = body.find(";")
    body = body[header_end + 1:]
    design = Connectivity()
    vectors = {}
    position = 0
    unparsed = 0
    for match in STATEMENT.finditer(body):
        if match.start() != position:
            unparsed += 1
            say(f"unparsed text in {path}: {body[position:match.start()][:100].strip()}")
        statement = match.group(0)
        position = match.end()
        stripped = statement.strip()
        if not stripped or stripped == ";":
            continue
        declaration = DECLARATION.match(stripped)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in [plain_name(part.strip()) for part in split_concatenation(names)]:
                if msb is not None:
                    vectors[name] = (int(msb), int(lsb))
                if kind in ("input", "output", "inout"):
                    design.ports[name] = (kind, (int(msb), int(lsb)) if msb is not None else None)
            continue
        if stripped.startswith("assign"):
            raise CheckError(f"{path}: assign statements are not handled: {stripped[:80]}")
        instance = INSTANCE.match(stripped)
        if not instance:
            unparsed += 1
            say(f"unparsed statement in {path}: {stripped[:100]}")
            continue
        master, name, connections = instance.groups()
        name = plain_name(name)
        design.masters[name] = master
        for pin, expression in CONNECTION.findall(connections):
            bits = bus_bits(expression, vectors)
            if len(bits) == 1:
                design.connect(name, pin, bits[0])
            else:
                width = len(bits)
                for offset, net in enumerate(bits):
                    design.connect(name, f"{pin}[{width - 1 - offset}]", net)
    if body[position:].strip():
        unparsed += 1
        say(f"unparsed text at the end of {path}: {body[position:position + 100].strip()}")
    if unparsed:
        raise CheckError(f"{unparsed} unparsed statements in {path}")
    for name, (kind, bounds) in design.ports.items():
        bits = [name] if bounds is None else bus_bits(name, {name: bounds})
        for bit in bits:
            design.sinks.setdefault(bit, [])
            if kind == "output":
                design.sinks[bit].append(("PIN", bit))
    return design, text


# DEF

def read_def(path):
    design = Connectivity()
    section = None
    buffer = ""
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words and words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if stripped.startswith("END "):
                section = None
                buffer = ""
                continue
            buffer += " " + stripped
            if not stripped.endswith(";"):
                continue
            statement = buffer.strip()
            buffer = ""
            if not statement.startswith("-"):
                continue
            words = statement.split()
            if section == "COMPONENTS":
                design.masters[plain_name(words[1])] = words[2]
            elif section == "PINS":
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                design.ports[plain_name(words[1])] = (direction.lower(), None)
                if "NET" in words:
                    design.port_nets[plain_name(words[1])] = plain_name(words[words.index("NET") + 1])
            elif section == "NETS":
                net = plain_name(words[1])
                design.sinks.setdefault(net, [])
                connections = statement.split(" + ")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if inst == "PIN":
                        if design.ports.get(plain_name(pin), ("input",))[0] == "output":
                            design.sinks[net].append(("PIN", plain_name(pin)))
                    else:
                        design.connect(plain_name(inst), plain_name(pin), net)
    if not design.masters or not design.sinks:
        raise CheckError(f"{path}: no components or nets read")
    return design


# Chain trace

def chain_step(master, pin):
    """Output pin, inversion and kind of a cell that passes the chain on from an input pin"""
    if master.startswith("SDFH") and pin == "SI":
        return "QN", 1, "flop"
    if master.startswith("DLL") and pin == "D":
        return "Q", 0, "latch"
    if re.match(r"(BUF|HB)", master) and pin == "A":
        return "Y", 0, "buffer"
    if re.match(r"(INV|CKINVDC)", master) and pin == "A":
        return "Y", 1, "inverter"
    if master == BLOCK_MASTER:
        match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
        if match:
            return f"scan_out[{match.group(1)}]", 0, "block"
    return None


def next_element(design, net):
    """Follow buffers and inverters from a net to the one chain element that it feeds, counting those passed"""
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, parity, passed = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design.sinks.get(current, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, parity, passed))
                continue
            step = chain_step(design.masters.get(inst, ""), pin)
            if step is None:
                continue
            output, inversion, kind = step
            if kind in ("buffer", "inverter"):
                out_net = design.pins[inst].get(output)
                if out_net is not None:
                    pending.append((out_net, parity ^ inversion, passed + 1))
            else:
                found.append((inst, pin, parity, passed))
    return found


def trace_chains(design, chains, block_chains=None):
    """Length and inversion of each chain from scan_in[i], with the flip-flops in order"""
    results = []
    used = set()
    problems = []
    for chain in range(chains):
        net = design.port_nets.get(f"scan_in[{chain}]", f"scan_in[{chain}]")
        flops = []
        latches = 0
        buffers = 0
        parity = 0
        length = 0
        end = None
        for _ in range(200000):
            found = next_element(design, net)
            if len(found) != 1:
                problems.append(f"chain {chain}: net {net} feeds {len(found)} chain elements "
                                f"({', '.join(f'{inst}/{pin}' for inst, pin, _, _ in found[:4])}) after {length} flip-flops")
                break
            inst, pin, inversion, passed = found[0]
            parity ^= inversion
            buffers += passed
            if inst == "port":
                end = pin
                break
            key = (inst, pin) if design.masters[inst] == BLOCK_MASTER else inst
            if key in used:
                problems.append(f"chain {chain}: {inst}/{pin} is reached twice")
                break
            used.add(key)
            master = design.masters[inst]
            output, inversion, kind = chain_step(master, pin)
            parity ^= inversion
            if kind == "flop":
                flops.append(inst)
                length += 1
            elif kind == "latch":
                latches += 1
            elif kind == "block":
                index = int(re.search(r"\d+", pin).group(0))
                if block_chains is None or index >= len(block_chains):
                    problems.append(f"chain {chain}: {inst}/{pin} has no block chain")
                    break
                block = block_chains[index]
                length += block["length"]
                parity ^= block["parity"]
                buffers += block["buffers"]
                flops.append(f"{inst}/chain{index}")
            net = design.pins[inst].get(output)
            if net is None:
                problems.append(f"chain {chain}: {inst}/{output} is not connected")
                break
        if end is None:
            problems.append(f"chain {chain}: reaches no scan output")
        elif end != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: ends at {end}")
        results.append({"chain": chain, "length": length, "parity": parity, "latches": latches,
                        "buffers": buffers, "flops": flops, "end": end})
    # Spare flip-flops stand on no chain until a metal change uses them and joins them to one
    scan_flops = {inst for inst, master in design.masters.items() if master.startswith("SDFH")}
    spare_flops = {inst for inst in scan_flops if inst.startswith(SPARE_PREFIX)} - used
    missing = scan_flops - spare_flops - used
    if missing:
        problems.append(f"{len(missing)} scan flip-flops in no chain, such as {sorted(missing)[:3]}")
    return results, problems, len(spare_flops)


# Cell models from Liberty

def parse_liberty(path, wanted):
    """Pins, functions and state groups of the wanted cells"""
    cells = {}
    stack = []
    cell = None
    group = None
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            unquoted = re.sub(r'"[^"]*"', '""', stripped)
            closes = unquoted.count("}")
            opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", stripped)
            if opened:
                kind, argument = opened.groups()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    name = argument.strip().strip('"')
                    cell = {"name": name, "pins": {}, "states": [], "attributes": {}} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        group = {"kind": "pin", "name": argument.strip().strip('"')}
                        cell["pins"][group["name"]] = group
                    elif kind in ("ff", "latch", "statetable"):
                        group = {"kind": kind, "names": [part.strip() for part in argument.split(",")]}
                        cell["states"].append(group)
                    else:
                        group = None
            for _ in range(closes):
                if stack:
                    stack.pop()
                if len(stack) <= 2:
                    group = None
                if len(stack) <= 1:
                    cell = None
            if opened or closes:
                continue
            if cell is None:
                continue
            attribute = re.match(r"^(\w+)\s*:\s*(.*?)\s*;\s*$", stripped)
            if not attribute:
                continue
            key, value = attribute.groups()
            value = value.strip('"')
            if len(stack) == 3 and group is not None:
                group[key] = value
            elif len(stack) == 2:
                cell["attributes"][key] = value
    if stack:
        raise CheckError(f"{path}: unbalanced groups")
    return cells


def verilog_expression(expression, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]|\S", expression)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.fullmatch(r"[A-Za-z_]\w*|[01]", token) or token in ("(", "!")
        if previous is not None and operand_start and (re.fullmatch(r"[A-Za-z_]\w*|[01]", previous) or previous == ")"):
            out.append("&")
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in names:
                raise CheckError(f"Liberty function names unknown signal {token}: {expression}")
            out.append(token)
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        elif token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        else:
            raise CheckError(f"unparsed Liberty function {expression}")
        previous = token
    return " ".join(out)


def cell_model(cell):
    name = cell["name"]
    pins = {pin: data for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output")}
    if cell["attributes"].get("clock_gating_integrated_cell"):
        if cell["attributes"]["clock_gating_integrated_cell"] != "latch_posedge_precontrol" or \
                set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
            raise CheckError(f"{name}: clock gate of an unknown kind")
        if name == HAND_CLOCK_GATE:
            return None
        return (f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                f"  {HAND_CLOCK_GATE} u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                f"endmodule\n")
    inputs = sorted(pin for pin, data in pins.items() if data["direction"] == "input")
    outputs = sorted(pin for pin, data in pins.items() if data["direction"] == "output")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
    names = set(inputs)
    for state in cell["states"]:
        if state["kind"] == "statetable":
            raise CheckError(f"{name}: a state table needs a model by hand")
        names.update(state["names"])
    used_names = " ".join(pins[pin].get("function", "") for pin in outputs)
    for state in cell["states"]:
        first, second = state["names"]
        keep_second = re.search(rf"\b{second}\b", used_names) is not None
        lines.append(f"  reg {first};")
        if keep_second:
            lines.append(f"  reg {second};")
        if state["kind"] == "ff":
            clock = verilog_expression(state["clocked_on"], names)
            data = verilog_expression(state["next_state"], names)
            clear = verilog_expression(state["clear"], names) if "clear" in state else None
            preset = verilog_expression(state["preset"], names) if "preset" in state else None
            events = [f"posedge {clock}" if re.fullmatch(r"\w+", clock) else f"posedge {first}_clock"]
            if not re.fullmatch(r"\w+", clock):
                lines.append(f"  wire {first}_clock = {clock};")
            if clear:
                lines.append(f"  wire {first}_clear = {clear};")
                events.append(f"posedge {first}_clear")
            if preset:
                lines.append(f"  wire {first}_preset = {preset};")
                events.append(f"posedge {first}_preset")
            branches = []
            if clear and preset:
                both_first = {"L": "1'b0", "H": "1'b1"}.get(state.get("clear_preset_var1", "X"), "1'bx")
                both_second = {"L": "1'b0", "H": "1'b1"}.get(state.get("clear_preset_var2", "X"), "1'bx")
                branches.append((f"{first}_clear && {first}_preset", both_first, both_second))
            if clear:
                branches.append((f"{first}_clear", "1'b0", "1'b1"))
            if preset:
                branches.append((f"{first}_preset", "1'b1", "1'b0"))
            branches.append((None, data, f"~({data})"))
            lines.append(f"  always @({' or '.join(events)}) begin")
            keyword = "if"
            for condition, value_first, value_second in branches:
                head = f"{keyword} ({condition}) " if condition else ("else " if keyword != "if" else "")
                body = f"{first} <= {value_first};" + (f" {second} <= {value_second};" if keep_second else "")
                lines.append(f"    {head}begin {body} end" if head or keep_second else f"    {body}")
                keyword = "else if"
            lines.append("  end")
        elif state["kind"] == "latch":
            enable = verilog_expression(state["enable"], names)
            data = verilog_expression(state["data_in"], names)
            lines.append(f"  wire {first}_enable = {enable};")
            lines.append(f"  wire {first}_data = {data};")
            lines.append(f"  always @({first}_enable or {first}_data) begin")
            lines.append(f"    if ({first}_enable === 1'b1) {first} = {first}_data;")
            lines.append(f"    else if ({first}_enable !== 1'b0 && {first} !== {first}_data) {first} = 1'bx;")
            lines.append("  end")
            if keep_second:
                lines.append(f"  always @({first}) {second} = ~{first};")
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise CheckError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_cell_models(used, pins_by_master, liberty_dir, output):
    by_vt = {}
    for master in used:
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not match or match.group(1) not in FLAVOR_VT:
            raise CheckError(f"no library for cell {master}")
        by_vt.setdefault(FLAVOR_VT[match.group(1)], set()).add(master)
    found = {}
    for vt, masters in sorted(by_vt.items()):
        for group in LIBRARY_GROUPS:
            candidates = [name for name in sorted(os.listdir(liberty_dir))
                          if name.startswith(f"asap7sc7p5t_{group}_{vt}_SS_nldm")]
            if not candidates:
                raise CheckError(f"no {group} {vt} library in {liberty_dir}")
            found.update(parse_liberty(os.path.join(liberty_dir, candidates[-1]), masters))

    # Cells without a Liberty view must be fill, tap, decap or antenna cells
    # Such a cell's connected pins, an antenna diode's for one, become inputs, so that it loads a net but never
    # drives it.
    empty = sorted(set(used) - set(found))
    missing = [master for master in empty if not PHYSICAL_CELL.match(master)]
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing)}")
    with open(output, "w") as handle:
        handle.write("// Cell models written by scripts/scan_shift.py from the kit's Liberty\n")
        for name in sorted(found):
            model = cell_model(found[name])
            if model:
                handle.write(model)
        for name in empty:
            pins = sorted(pins_by_master.get(name, ()))
            ports = f" ({', '.join(f'input {pin}' for pin in pins)})" if pins else ""
            handle.write(f"module {name}{ports};\nendmodule\n")
    connected = [name for name in empty if pins_by_master.get(name)]
    say(f"wrote {len(found)} cell models and {len(empty)} physical cells to {output}"
        f"{', connected as loads: ' + ', '.join(connected) if connected else ''}")


def write_netlist_cells(designs, liberty_dir, output):
    """Cell models for every master of the netlists but the slice and the macro"""
    used = set()
    pins_by_master = {}
    for design in designs:
        for inst, master in design.masters.items():
            if master not in (BLOCK_MASTER, RAM_MASTER):
                used.add(master)
                pins_by_master.setdefault(master, set()).update(design.pins.get(inst, {}))
    write_cell_models(used, pins_by_master, liberty_dir, output)


# Broken netlist for the negative test

def break_chain(text, traced):
    """Swap the scan inputs of two flip-flops in the middle of chains 0 and 1"""
    own = [[inst for inst in traced[chain]["flops"] if "/" not in inst] for chain in (0, 1)]
    if len(own[0]) < 4 or len(own[1]) < 4:
        raise CheckError("chains 0 and 1 have too few flip-flops of their own to break")
    first = own[0][len(own[0]) // 2]
    second = own[1][len(own[1]) // 3]
    nets = {}
    for inst in (first, second):
        pattern = re.compile(r"(\s(?:\\" + re.escape(inst) + r"\s|" + re.escape(inst) + r")\s*\((?:\\\S+\s|[^;\\])*?\.SI\()"
                             r"((?:\\\S+\s|[^()\\])*)(\))", re.S)
        match = pattern.search(text)
        if not match:
            raise CheckError(f"cannot find the scan input of {inst}")
        nets[inst] = (match.start(2), match.end(2), match.group(2))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = nets[first], nets[second]
    if start_a < start_b:
        text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    else:
        text = text[:start_b] + net_a + text[end_b:start_a] + net_b + text[end_a:]
    say(f"broken netlist: swapped the scan inputs of {first} (chain 0) and {second} (chain 1)")
    return text


# Simulation

def run_logged(command, log, timeout):
    """Run a command into a log, echo its short lines, and stop it at the time limit"""
    try:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise CheckError(f"cannot start {command.split()[0]}: {error}")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            if len(line) < 200:
                print(f"  {line.rstrip()}", flush=True)
    status = process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if expired:
        raise CheckError(f"{command.split()[0]} stopped after the limit of {timeout} s")
    return status


def run_simulation(args, level, chains, files, expected):
    work = args.work
    level_name = level
    level = f"{level}_broken" if args.break_chain else level
    cycles = max(item["length"] for item in expected) + 128
    if cycles > MAX_CYCLES:
        raise CheckError(f"{cycles} cycles exceed the bench's {MAX_CYCLES}")
    # Send runs of random length rather than random bits
    # Each bit that enters a chain toggles the logic behind every flip-flop that it passes, and runs of 1 to 48
    # equal bits cut that activity several times while the order of run lengths still fixes the alignment.
    generator = random.Random(20261221 + chains)
    streams = []
    for chain in range(chains):
        bits = []
        value = generator.randint(0, 1)
        while len(bits) < cycles:
            bits += [value] * generator.randint(1, 48)
            value ^= 1
        streams.append(bits[:cycles])
    patterns = [[streams[chain][cycle] for chain in range(chains)] for cycle in range(cycles)]
    pattern_file = os.path.join(work, f"{level}_patterns.mem")
    with open(pattern_file, "w") as handle:
        for bits in patterns:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    file_list = os.path.join(work, f"{level}_files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    top = f"scan_shift_{level_name}_tb"
    command = args.simulate.format(files=file_list, top=top)
    command += f" +patterns={pattern_file} +cycles={cycles}"
    log = os.path.join(work, f"{level}_sim.log")
    say(f"simulating {level} for {cycles} shift cycles, log {log}")
    started = time.time()
    status = run_logged(command, log, args.timeout)
    say(f"simulation of {level} took {time.time() - started:.0f} s, exit {status}")
    if status != 0:
        raise CheckError(f"simulator exit {status} on {level}")
    outputs = {}
    done = False
    for line in open(log):
        match = re.match(r"^scan-shift-tb: chain (\d+) out ([01xzXZ]+)\s*$", line)
        if match:
            bits = match.group(2).lower()[::-1]
            if len(bits) < cycles:
                raise CheckError(f"simulation log of {level}: chain {match.group(1)} has {len(bits)} samples")
            outputs[int(match.group(1))] = bits[:cycles]
        elif re.match(rf"^scan-shift-tb: done {cycles} cycles", line):
            done = True
    if not done or len(outputs) != chains:
        raise CheckError(f"simulation log of {level} has {len(outputs)} of {chains} chains"
                         f"{'' if done else ' and no end line'}")
    return measure(patterns, outputs, chains, cycles)


def find_lag(sent, seen, cycles):
    """Smallest length and inversion at which a scan output repeats a scan input"""
    inverted = sent.translate(str.maketrans("01", "10"))
    for length in range(1, cycles - 64):
        tail = seen[length - 1:]
        for parity, source in ((0, sent), (1, inverted)):
            if tail == source[:len(tail)]:
                return length, parity
    return None


def measure(patterns, outputs, chains, cycles):
    """Length and inversion of each chain, and the scan input that a broken chain's output follows"""
    sent = ["".join(str(bits[chain]) for bits in patterns) for chain in range(chains)]
    results = []
    for chain in range(chains):
        seen = outputs[chain]
        found = find_lag(sent[chain], seen, cycles)
        follows = None
        if found is None:
            for other in range(chains):
                if other != chain and find_lag(sent[other], seen, cycles):
                    follows = other
                    break
        unknown_before = found is not None and all(bit == "x" for bit in seen[:found[0] - 1])
        results.append({"chain": chain, "length": found[0] if found else None,
                        "parity": found[1] if found else None, "unknown_before": unknown_before,
                        "follows": follows})
    return results


def check_level(args, level):
    problems = []

    # Read the block's netlist and its DEF
    say(f"reading the slice netlist {args.slice_netlist} and DEF {args.slice_def}")
    slice_design, slice_text = read_netlist(args.slice_netlist, BLOCK_MASTER)
    slice_layout = read_def(args.slice_def)
    slice_expected, trouble, slice_spares = trace_chains(slice_layout, 4)
    problems += [f"slice DEF: {text}" for text in trouble]
    slice_traced, trouble, _ = trace_chains(slice_design, 4)
    problems += [f"slice netlist: {text}" for text in trouble]
    designs = [slice_design]
    texts = {"slice": (args.slice_netlist, slice_text)}
    expected = slice_expected
    traced = slice_traced
    chains = 4
    spares_apart = f"{slice_spares} spare flip-flops apart"

    # Read the top and give each slice instance the slice's chains
    if level == "top":
        say(f"reading the top netlist {args.top_netlist} and DEF {args.top_def}")
        top_design, top_text = read_netlist(args.top_netlist, "kru_top")
        top_layout = read_def(args.top_def)
        expected, trouble, top_spares = trace_chains(top_layout, 16, slice_expected)
        problems += [f"top DEF: {text}" for text in trouble]
        traced, trouble, _ = trace_chains(top_design, 16, slice_traced)
        problems += [f"top netlist: {text}" for text in trouble]
        designs.append(top_design)
        texts["top"] = (args.top_netlist, top_text)
        chains = 16
        spares_apart = f"{top_spares} spare flip-flops of the top and {slice_spares} of each slice apart"

    # List the flip-flops that no chain can hold
    for design in designs:
        plain = sorted(inst for inst, master in design.masters.items() if master.startswith("DFF"))
        name = "slice" if design is slice_design else "top"
        say(f"{name}: {len(plain)} flip-flops without scan{': ' + ', '.join(plain) if plain else ''}")

    # Compare the netlist's chains with the DEF's
    for layout, netlist in zip(expected, traced):
        if (layout["length"], layout["parity"], layout["buffers"], layout["flops"]) != \
                (netlist["length"], netlist["parity"], netlist["buffers"], netlist["flops"]):
            problems.append(f"chain {layout['chain']}: netlist ({netlist['length']} flip-flops, "
                            f"{netlist['buffers']} buffers and inverters) differs from the DEF "
                            f"({layout['length']}, {layout['buffers']})")
        say(f"{level} chain {layout['chain']}: {layout['length']} flip-flops, {layout['latches']} lockup latches, "
            f"{layout['buffers']} buffers and inverters, "
            f"{'inverting' if layout['parity'] else 'not inverting'} (from the DEF)")

    # Break one connection for the negative test
    netlist_files = {name: path for name, (path, _) in texts.items()}
    if args.break_chain:
        broken = break_chain(texts[level][1], traced)
        netlist_files[level] = os.path.join(args.work, f"{level}_broken.v")
        with open(netlist_files[level], "w") as handle:
            handle.write(broken)

    # Write cell models for every master in the netlists
    cell_file = os.path.join(args.work, "cells.v")
    write_netlist_cells(designs, args.liberty_dir, cell_file)

    # Shift the patterns through every chain
    files = [cell_file, os.path.join(args.bench_dir, f"{HAND_CLOCK_GATE}.v"), args.ram_model, netlist_files["slice"]]
    if level == "top":
        files.append(netlist_files["top"])
    files += [os.path.join(args.bench_dir, "scan_shift_driver.sv"), os.path.join(args.bench_dir, f"scan_shift_{level}_tb.sv")]
    for name in files:
        if not os.path.isfile(name):
            raise CheckError(f"missing file {name}")
    measured = run_simulation(args, level, chains, files, expected)
    shifted = 0
    for want, got in zip(expected, measured):
        verdict = "ok"
        if got["length"] is None and got["follows"] is not None:
            verdict = f"MISMATCH: the scan output repeats scan_in[{got['follows']}]"
        elif got["length"] is None:
            verdict = "MISMATCH: the scan output repeats no scan input within the run"
        elif (got["length"], got["parity"]) != (want["length"], want["parity"]):
            verdict = f"MISMATCH: expected {want['length']} flip-flops, {'inverting' if want['parity'] else 'not inverting'}"
        elif not got["unknown_before"]:
            verdict = "MISMATCH: the output was known before the pattern reached it"
        if verdict != "ok":
            problems.append(f"simulation found chain {want['chain']} broken")
        else:
            shifted += 1
        if got["length"] is None:
            say(f"{level} chain {want['chain']}: {verdict}")
        else:
            say(f"{level} chain {want['chain']}: simulated length {got['length']}, "
                f"{'inverting' if got['parity'] else 'not inverting'}: {verdict}")
    say(f"{level}: {chains} chains, {sum(item['length'] for item in expected)} flip-flops, "
        f"{sum(item['latches'] for item in expected)} lockup latches, "
        f"{sum(item['buffers'] for item in expected)} buffers and inverters, {shifted} of {chains} shifted as traced, "
        f"{spares_apart}")
    return problems


# Reset from an unknown start

def routed_sources(args):
    """Cell models and the routed netlists of both levels, the top's control reset tied off for the negative test"""
    say(f"reading the slice netlist {args.slice_netlist} and the top netlist {args.top_netlist}")
    slice_design, _ = read_netlist(args.slice_netlist, BLOCK_MASTER)
    top_design, top_text = read_netlist(args.top_netlist, "kru_top")
    top_file = args.top_netlist
    if args.break_reset:
        top_text, count = re.subn(r"\(\s*ctl_rst_n\s*\)", "(1'b1)", top_text)
        if count == 0:
            raise CheckError(f"{args.top_netlist} connects no cell to ctl_rst_n")
        top_file = os.path.join(args.work, "top_no_control_reset.v")
        with open(top_file, "w") as handle:
            handle.write(top_text)
        say(f"broken netlist: tied {count} cell inputs on ctl_rst_n high in {top_file}")
    cell_file = os.path.join(args.work, "cells.v")
    write_netlist_cells([slice_design, top_design], args.liberty_dir, cell_file)
    return [cell_file, args.slice_netlist, top_file]


def check_reset(args):
    problems = []
    if args.top_netlist:
        if not (args.slice_netlist and args.liberty_dir) or args.patch:
            raise CheckError("the routed netlists need --slice-netlist and --liberty-dir, and take no patch")
        sources = routed_sources(args)
    else:
        if not args.design or args.break_reset:
            raise CheckError("the RTL needs --design, and --break-reset needs the routed netlists")
        with open_text(args.design) as handle:
            sources = json.load(handle)["files"]

    # Apply the deliberate bug to a copy of the RTL
    if args.patch:
        with open_text(args.patch) as handle:
            first_line = handle.readline()
        if "deliberate test bug" not in first_line.lower():
            raise CheckError(f"{args.patch} does not say that it is a deliberate test bug")
        copy_dir = os.path.join(args.work, "patched")
        shutil.rmtree(copy_dir, ignore_errors=True)
        for name in sources:
            os.makedirs(os.path.join(copy_dir, os.path.dirname(name)), exist_ok=True)
            shutil.copyfile(name, os.path.join(copy_dir, name))
        say(f"applying {args.patch} to a copy in {copy_dir}")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", copy_dir, "-i", os.path.abspath(args.patch)],
                                capture_output=True, text=True)
        print(result.stdout.rstrip(), flush=True)
        if result.returncode != 0:
            raise CheckError(f"the patch does not apply: {result.stderr.strip()}")
        changed = [name for name in sources if open(name).read() != open(os.path.join(copy_dir, name)).read()]
        if not changed:
            raise CheckError("the patch changed no source file")
        say(f"patched {', '.join(changed)}")
        sources = [os.path.join(copy_dir, name) for name in sources]

    # Simulate each reset sequence
    # The RTL instantiates the clock gate and the revision bits' tie cells, which need models of their own
    files = [os.path.join(args.bench_dir, f"{cell}.v") for cell in [HAND_CLOCK_GATE] + RTL_TIE_CELLS] + \
            [args.ram_model] + sources + [os.path.join(args.bench_dir, "reset_x_tb.sv")]
    for name in files:
        if not os.path.isfile(name):
            raise CheckError(f"missing file {name}")
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    for scenario in args.scenario:
        log = os.path.join(args.work, f"{scenario}{'_patched' if args.patch or args.break_reset else ''}.log")
        command = args.simulate.format(files=file_list, top="reset_x_tb") + f" +scenario={scenario}"
        if args.top_netlist:
            command += " +netlist"
        say(f"simulating the {scenario} reset sequence, log {log}")
        started = time.time()
        status = run_logged(command, log, args.timeout)
        summary = None
        passed = False
        for line in open(log):
            match = re.match(r"^reset-x-tb: (\d+) cycles checked, (\d+) with an unknown control output, "
                             r"(\d+) with a port open in reset", line)
            if match:
                summary = [int(value) for value in match.groups()]
            if line.strip() == "reset-x-tb: PASS":
                passed = True
        say(f"{scenario}: {time.time() - started:.0f} s, exit {status}, "
            f"{'no summary' if summary is None else f'{summary[0]} cycles checked, {summary[1]} unknown, {summary[2]} open in reset'}")
        if summary is not None and summary[1] > 0:
            problems.append(f"simulation found unknown control outputs after reset in the {scenario} sequence")
        if summary is not None and summary[2] > 0:
            problems.append(f"simulation found a port open in reset in the {scenario} sequence")
        if summary is None or status != 0 or not passed:
            if not (summary and (summary[1] or summary[2])):
                problems.append(f"the {scenario} sequence did not pass (exit {status}"
                                f"{', no summary' if summary is None else ''})")
    return problems


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    shift = commands.add_parser("shift", help="shift patterns through the scan chains of a stitched netlist")
    shift.add_argument("--level", choices=["slice", "top"], required=True)
    shift.add_argument("--slice-netlist", required=True)
    shift.add_argument("--slice-def", required=True)
    shift.add_argument("--top-netlist")
    shift.add_argument("--top-def")
    shift.add_argument("--liberty-dir", required=True)
    shift.add_argument("--break-chain", action="store_true", help="swap two scan connections in a copy of the netlist")
    reset = commands.add_parser("reset", help="simulate the reset sequences of the RTL or the routed netlists "
                                              "from an unknown start")
    reset.add_argument("--design", help="file list of the RTL")
    reset.add_argument("--scenario", action="append", choices=["both", "core", "control"], required=True)
    reset.add_argument("--patch", help="deliberate bug to apply to a copy of the RTL")
    reset.add_argument("--slice-netlist")
    reset.add_argument("--top-netlist", help="simulate the routed netlists in place of the RTL")
    reset.add_argument("--liberty-dir")
    reset.add_argument("--break-reset", action="store_true", help="tie the control reset high in a copy of the top netlist")
    for command in (shift, reset):
        command.add_argument("--ram-model", required=True)
        command.add_argument("--bench-dir", default="tests/scan")
        command.add_argument("--work", required=True)
        command.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
        command.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    global prefix
    prefix = PREFIX[args.command]
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    name = args.level if args.command == "shift" else ", ".join(args.scenario)
    if args.command == "reset" and args.top_netlist:
        name += " on the routed netlists"
    try:
        if args.command == "reset":
            problems = check_reset(args)
        elif args.level == "top" and not (args.top_netlist and args.top_def):
            problems = ["the top needs --top-netlist and --top-def"]
        else:
            problems = check_level(args, args.level)
    except CheckError as error:
        problems = [str(error)]
    except (OSError, ValueError, KeyError, IndexError) as error:
        problems = [f"{type(error).__name__}: {error}"]
    for problem in problems:
        say(f"problem: {problem}")
    elapsed = time.time() - started
    if problems:
        say(f"FAIL {name}, {len(problems)} problems, {elapsed:.0f} s")
        return 1
    say(f"PASS {name}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
