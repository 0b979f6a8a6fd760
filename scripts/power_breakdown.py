#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import gzip
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

GROUPS = [
    ("power_mw", "total, as judged"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
]

KINDS = ["macro", "flop", "gate", "tree", "logic"]
KIND_TITLES = {
    "macro": "SRAM macros",
    "flop": "flops",
    "gate": "clock gates",
    "tree": "clock tree",
    "logic": "other logic",
}

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_ROOT = "core_clk"


class MeasureError(Exception):
    pass


def progress(message):
    print(f"power breakdown: {message}", file=sys.stderr, flush=True)


def need_file(path):
    if not path.is_file():
        raise MeasureError(f"missing file: {path}")
    return path


def milliwatts(watts):
    return watts * 1e3


# reStructuredText output

def rst_table(headers, rows):
    text_rows = [[str(cell) for cell in row] for row in rows]
    for row in text_rows:
        if len(row) != len(headers):
            raise MeasureError(f"table row has {len(row)} cells for {len(headers)} columns")
        if not row[0]:
            raise MeasureError("table row with an empty first cell")
    widths = [max([len(headers[column])] + [len(row[column]) for row in text_rows])
              for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        padded = []
        for column, cell in enumerate(cells):
            numeric = column > 0 and re.fullmatch(r"[-+]?[\d.,]+%?", cell) is not None
            padded.append(cell.rjust(widths[column]) if numeric else cell.ljust(widths[column]))
        return " ".join(padded).rstrip()

    lines = [rule, line(headers), rule]
    lines += [line(row) for row in text_rows]
    lines.append(rule)
    return "\n".join(lines)


def heading(title, mark="-"):
    return f"{title}\n{mark * len(title)}"


def mw(value, places=2):
    return f"{value:.{places}f}"


def pct(value, places=1):
    return f"{100.0 * value:.{places}f}%"


# sign-off report

def read_report(folder):
    path = need_file(folder / "report.json")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise MeasureError(f"{path}: not JSON: {error}")
    figures = data.get("figures")
    if not isinstance(figures, dict):
        raise MeasureError(f"{path}: no figures")
    wanted = [key for key, _ in GROUPS] + ["workload_ns"]
    found = {}
    for key in wanted:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise MeasureError(f"{path}: figure {key} is missing or not a number")
        found[key] = float(value)
    items = data.get("checks", {}).get("power", {}).get("items")
    if not isinstance(items, list) or not items:
        raise MeasureError(f"{path}: the power check has no items")
    found["power_items"] = [f"{item.get('status')}  {item.get('name')}: {item.get('text')}" for item in items]

    # The clock period comes from the workload run that gave the activity,
    # since a run of the power check alone records no timing figures.
    log = need_file(folder / "activity" / "run.log")
    clock = re.search(r"^SIGNOFF clock core_clk ([0-9.]+) ", log.read_text(), re.M)
    if not clock:
        raise MeasureError(f"{log}: no clock line of core_clk")
    found["period_core_clk_ns"] = float(clock.group(1))
    return found


def read_session(folder):
    """Inputs of the sign-off power session, as its script names them."""
    path = need_file(folder / "power" / "power.tcl")
    text = path.read_text()
    session = {}
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not libs:
        raise MeasureError(f"{path}: no Liberty list")
    session["libs"] = [Path(name) for name in re.findall(r'"([^"]+)"', libs.group(1))]
    for key in ("odb", "spef", "annotate"):
        match = re.search(rf'^set ::so::{key} "([^"]*)"$', text, re.M)
        if not match:
            raise MeasureError(f"{path}: no {key} path")
        session[key] = Path(match.group(1)) if match.group(1) else None
    if not session["libs"]:
        raise MeasureError(f"{path}: empty Liberty list")
    return session


# Liberty

LIBERTY_GROUP = re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")
LIBERTY_ONE_LINE = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{(.*)\}\s*;?$")
LIBERTY_COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
LIBERTY_SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
STANDARD_SKIP = {"timing", "internal_power", "leakage_power", "normalized_driver_waveform"}


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == value[-1] == '"':
        return value[1:-1]
    return value


def read_liberty(path, skip=()):
    need_file(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    root = Group("file", str(path))
    stack = [root]
    skipping = 0
    pending = ""
    start = 0
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if skipping:
            skipping += line.count("{") - line.count("}")
            continue
        if pending:
            line = pending + " " + line
        elif line.endswith("\\"):
            start = number
        if line.endswith("\\"):
            pending = line[:-1].strip()
            continue
        pending = ""
        if not line:
            continue
        if line in ("}", "};"):
            if len(stack) == 1:
                raise MeasureError(f"{path}:{number}: unbalanced brace")
            stack.pop()
            continue
        match = LIBERTY_ONE_LINE.match(line)
        if match:
            group = Group(match.group(1), [unquote(arg) for arg in match.group(2).split(",") if arg.strip()])
            group.attrs["body"] = match.group(3).strip()
            stack[-1].groups.append(group)
            continue
        match = LIBERTY_GROUP.match(line)
        if match:
            if match.group(1) in skip:
                skipping = 1
                continue
            group = Group(match.group(1), [unquote(arg) for arg in match.group(2).split(",") if arg.strip()])
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = LIBERTY_SIMPLE.match(line)
        if match:
            stack[-1].attrs[match.group(1)] = unquote(match.group(2))
            continue
        match = LIBERTY_COMPLEX.match(line)
        if match:
            stack[-1].attrs.setdefault(match.group(1), match.group(2).strip())
            continue
        raise MeasureError(f"{path}:{start if start else number}: unparsed Liberty line: {line[:80]}")
    if pending or skipping or len(stack) != 1:
        raise MeasureError(f"{path}: file ends inside a group or a continued line")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise MeasureError(f"{path}: expected one library group")
    return libraries[0]


def unit_scale(text, units, path):
    match = re.fullmatch(r"\s*1?\s*([a-zA-Z]*)\s*", text)
    if not match or match.group(1).lower() not in units:
        raise MeasureError(f"{path}: unit {text!r} not read")
    return units[match.group(1).lower()]


class Cell:
    __slots__ = ("name", "pins", "sequential", "gate", "buffer", "tie", "memory", "library", "leakage")

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.gate = False
        self.buffer = None
        self.tie = False
        self.memory = False
        self.library = None
        self.leakage = None

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "output"]

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "input"]

    def clock_pins(self):
        return [name for name, pin in self.pins.items() if pin["clock"]]


def bus_widths(library, cell_group):
    widths = {}
    for scope in (library, cell_group):
        for group in scope.children("type"):
            width = group.attrs.get("bit_width")
            if width is None:
                continue
            widths[group.args[0]] = int(width)
    return widths


def read_cells(libraries, macro_paths):
    cells = {}
    for path in libraries:
        is_macro = path in macro_paths
        library = read_liberty(path, skip=() if is_macro else STANDARD_SKIP)
        for cell_group in library.children("cell"):
            cell = Cell(cell_group.args[0])
            cell.library = library
            cell.memory = is_macro or bool(cell_group.children("memory"))
            cell.sequential = bool(cell_group.children("ff") or cell_group.children("latch"))
            cell.gate = "clock_gating_integrated_cell" in cell_group.attrs
            widths = bus_widths(library, cell_group)
            pin_groups = [(group, None) for group in cell_group.children("pin")]
            pin_groups += [(group, widths.get(group.attrs.get("bus_type"))) for group in cell_group.children("bus")]
            for group, width in pin_groups:
                for name in group.args:
                    cell.pins[name] = {
                        "direction": group.attrs.get("direction"),
                        "clock": group.attrs.get("clock") == "true",
                        "enable": group.attrs.get("clock_gate_enable_pin") == "true",
                        "function": group.attrs.get("function"),
                        "group": group,
                        "width": width,
                    }
            ins = cell.inputs()
            outs = cell.outputs()
            if len(ins) == 1 and len(outs) == 1:
                function = re.sub(r"[\s()]", "", cell.pins[outs[0]]["function"] or "")
                if function == ins[0]:
                    cell.buffer = "buffer"
                elif function in (f"!{ins[0]}", f"{ins[0]}'"):
                    cell.buffer = "inverter"
            if not ins and len(outs) == 1:
                cell.tie = (cell.pins[outs[0]]["function"] or "").strip() in ("0", "1")
            if "cell_leakage_power" in cell_group.attrs:
                cell.leakage = float(cell_group.attrs["cell_leakage_power"])
            cells.setdefault(cell.name, cell)
    return cells


# Liberty power of a macro pin, as the timer weighs it

def when_probability(expression, duty_of, where):
    tokens = re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?|[!()*&+|']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            other = both()
            value = 1.0 - (1.0 - value) * (1.0 - other)
        return value

    def both():
        value = single()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value *= single()
        return value

    def single():
        token = take() if peek() is not None else None
        if token == "!":
            return 1.0 - single()
        if token == "(":
            value = either()
            if take() != ")":
                raise MeasureError(f"{where}: unbalanced when {expression!r}")
        elif token in ("0", "1"):
            value = float(token)
        elif token and re.fullmatch(r"[A-Za-z_]\w*(?:\[\d+\])?", token):
            value = duty_of(token)
        else:
            raise MeasureError(f"{where}: when {expression!r} not read")
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    value = either()
    if position != len(tokens):
        raise MeasureError(f"{where}: when {expression!r} not read")
    return value


def table_energy(group, where):
    """One value of a power table that must not depend on slew or load."""
    values = group.attrs.get("values")
    if values is None:
        raise MeasureError(f"{where}: power table without values")
    numbers = [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", values)]
    if not numbers:
        raise MeasureError(f"{where}: empty power table")
    if max(numbers) - min(numbers) > 1e-9 * max(1.0, abs(max(numbers))):
        raise MeasureError(f"{where}: power table varies with slew or load, which needs the timer")
    return numbers[0]


def macro_pin_power(cell, pin_name, density, duty_of, energy_unit, where):
    pin = cell.pins[pin_name]
    watts = 0.0
    for power in pin["group"].children("internal_power"):
        energies = []
        for kind in ("rise_power", "fall_power"):
            for table in power.children(kind):
                energies.append(table_energy(table, f"{where} {pin_name} {kind}"))
        if not energies:
            continue
        energy = sum(energies) / len(energies) * energy_unit
        weight = 1.0
        if "when" in power.attrs:
            weight = when_probability(power.attrs["when"], duty_of, f"{where} {pin_name}")
        watts += energy * weight * density
    return watts


# activity of the workload run

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    need_file(path)
    activity = {}
    applied = False
    with path.open() as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if line.startswith("foreach "):
                applied = True
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise MeasureError(f"{path}:{number}: unparsed activity line: {line[:80]}")
            try:
                density = float(match.group(2))
                duty = float(match.group(3))
            except ValueError:
                raise MeasureError(f"{path}:{number}: activity is not a number: {line[:80]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
    if not applied:
        raise MeasureError(f"{path}: no applying loop after the activities, so the file is cut short")
    if not activity:
        raise MeasureError(f"{path}: no activity")
    return activity


def activity_of(activity, key):
    if key not in activity:
        raise MeasureError(f"no activity for {key} in the workload run")
    return activity[key]


# per-instance power table

def read_instance_table(path, footer=False):
    need_file(path)
    table = {}
    complete = not footer
    with path.open() as handle:
        for number, raw in enumerate(handle, 1):
            fields = raw.rstrip("\n").split("\t")
            if number == 1:
                if fields != TABLE_HEADER:
                    raise MeasureError(f"{path}:1: header is not {' '.join(TABLE_HEADER)}")
                continue
            if footer and fields[0].startswith("# "):
                complete = fields[0] == f"# {len(table)} instances"
                if not complete:
                    raise MeasureError(f"{path}:{number}: footer {fields[0]!r} does not match {len(table)} rows")
                continue
            if len(fields) != 6:
                raise MeasureError(f"{path}:{number}: unparsed line: {raw.strip()[:80]}")
            try:
                numbers = [float(value) for value in fields[2:]]
            except ValueError:
                raise MeasureError(f"{path}:{number}: power is not a number: {raw.strip()[:80]}")
            if fields[0] in table:
                raise MeasureError(f"{path}:{number}: instance {fields[0]} twice")
            table[fields[0]] = (fields[1], *numbers)
    if not complete:
        raise MeasureError(f"{path}: no footer, so the table is cut short")
    if not table:
        raise MeasureError(f"{path}: no instances")
    return table


# netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def read_netlist(path):
    need_file(path)
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = NETLIST_TOKEN.findall(text)
    if len("".join(tokens)) != len(re.sub(r"\s+", "", text)):
        raise MeasureError(f"{path}: characters that are not Verilog tokens")
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise MeasureError(f"{path}: file ends inside a statement")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise MeasureError(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        token = take()
        if token == "{":
            parts = []
            while True:
                part = expression()
                parts.extend(part if isinstance(part, list) else [part])
                separator = take()
                if separator == "}":
                    return parts
                if separator != ",":
                    raise MeasureError(f"{path}: unparsed concatenation near token {position}")
        if re.fullmatch(r"\d+'[bBoOdDhH].*", token):
            return None
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", token):
            raise MeasureError(f"{path}: unparsed connection {token!r} near token {position}")
        net = name(token)
        if peek() == "[":
            take("[")
            index = take()
            if peek() == ":":
                raise MeasureError(f"{path}: part select on {net} not read")
            take("]")
            net = f"{net}[{index}]"
        return net

    take("module")
    top = name(take())
    take("(")
    while take() != ")":
        pass
    take(";")
    ports = {}
    instances = []
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                width = (msb, lsb)
            while True:
                net = name(take())
                if token != "wire":
                    if width is None:
                        ports[net] = token
                    else:
                        step = 1 if width[1] >= width[0] else -1
                        for bit in range(width[0], width[1] + step, step):
                            ports[f"{net}[{bit}]"] = token
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    raise MeasureError(f"{path}: unparsed {token} declaration near token {position}")
            continue
        if token == "assign":
            raise MeasureError(f"{path}: assign statements are not read")
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            raise MeasureError(f"{path}: unparsed statement at {token!r} near token {position}")
        cell = token
        if peek() == "#":
            raise MeasureError(f"{path}: parameters on {cell} not read")
        instance = name(take())
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = expression() if peek() != ")" else None
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        instances.append(Instance(instance, cell, pins))
    if position != len(tokens):
        raise MeasureError(f"{path}: more than one module, which is not read")
    return top, ports, instances


# clock network

def unit_of(name):
    if "." not in name:
        return None
    parts = name.split(".")
    if re.fullmatch(r"g_\w+\[\d+\]", parts[0]) and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def trace_clocks(instances, cells, ports):
    if ports.get(CLOCK_ROOT) != "input":
        raise MeasureError(f"the netlist has no input port {CLOCK_ROOT}")
    sinks = defaultdict(list)
    for instance in instances:
        cell = cells[instance.cell]
        for pin, net in instance.pins.items():
            if isinstance(net, str) and cell.pins[pin]["direction"] == "input":
                sinks[net].append((instance, pin))

    tree = {}
    flops = {}
    gates = {}
    macros = {}
    strays = []
    clock_nets = {CLOCK_ROOT}
    parent = {}
    queue = [(CLOCK_ROOT, CLOCK_ROOT, None)]
    while queue:
        net, root, above = queue.pop()
        for instance, pin in sinks.get(net, []):
            cell = cells[instance.cell]
            if cell.buffer:
                if instance.name in tree:
                    raise MeasureError(f"clock buffer {instance.name} reached twice")
                tree[instance.name] = root
                parent[instance.name] = above
                output = instance.pins.get(cell.outputs()[0])
                if isinstance(output, str):
                    clock_nets.add(output)
                    queue.append((output, root, instance.name))
            elif cell.gate and cell.pins[pin]["clock"]:
                gates[instance.name] = root
                parent[instance.name] = above
                output = instance.pins.get(cell.outputs()[0])
                if isinstance(output, str):
                    clock_nets.add(output)
                    queue.append((output, instance.name, None))
            elif cell.memory and cell.pins[pin]["clock"]:
                macros[instance.name] = root
                parent[instance.name] = above
            elif cell.sequential and cell.pins[pin]["clock"]:
                flops[instance.name] = root
                parent[instance.name] = above
            else:
                strays.append((instance.name, pin, net))
    return {
        "tree": tree,
        "flops": flops,
        "gates": gates,
        "macros": macros,
        "strays": strays,
        "nets": clock_nets,
        "parent": parent,
    }


def tree_shares(trace, power_of):
    """Share out every clock buffer's power over the sink pins below it, one share per pin."""
    below = defaultdict(Counter)
    for sink_kind in ("flops", "gates", "macros"):
        for name, root in trace[sink_kind].items():
            key = (sink_kind, name)
            node = trace["parent"][name]
            while node is not None:
                below[node][key] += 1
                node = trace["parent"][node]
    shares = Counter()
    for buffer in trace["tree"]:
        counts = below[buffer]
        total = sum(counts.values())
        if total == 0:
            shares[("none", buffer)] += power_of(buffer)
            continue
        for key, count in counts.items():
            shares[key] += power_of(buffer) * count / total
    return shares


# clock-only session with the timer

SESSION_TCL = """\
# Power with only the clock nets toggling
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_db {odb}

# Read the extracted parasitics with their own divider.
sta::set_path_divider {divider}
read_spef {spef}
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source {sdc}
source {activity}

# Apply the activity to every pin and input port.
foreach pin [get_pins -hierarchical *] {{
    set key [string map {{\\\\ {{}} / .}} [get_full_name $pin]]
    if {{[info exists activity($key)]}} {{
        sta::set_power_pin_activity $pin {{*}}$activity($key)
    }}
}}
foreach port [get_ports *] {{
    set key [string map {{\\\\ {{}}}} [get_full_name $port]]
    if {{[info exists activity($key)]}} {{
        sta::set_power_input_port_activity $port {{*}}$activity($key)
    }}
}}

# Write each instance's power.
set table [open {table} w]
puts $table "instance\\tcell\\tinternal_w\\tswitching_w\\tleakage_w\\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {{
    set name [string map {{\\\\ {{}}}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {{*}}[sta::instance_power $inst [sta::cmd_scene]]] \\t]
    incr count
}}
puts $table "# $count instances"
close $table
report_power
"""


def tcl_quote(text):
    return '"' + re.sub(r'([\\$\[\]"{}])', r"\\\1", text) + '"'


def clock_pin_keys(instances, trace, cells):
    keys = {CLOCK_ROOT}
    for instance in instances:
        for pin, net in instance.pins.items():
            if isinstance(net, str) and net in trace["nets"]:
                keys.add(f"{instance.name}.{pin}")
    return keys


def stamp_of(paths):
    return {str(path): [path.stat().st_size, int(path.stat().st_mtime)] for path in paths}


def run_clock_session(work, session, signoff, activity, keep, threads, reuse):
    work.mkdir(parents=True, exist_ok=True)
    table = work / "clock_only.tsv"
    stamp_path = work / "clock_only.stamp"
    inputs = [session["odb"], session["spef"], session["annotate"], signoff / "power" / "ports.sdc"] + session["libs"]
    for path in inputs:
        if path is None:
            raise MeasureError("the sign-off power session has no parasitics, which this session needs")
        need_file(path)
    stamp = {"inputs": stamp_of(inputs), "kept": len(keep)}
    if reuse and table.is_file() and stamp_path.is_file():
        if json.loads(stamp_path.read_text()) == stamp:
            progress(f"reusing {table}")
            return read_instance_table(table, footer=True)
        progress("inputs changed since the last clock-only session, so it runs again")

    progress(f"writing the clock-only activity ({len(keep)} pins keep their toggle rate)")
    activity_path = work / "clock_activity.tcl"
    with activity_path.open("w") as handle:
        for key, (density, duty) in activity.items():
            rate = density if key in keep else 0.0
            handle.write(f"set {tcl_quote('activity(' + key + ')')} {{{rate:.6g} {duty:.6g}}}\n")

    with session["spef"].open() as handle:
        divider = None
        for _ in range(50):
            line = handle.readline()
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                break
    if divider is None:
        raise MeasureError(f"{session['spef']}: no DIVIDER in its header")

    script = work / "clock_only.tcl"
    script.write_text(SESSION_TCL.format(
        libs=" ".join(str(path) for path in session["libs"]),
        odb=session["odb"], divider=divider, spef=session["spef"],
        sdc=signoff / "power" / "ports.sdc", activity=activity_path, table=table))
    if table.exists():
        table.unlink()
    log = work / "clock_only.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(script)]
    progress(f"running the clock-only session, log in {log}")
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise MeasureError(f"the clock-only session exited with {result.returncode}; see {log}")
    rows = read_instance_table(table, footer=True)
    stamp_path.write_text(json.dumps(stamp))
    return rows


# main

def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, unit and cause.")
    parser.add_argument("signoff", type=Path, help="sign-off output folder of one level")
    parser.add_argument("netlist", type=Path, help="final netlist (final.v)")
    parser.add_argument("--clock-session", type=Path, metavar="FOLDER",
                        help="run the timer in FOLDER with only the clock nets toggling")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="reuse FOLDER's table when its inputs are unchanged")
    args = parser.parse_args()

    signoff = args.signoff
    if not signoff.is_dir():
        raise MeasureError(f"missing folder: {signoff}")

    progress(f"reading {signoff / 'report.json'}")
    report = read_report(signoff)
    period_ns = report["period_core_clk_ns"]
    cycles = report["workload_ns"] / period_ns

    session = read_session(signoff)
    macro_libs = sorted((signoff / "power").glob("macro*.lib"))
    if not macro_libs:
        raise MeasureError(f"missing file: {signoff / 'power' / 'macro*.lib'}")
    for path in macro_libs:
        if path.resolve() not in [lib.resolve() for lib in session["libs"]]:
            raise MeasureError(f"{path} is not read by the sign-off power session")
    progress(f"reading {len(session['libs'])} Liberty files")
    cells = read_cells(session["libs"], set(macro_libs))

    progress(f"reading {signoff / 'power' / 'instances.tsv'}")
    power = read_instance_table(signoff / "power" / "instances.tsv")

    progress(f"reading {args.netlist}")
    top, ports, instances = read_netlist(args.netlist)
    progress(f"{len(instances)} instances in {top}")
    for instance in instances:
        if instance.cell not in cells and not instance.pins:
            cells[instance.cell] = Cell(instance.cell)
        if instance.cell not in cells:
            raise MeasureError(f"cell {instance.cell} of {instance.name} has no Liberty view")
        for pin in instance.pins:
            if pin not in cells[instance.cell].pins:
                raise MeasureError(f"{instance.name}: cell {instance.cell} has no pin {pin}")
    names = {instance.name for instance in instances}
    missing = sorted(names - set(power))
    if missing:
        raise MeasureError(f"{len(missing)} netlist instances are not in instances.tsv, for example {missing[:3]}")

    # Fill, tap and decap cells have no Liberty view and no signal pins, and may be left out of the netlist.
    for name in sorted(set(power) - names):
        cell_name = power[name][0]
        if cell_name in cells and cells[cell_name].pins:
            raise MeasureError(f"instances.tsv has {name} ({cell_name}), which the netlist lacks")
        cells.setdefault(cell_name, Cell(cell_name))
        instances.append(Instance(name, cell_name, {}))
        names.add(name)
    for instance in instances:
        if not cells[instance.cell].pins and any(power[instance.name][1:]):
            raise MeasureError(f"{instance.name} ({instance.cell}) has no signal pins and yet draws power")

    activity_path = signoff / "activity" / "activity.tcl"
    progress(f"reading {activity_path}")
    activity = read_activity(activity_path)

    progress("tracing the clock network from core_clk")
    trace = trace_clocks(instances, cells, ports)
    by_name = {instance.name: instance for instance in instances}
    unreached = [instance.name for instance in instances
                 if cells[instance.cell].clock_pins() and not cells[instance.cell].buffer
                 and instance.name not in trace["flops"] and instance.name not in trace["gates"]
                 and instance.name not in trace["macros"]]
    if unreached:
        raise MeasureError(f"{len(unreached)} clocked cells not reached from {CLOCK_ROOT}, for example {unreached[:3]}")
    nested = [name for name, root in trace["gates"].items() if root != CLOCK_ROOT]

    def total_of(name):
        return power[name][4]

    # Sort every instance by cell kind
    kind = {}
    for instance in instances:
        cell = cells[instance.cell]
        if cell.memory:
            kind[instance.name] = "macro"
        elif cell.gate:
            kind[instance.name] = "gate"
        elif cell.sequential:
            kind[instance.name] = "flop"
        elif instance.name in trace["tree"]:
            kind[instance.name] = "tree"
        else:
            kind[instance.name] = "logic"

    table_sum = sum(row[4] for row in power.values())
    check_sum = report["internal_power_mw"] + report["switching_power_mw"] + report["leakage_power_mw"]
    if abs(milliwatts(table_sum) - check_sum) > 0.01:
        raise MeasureError(f"instances.tsv sums to {milliwatts(table_sum):.3f} mW, report.json's internal, "
                           f"switching and leakage to {check_sum:.3f} mW")

    # Rebuild each macro's power from Liberty and activity
    macro_names = sorted(name for name, value in kind.items() if value == "macro")
    macro_rows = {}
    for name in macro_names:
        cell = cells[by_name[name].cell]
        library = cell.library
        where = f"{name} ({cell.name})"
        energy_unit = (unit_scale(library.attrs.get("capacitive_load_unit", "").split(",")[-1],
                                  {"pf": 1e-12, "ff": 1e-15}, where)
                       * float(library.attrs.get("capacitive_load_unit", "1,").split(",")[0])
                       * unit_scale(library.attrs.get("voltage_unit", "").strip('"'), {"v": 1.0, "mv": 1e-3}, where) ** 2)
        leakage_unit = unit_scale(library.attrs.get("leakage_power_unit", ""),
                                  {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12}, where)
        if cell.leakage is None:
            raise MeasureError(f"{where}: no cell_leakage_power")

        def duty_of(pin, name=name):
            return activity_of(activity, f"{name}.{pin}")[1]

        clock_pin = cell.clock_pins()
        if len(clock_pin) != 1:
            raise MeasureError(f"{where}: expected one clock pin, found {clock_pin}")
        clock_pin = clock_pin[0]
        for pin_name in ("ce_in", "we_in", "addr_in", "wd_in"):
            if pin_name not in cell.pins:
                raise MeasureError(f"{where}: no pin {pin_name}")
        parts = {"clock": 0.0, "pins": 0.0, "bus": 0.0}
        for pin_name in cell.inputs():
            pin = cell.pins[pin_name]
            bits = [pin_name] if pin["width"] is None else [f"{pin_name}[{bit}]" for bit in range(pin["width"])]
            for bit in bits:
                density = activity_of(activity, f"{name}.{bit}")[0]
                watts = macro_pin_power(cell, pin_name, density, duty_of, energy_unit, where)
                part = "clock" if pin_name == clock_pin else "pins" if pin["width"] is None else "bus"
                parts[part] += watts
        clock_group = cell.pins[clock_pin]["group"].children("internal_power")
        clock_energy = [table_energy(table, where) * energy_unit
                        for power_group in clock_group for table in power_group.groups]
        clock_when = [power_group.attrs["when"] for power_group in clock_group if "when" in power_group.attrs]
        leakage = cell.leakage * leakage_unit
        row = power[name]
        counted = parts["clock"] + parts["pins"] + leakage
        with_bus = counted + parts["bus"]
        timer = row[1] + row[3]
        if abs(counted - timer) <= 0.002 * timer:
            bus_counted = False
        elif abs(with_bus - timer) <= 0.002 * timer:
            bus_counted = True
        else:
            raise MeasureError(f"{where}: Liberty gives {milliwatts(counted):.4f} mW without and "
                               f"{milliwatts(with_bus):.4f} mW with the bus pins, the table {milliwatts(timer):.4f} mW")
        macro_rows[name] = {
            "cell": cell.name,
            "clock": parts["clock"],
            "pins": parts["pins"],
            "bus": parts["bus"],
            "bus_counted": bus_counted,
            "leakage": leakage,
            "switching": row[2],
            "table": row[4],
            "clock_energy": clock_energy,
            "clock_when": clock_when,
            "ce": activity_of(activity, f"{name}.ce_in")[1],
            "we": activity_of(activity, f"{name}.we_in")[1],
            "address": [activity_of(activity, f"{name}.addr_in[{bit}]")[0]
                        for bit in range(cell.pins["addr_in"]["width"])],
            "data": [activity_of(activity, f"{name}.wd_in[{bit}]")[0]
                     for bit in range(cell.pins["wd_in"]["width"])],
            "root": trace["macros"].get(name),
        }
    macro_added = report["macro_power_mw"] - milliwatts(sum(power[name][4] for name in macro_names))

    # Read each clock gate's enable
    gate_rows = {}
    for name in trace["gates"]:
        cell = cells[by_name[name].cell]
        enables = [pin for pin in cell.inputs() if cell.pins[pin]["enable"]]
        if len(enables) != 1:
            raise MeasureError(f"{name}: cell {cell.name} has no single clock_gate_enable_pin")
        gate_rows[name] = {
            "duty": activity_of(activity, f"{name}.{enables[0]}")[1],
            "flops": sum(1 for root in trace["flops"].values() if root == name),
            "macros": sum(1 for root in trace["macros"].values() if root == name),
            "power": total_of(name),
        }

    clock_only = None
    if args.clock_session:
        keep = clock_pin_keys(instances, trace, cells)
        clock_only = run_clock_session(args.clock_session.resolve(), session, signoff.resolve(), activity, keep,
                                       args.threads, args.reuse)
        if set(clock_only) != names:
            raise MeasureError("the clock-only table and the netlist differ in their instances")

    shares = tree_shares(trace, total_of)
    output = []

    # Print the check's groups
    output.append(heading("Power check by group"))
    rows = [[title, mw(report[key])] for key, title in GROUPS]
    output.append(rst_table(["group", "mW"], rows))
    output.append(
        f"Internal, switching and leakage sum to {mw(check_sum)} mW, as instances.tsv does, and "
        f"clock, sequential, combinational and macro sum to "
        f"{mw(sum(report[key] for key in ('clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw')))} mW.\n"
        f"The macro group holds {mw(macro_added)} mW beyond the macros' own power in instances.tsv "
        f"({mw(milliwatts(sum(power[name][4] for name in macro_names)))} mW, Liberty internal and leakage "
        f"and the switching of their output nets), "
        f"{mw(macro_added / len(macro_names), 3)} mW for each of the {len(macro_names)} macros.")
    output.append("The power check's items::\n\n" + "\n".join(f"  {item}" for item in report["power_items"]))

    # Sum units and top-level cells by kind
    units = defaultdict(Counter)
    counts = defaultdict(Counter)
    for instance in instances:
        name = instance.name
        unit = unit_of(name)
        if unit is None:
            cell = cells[instance.cell]
            if not cell.pins:
                unit = "(top) fill, tap and decap cells"
            elif kind[name] == "tree":
                unit = ("(top) clock tree from core_clk" if trace["tree"][name] == CLOCK_ROOT
                        else "(top) clock tree behind clock gates")
            elif kind[name] == "flop":
                unit = "(top) reset pipeline flops" if re.match(r"(rst|por)_", name) else "(top) flops"
            elif cell.tie:
                unit = "(top) tie cells"
            elif re.fullmatch(r"hold\d+", name):
                unit = "(top) hold buffers"
            elif re.fullmatch(r"(rebuffer|load_slew)\d+", name):
                unit = "(top) repair buffers"
            elif re.fullmatch(r"remap\d+", name):
                unit = "(top) logic remapped by repair"
            elif re.fullmatch(r"(input|output)\d+", name):
                unit = "(top) port buffers"
            elif re.fullmatch(r"scan_en_(leaf|trunk)_[\d_]+", name):
                unit = "(top) scan enable tree"
            elif re.fullmatch(r"_\d+_", name):
                unit = "(top) logic from synthesis"
            else:
                unit = "(top) other cells"
        units[unit][kind[name]] += total_of(name)
        counts[unit][kind[name]] += 1
    order = sorted(units, key=lambda unit: -sum(units[unit].values()))
    rows = []
    for unit in order:
        rows.append([unit, f"{sum(counts[unit].values())}"]
                    + [mw(milliwatts(units[unit][item])) for item in KINDS]
                    + [mw(milliwatts(sum(units[unit].values())))])
    totals = Counter()
    for unit in units:
        totals.update(units[unit])
    rows.append(["sum of instances.tsv", f"{len(instances)}"]
                + [mw(milliwatts(totals[item])) for item in KINDS]
                + [mw(milliwatts(sum(totals.values())))])
    rows.append(["added for the macros", f"{len(macro_names)}", mw(macro_added)]
                + ["", "", "", ""] + [mw(macro_added)])
    rows.append(["power_mw, as judged", "", mw(milliwatts(totals['macro']) + macro_added)]
                + [mw(milliwatts(totals[item])) for item in KINDS[1:]] + [mw(report["power_mw"])])
    output.append(heading("Power by unit and cell kind, mW"))
    output.append(rst_table(["unit", "cells"] + [KIND_TITLES[item] for item in KINDS] + ["total"], rows))
    name_rule = {name for name in names if unit_of(name) is None and re.match(r"(clkbuf_|macro_clock_buf_)", name)}
    traced = set(trace["tree"])
    output.append(
        f"Clock tree cells are the buffers and inverters whose input is on a net reached from {CLOCK_ROOT} through "
        f"buffers, inverters and clock gates ({len(traced)} cells). The names clkbuf_* and macro_clock_buf_* give "
        f"{len(name_rule)}; {len(traced - name_rule)} traced cells lack such a name and "
        f"{len(name_rule - traced)} so named are not on the clock network. Flops, clock gates and macros are "
        f"told by their Liberty (ff or latch, clock_gating_integrated_cell, the macro libraries). Top-level hold, "
        f"repair, remapped, port and scan enable cells are told by the names the layout tool gives them.")

    # Compare the groups with the kinds
    rows = [
        ["macro", mw(report["macro_power_mw"]), "SRAM macros and the added figure",
         mw(milliwatts(totals["macro"]) + macro_added)],
        ["sequential", mw(report["sequential_power_mw"]), "flops", mw(milliwatts(totals["flop"]))],
        ["clock", mw(report["clock_power_mw"]), "clock tree and clock gates",
         mw(milliwatts(totals["tree"] + totals["gate"]))],
        ["combinational", mw(report["combinational_power_mw"]), "other logic", mw(milliwatts(totals["logic"]))],
    ]
    output.append(heading("Report groups against the cell kinds, mW"))
    output.append(rst_table(["group", "report.json", "cell kinds", "this breakdown"], rows))

    # Print the macro makeup
    rows = []
    for name in macro_names:
        row = macro_rows[name]
        rows.append([name.replace(".u_macro", ""), row["cell"], mw(milliwatts(row["clock"]), 3),
                     mw(milliwatts(row["pins"]), 3), mw(milliwatts(row["leakage"]), 3),
                     mw(milliwatts(row["switching"]), 3), mw(milliwatts(row["table"]), 3),
                     mw(milliwatts(row["bus"]), 3) + ("" if not row["bus_counted"] else " (counted)")])
    rows.append(["all macros", "", mw(milliwatts(sum(macro_rows[name]["clock"] for name in macro_names)), 3),
                 mw(milliwatts(sum(macro_rows[name]["pins"] for name in macro_names)), 3),
                 mw(milliwatts(sum(macro_rows[name]["leakage"] for name in macro_names)), 3),
                 mw(milliwatts(sum(macro_rows[name]["switching"] for name in macro_names)), 3),
                 mw(milliwatts(sum(macro_rows[name]["table"] for name in macro_names)), 3),
                 mw(milliwatts(sum(macro_rows[name]["bus"] for name in macro_names)), 3)])
    output.append(heading("Macro power by Liberty, mW"))
    output.append(rst_table(["macro", "cell", "clock pin", "ce_in, we_in", "leakage", "output nets",
                             "instances.tsv", "address, data pins"], rows))
    energies = sorted({(macro_rows[name]["cell"], tuple(macro_rows[name]["clock_energy"])) for name in macro_names})
    for cell_name, energy in energies:
        whens = {tuple(macro_rows[name]["clock_when"]) for name in macro_names if macro_rows[name]["cell"] == cell_name}
        output.append(f"{cell_name}: clock pin energy {', '.join(f'{value * 1e12:.3f}' for value in energy)} pJ "
                      f"per rise and fall edge; "
                      + ("no when condition, so it does not depend on ce_in." if whens == {()}
                         else f"when conditions {sorted(whens)}."))
    uncounted = [name for name in macro_names if not macro_rows[name]["bus_counted"]]
    output.append(
        "Clock pin, ce_in and we_in and leakage are computed here from the Liberty tables and activity.tcl "
        "and equal the timer's internal and leakage power in instances.tsv within 0.2%. "
        + (f"The address and write-data pins carry internal power in Liberty that the timer did not count for "
           f"{len(uncounted)} of {len(macro_names)} macros (last column)." if uncounted
           else "The timer counted the address and write-data pins too."))

    # Print macro access
    rows = []
    for name in macro_names:
        row = macro_rows[name]
        address = sum(row["address"]) * period_ns * 1e-9
        data = sum(row["data"]) * period_ns * 1e-9
        rows.append([name.replace(".u_macro", ""), pct(row["ce"]), f"{row['ce'] * cycles:.0f}", pct(row["we"]),
                     f"{address:.2f}", f"{address / len(row['address']):.3f}",
                     f"{data:.1f}", f"{data / len(row['data']):.3f}"])
    output.append(heading(f"Macro access in the workload run ({cycles:.0f} cycles of {period_ns} ns)"))
    output.append(rst_table(["macro", "ce_in high", "cycles", "we_in high", "address toggles per cycle",
                             "per bit", "data toggles per cycle", "per bit"], rows))
    rows = []
    for unit in sorted({unit_of(name) for name in macro_names}):
        members = [name for name in macro_names if unit_of(name) == unit]
        mean = sum(macro_rows[name]["ce"] for name in members) / len(members)
        clock = sum(macro_rows[name]["clock"] for name in members)
        saving = sum(macro_rows[name]["clock"] * (1.0 - macro_rows[name]["ce"]) for name in members)
        rows.append([unit, f"{len(members)}", pct(mean), mw(milliwatts(clock)), mw(milliwatts(saving))])
    all_saving = sum(macro_rows[name]["clock"] * (1.0 - macro_rows[name]["ce"]) for name in macro_names)
    rows.append(["all macros", f"{len(macro_names)}", pct(sum(macro_rows[name]["ce"] for name in macro_names) / len(macro_names)),
                 mw(milliwatts(sum(macro_rows[name]["clock"] for name in macro_names))), mw(milliwatts(all_saving))])
    output.append(heading("Macro clock power and the share without access, mW"))
    output.append(rst_table(["buffer", "macros", "mean ce_in high", "clock pin power", "clock pin power without access"],
                            rows))
    roots = Counter(row["root"] for row in macro_rows.values())
    output.append(f"Macro clock pins traced to: {', '.join(f'{root} ({count})' for root, count in sorted(roots.items()))}.")

    # Count flops by clock source
    # A flop's output toggles at most once a cycle, so its toggle rate times the period is the share of
    # cycles in which it takes a new value, the least enable that a gate of its own could have.
    def changes(flops):
        shares = []
        for name in flops:
            cell = cells[by_name[name].cell]
            rates = [activity_of(activity, f"{name}.{pin}")[0] for pin in cell.outputs()
                     if isinstance(by_name[name].pins.get(pin), str)]
            if not rates:
                raise MeasureError(f"flop {name} has no connected output")
            shares.append(max(rates) * period_ns * 1e-9)
        return sum(shares) / len(shares)

    flop_units = sorted({unit_of(name) or "(top)" for name in trace["flops"]},
                        key=lambda unit: (-sum(total_of(name) for name, root in trace["flops"].items()
                                               if root == CLOCK_ROOT and (unit_of(name) or "(top)") == unit), unit))
    rows = []
    share_total = Counter()
    for unit in flop_units:
        members = [name for name in trace["flops"] if (unit_of(name) or "(top)") == unit]
        ungated = [name for name in members if trace["flops"][name] == CLOCK_ROOT]
        gated = [name for name in members if trace["flops"][name] != CLOCK_ROOT]
        unit_gates = [name for name in gate_rows if (unit_of(name) or "(top)") == unit]
        behind = sum(gate_rows[name]["flops"] for name in unit_gates)
        weighted = (sum(gate_rows[name]["duty"] * gate_rows[name]["flops"] for name in unit_gates) / behind
                    if behind else None)
        tree_ungated = sum(shares[("flops", name)] for name in ungated)
        tree_gated = (sum(shares[("gates", name)] for name in unit_gates)
                      + sum(total_of(buffer) for buffer, root in trace["tree"].items() if root in unit_gates))
        share_total["ungated tree"] += tree_ungated
        share_total["gated tree"] += tree_gated
        row = [unit, f"{len(unit_gates)}", f"{len(gated)}", pct(weighted) if weighted is not None else "no gate",
               f"{len(ungated)}", pct(changes(ungated)) if ungated else "none",
               mw(milliwatts(sum(total_of(name) for name in ungated)), 3)]
        if clock_only is not None:
            pin_power = sum(clock_only[name][1] for name in ungated)
            share_total["ungated pins"] += pin_power
            share_total["gated pins"] += sum(clock_only[name][1] for name in gated)
            row.append(mw(milliwatts(pin_power), 3))
        else:
            row.append("not measured")
        row.append(mw(milliwatts(tree_ungated), 3))
        rows.append(row)
    ungated_all = [name for name, root in trace["flops"].items() if root == CLOCK_ROOT]
    rows.append(["all units", f"{len(gate_rows)}", f"{len(trace['flops']) - len(ungated_all)}",
                 pct(sum(row['duty'] * row['flops'] for row in gate_rows.values())
                     / max(1, sum(row['flops'] for row in gate_rows.values()))),
                 f"{len(ungated_all)}", pct(changes(ungated_all)),
                 mw(milliwatts(sum(total_of(name) for name in ungated_all)), 3),
                 mw(milliwatts(share_total["ungated pins"]), 3) if clock_only is not None else "not measured",
                 mw(milliwatts(share_total["ungated tree"]), 3)])
    output.append(heading("Flops by clock source and unit"))
    output.append(rst_table(["unit", "gates", "flops behind gates", "mean enable high, by flops",
                             "flops on core_clk", "cycles with a new value", "their power, mW",
                             "their clock pins, mW",
                             "clock tree share, mW"], rows))
    output.append(
        f"Every flop's clock pin was traced back through buffers and inverters to {CLOCK_ROOT} or to a clock "
        f"gate's output; {len(trace['strays'])} other pins sit on clock nets, and {len(nested)} clock gates hang "
        f"behind another gate. A clock buffer's power (instances.tsv) is shared out over the flop, gate and macro "
        f"clock pins below it, one share per pin; buffers with no such pin below them draw "
        f"{mw(milliwatts(sum(value for key, value in shares.items() if key[0] == 'none')), 3)} mW. "
        + ("Clock pin power is the internal power of each flop in the timer's clock-only session, with the "
           "workload's duties and every non-clock pin held still."
           if clock_only is not None else "Clock pin power needs --clock-session."))
    if trace["strays"]:
        output.append(rst_table(["instance", "pin", "clock net"], [list(item) for item in trace["strays"][:20]]))

    # List the clock gates
    families = defaultdict(list)
    for name in gate_rows:
        families[re.sub(r"\[\d+\]", "[*]", name)].append(name)
    rows = []
    for family in sorted(families):
        members = families[family]
        duties = [gate_rows[name]["duty"] for name in members]
        rows.append([family, f"{len(members)}", f"{sum(gate_rows[name]['flops'] for name in members)}",
                     pct(min(duties)), pct(sum(duties) / len(duties)), pct(max(duties)),
                     mw(milliwatts(sum(gate_rows[name]["power"] for name in members)), 3)])
    output.append(heading("Clock gates by instance family"))
    output.append(rst_table(["gates", "count", "flops", "enable high, least", "mean", "most", "gate power, mW"],
                            rows))
    rows = [[name, pct(row["duty"]), f"{row['flops']}", f"{row['macros']}", mw(milliwatts(row["power"]), 4)]
            for name, row in sorted(gate_rows.items())]
    output.append(heading("Clock gates, each"))
    output.append(rst_table(["gate", "enable high", "flops", "macros", "power, mW"], rows))

    # Compare with the clock-only session
    if clock_only is not None:
        idle = Counter()
        for name, row in clock_only.items():
            idle[kind[name]] += row[4]
        rows = [[KIND_TITLES[item], mw(milliwatts(totals[item])), mw(milliwatts(idle[item]))] for item in KINDS]
        rows.append(["sum", mw(milliwatts(sum(totals.values()))), mw(milliwatts(sum(idle.values())))])
        output.append(heading("Workload against clock nets alone, mW"))
        output.append(rst_table(["cell kind", "workload", "clock nets alone"], rows))
        flop_pins = share_total["ungated pins"] + share_total["gated pins"]
        output.append(
            f"Flop clock pins draw {mw(milliwatts(flop_pins))} mW with the workload's clocks: "
            f"{mw(milliwatts(share_total['ungated pins']))} mW on core_clk and "
            f"{mw(milliwatts(share_total['gated pins']))} mW behind gates.")
        for name in macro_names:
            pin_only = clock_only[name][1]
            if abs(pin_only - macro_rows[name]["clock"]) > 0.002 * macro_rows[name]["clock"]:
                raise MeasureError(f"{name}: the clock-only session gives {milliwatts(pin_only):.4f} mW of internal "
                                   f"power, Liberty {milliwatts(macro_rows[name]['clock']):.4f} mW at the clock pin")
        output.append("Each macro's internal power in the clock-only session equals its clock pin power from "
                      "Liberty within 0.2%.")

    # List the causes
    macro_tree = sum(value for key, value in shares.items() if key[0] == "macros")
    rows = [["macro clock pins, cycles without access", mw(milliwatts(all_saving))],
            ["macro clock pins, all cycles", mw(milliwatts(sum(row["clock"] for row in macro_rows.values())))],
            ["macro clock buffers, clock tree share", mw(milliwatts(macro_tree))],
            ["flops on core_clk, clock tree share", mw(milliwatts(share_total["ungated tree"]))]]
    if clock_only is not None:
        rows.append(["flops on core_clk, clock pins", mw(milliwatts(share_total["ungated pins"]))])
    rows.append(["figure added for the macros", mw(macro_added)])
    output.append(heading("Causes, mW"))
    output.append(rst_table(["part", "mW"], rows))

    print("\n\n".join(output))
    progress("done")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MeasureError as error:
        print(f"power breakdown: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"power breakdown: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
