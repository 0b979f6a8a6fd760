#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
GRID_LAYERS = ["M8", "M9"]
SUPPLY_LAYER = "M9"

# sign-off corner of each Liberty model
MODEL_CORNERS = {"slow": "SS", "fast": "FF"}


class CheckError(Exception):
    pass


def parse_lef(path):
    """Size, pins and obstructions of the one macro in a LEF file."""
    macro = {"size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            in_obs = True
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            if in_obs:
                macro["obs"].setdefault(layer, [])
        elif key == "RECT":
            try:
                rect = tuple(round(float(value), 3) for value in words[1:5])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed RECT line: {raw.strip()}")
            if in_obs:
                macro["obs"][layer].append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                raise CheckError(f"{path}:{number}: RECT outside a pin or OBS")
    if macro["size"] is None:
        raise CheckError(f"{path}: no SIZE")
    return macro


def parse_def_pins(path):
    """Die size and pins of a DEF file, read up to the end of its PINS section."""
    units = None
    die = None
    statements = []
    with path.open() as handle:
        inside = False
        text = []
        for raw in handle:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif re.match(r"^PINS \d+ ;", line):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not text:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS section")
    if len(die) != 4:
        raise CheckError(f"{path}: the die is not a rectangle")
    statements = " ".join(text).split(" ;")
    pins = {}
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        name_match = re.match(r"^- (\S+) ", statement)
        if not name_match:
            raise CheckError(f"{path}: unparsed pin statement: {statement[:80]}")
        name = name_match.group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        ports = statement.split("+ PORT") if "+ PORT" in statement else [statement]
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise CheckError(f"{path}: pin {name} has a port without a placement")
            if place.group(3) != "N":
                raise CheckError(f"{path}: pin {name} has orientation {place.group(3)}, which this check does not read")
            x0, y0 = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                rect = tuple(round((value) / units, 3)
                             for value in (x0 + int(x1), y0 + int(y1), x0 + int(x2), y0 + int(y2)))
                shapes.append((layer, rect))
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": shapes}
    size = (round((die[2] - die[0]) / units, 3), round((die[3] - die[1]) / units, 3))
    return size, pins


def side_of(rect, size):
    """The die edge that a pin shape touches."""
    width, height = size
    x1, y1, x2, y2 = rect
    sides = []
    if abs(x1) < 1e-6:
        sides.append("west")
    if abs(x2 - width) < 1e-6:
        sides.append("east")
    if abs(y1) < 1e-6:
        sides.append("south")
    if abs(y2 - height) < 1e-6:
        sides.append("north")
    return "+".join(sides) if sides else "inside"


def check_lef(lef_path, def_path):
    """LEF abstract against the DEF: size, pin names, sides, layers and shapes."""
    problems = []
    lef = parse_lef(lef_path)
    def_size, def_pins = parse_def_pins(def_path)
    print(f"views lef: {lef_path} against {def_path}")
    print(f"views lef: size LEF {lef['size'][0]} x {lef['size'][1]} um, DEF {def_size[0]} x {def_size[1]} um")
    if lef["size"] != def_size:
        problems.append(f"size differs: LEF {lef['size']} DEF {def_size}")

    lef_names = set(lef["pins"])
    def_names = set(def_pins)
    for name in sorted(def_names - lef_names):
        problems.append(f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(lef_names - def_names):
        problems.append(f"pin {name} is in the LEF but not in the DEF")

    sides = {}
    for name in sorted(lef_names & def_names):
        lef_pin = lef["pins"][name]
        def_pin = def_pins[name]
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        lef_layers = sorted({layer for layer, _ in lef_shapes})
        def_layers = sorted({layer for layer, _ in def_shapes})
        if lef_layers != def_layers:
            problems.append(f"pin {name} layer differs: LEF {lef_layers} DEF {def_layers}")
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            problems.append(f"pin {name} direction or use differs: LEF {lef_pin['direction']} {lef_pin['use']}"
                            f" DEF {def_pin['direction']} {def_pin['use']}")
        if lef_pin["use"] in ("POWER", "GROUND"):
            if lef_layers != [SUPPLY_LAYER]:
                problems.append(f"supply pin {name} is on {lef_layers}, not on {SUPPLY_LAYER} alone")
            if lef_shapes != def_shapes:
                problems.append(f"supply pin {name} shapes differ: LEF {len(lef_shapes)} DEF {len(def_shapes)}")
            continue
        lef_sides = sorted({side_of(rect, lef["size"]) for _, rect in lef_shapes})
        def_sides = sorted({side_of(rect, def_size) for _, rect in def_shapes})
        if lef_sides != def_sides:
            problems.append(f"pin {name} side differs: LEF {lef_sides} DEF {def_sides}")
        if lef_shapes != def_shapes:
            problems.append(f"pin {name} shape differs: LEF {lef_shapes} DEF {def_shapes}")
        for side in lef_sides:
            key = (side, tuple(lef_layers))
            sides[key] = sides.get(key, 0) + 1
    for (side, layers), count in sorted(sides.items()):
        print(f"views lef: {count} signal pins on the {side} edge on {' '.join(layers)}")

    width, height = lef["size"]
    die = (0.0, 0.0, round(width, 3), round(height, 3))
    for layer in SIGNAL_LAYERS:
        if die not in lef["obs"].get(layer, []):
            problems.append(f"obstruction on {layer} does not cover the die")
    for layer in GRID_LAYERS:
        if die in lef["obs"].get(layer, []):
            problems.append(f"obstruction on {layer} covers the whole die, where the chip grid runs")
    for layer in sorted(set(lef["obs"]) - set(SIGNAL_LAYERS) - set(GRID_LAYERS)):
        problems.append(f"obstruction on unexpected layer {layer}")
    print("views lef: obstructions " + ", ".join(f"{layer} {len(rects)}" for layer, rects in lef["obs"].items()))
    return lef, problems


def port_budgets(limits_path, mode):
    """Port name patterns of one mode with their input and output delays in ns."""
    limits = tomllib.loads(limits_path.read_text())
    entries = []
    for entry in limits.get("timing", {}).get("port", []):
        if mode not in entry.get("modes", [mode]):
            continue
        entries.append(entry)
    return entries


def budget_of(port, direction, entries):
    """The tightest budget that the limits give a port: (min, max) in ns, or None."""
    key = "input_ns" if direction == "INPUT" else "output_ns"
    found = [entry[key] for entry in entries if key in entry and fnmatch.fnmatchcase(port, entry["name"])]
    if not found:
        return None
    return (min(value[0] for value in found), max(value[1] for value in found))


def read_flat(tsv_path):
    """Sign-off's flat figures of one corner: worst slack of each port and the reference arrival, in ns."""
    if not tsv_path.is_file():
        raise CheckError(f"{tsv_path}: missing; run the sign-off timing first")
    directions = {}
    rows = []
    reference = None
    with tsv_path.open() as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                directions[fields[1]] = fields[2]
            elif fields[0] == "slack":
                if len(fields) != 7:
                    raise CheckError(f"{tsv_path}: unparsed slack row: {line.strip()}")
                rows.append(fields)
            elif fields[0] == "reference" and fields[1] == "core_clk":
                reference = float(fields[3])
    if reference is None or not rows or not directions:
        raise CheckError(f"{tsv_path}: no reference arrival, slack or port rows")
    flat = {}
    for _, side, _, at_port, slack, end, start in rows:
        if at_port == "1":
            port = end
        elif directions.get(start) == "input":
            port = start
        else:
            continue
        key = (port, side)
        flat[key] = min(flat.get(key, float("inf")), float(slack))
    return flat, reference, directions


def bus_ports(pins):
    """Verilog port declarations of the signal pins, with bus ranges."""
    buses = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": pin["direction"], "indices": []})
        if index is not None:
            entry["indices"].append(index)
    return buses


def write_top(path, buses, design):
    """A top with one instance of the block, every pin on a port of its own name."""
    words = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    lines = [f"module {design}_top ("]
    declarations = []
    for base, entry in sorted(buses.items()):
        width = f"[{max(entry['indices'])}:{min(entry['indices'])}] " if entry["indices"] else ""
        declarations.append(f"  {words[entry['direction']]} wire {width}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  {design} u_block (")
    lines.append(",\n".join(f"    .{base}({base})" for base in sorted(buses)))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_top_sdc(path, ports, budgets, early, late):
    """Port budgets of the top, counted from chip registers that the chip's tree balances to the
    block's reference arrival: a launch is late for setup and early for hold, a capture the reverse."""
    lines = [
        "create_clock -name core_clk -period 900 [get_ports core_clk]",
        "set_clock_uncertainty -setup 27 [get_clocks core_clk]",
        "set_clock_uncertainty -hold 8 [get_clocks core_clk]",
        "set_propagated_clock [get_clocks core_clk]",
        "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]",
        "set_load 4 [all_outputs]",
    ]
    for port in sorted(ports):
        direction, (low, high) = budgets[port]
        low_ps = low * 1000
        high_ps = high * 1000
        if direction == "INPUT":
            lines.append(f"set_input_delay -clock core_clk -max {high_ps + late:.3f} [get_ports {{{port}}}]")
            lines.append(f"set_input_delay -clock core_clk -min {low_ps + early:.3f} [get_ports {{{port}}}]")
        else:
            lines.append(f"set_output_delay -clock core_clk -max {high_ps - early:.3f} [get_ports {{{port}}}]")
            lines.append(f"set_output_delay -clock core_clk -min {low_ps - late:.3f} [get_ports {{{port}}}]")
    # The resets keep the block's bound of 900 ps, less the output delay at a
    # gated output. The top's output delays are short by the early arrival, so
    # the bound is too, which leaves each path the block's required time.
    lines.append(f"set_max_delay -ignore_clock_latency -from [get_ports {{rst_n por_n}}] {900 - early:.3f}")
    lines.append("set_false_path -hold -from [get_ports {rst_n por_n}]")
    path.write_text("\n".join(lines) + "\n")


def read_clock(path):
    """Reference register and its early and late clock arrival in ps, as the views give them."""
    if not path.is_file():
        raise CheckError(f"{path}: missing; run make views first")
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"{path}: unparsed line: {line}")
        values[words[0]] = words[1]
    try:
        return values["reference_register"], float(values["early_ps"]), float(values["late_ps"])
    except (KeyError, ValueError):
        raise CheckError(f"{path}: no reference_register, early_ps or late_ps")


def run_model(corner, args, lef, budgets, work):
    """Time the Liberty model of one corner in the small top; worst slack of each budgeted port in ns."""
    flat, reference, _ = read_flat(Path(args.flat) / MODEL_CORNERS[corner] / "sta.tsv")
    work.mkdir(parents=True, exist_ok=True)
    top_v = work / "top.v"
    top_sdc = work / "top.sdc"
    slacks_tsv = work / "model_slacks.tsv"
    write_top(top_v, bus_ports(lef["pins"]), args.design)
    register, early, late = read_clock(Path(args.views) / f"{args.design}_{corner}.clock")
    print(f"views timing: {corner} ({MODEL_CORNERS[corner]}) reference register {register}, clock at {early:.1f} ps early"
          f" and {late:.1f} ps late (spread {late - early:.1f} ps); sign-off's reference arrival {reference * 1000:.1f} ps")
    write_top_sdc(top_sdc, budgets.keys(), budgets, early, late)
    cell_lib = {"slow": args.cell_lib_slow, "fast": args.cell_lib_fast}[corner]
    model_lib = Path(args.views) / f"{args.design}_{corner}.lib"
    if not model_lib.is_file():
        raise CheckError(f"{model_lib}: missing; run make views first")
    environment = {
        "VIEWS_CELL_LIB": cell_lib,
        "VIEWS_MODEL_LIB": str(model_lib),
        "VIEWS_TOP_V": str(top_v),
        "VIEWS_TOP": f"{args.design}_top",
        "VIEWS_TOP_SDC": str(top_sdc),
        "VIEWS_PORTS": " ".join(sorted(budgets)),
        "VIEWS_SLACKS": str(slacks_tsv),
    }
    log = work / "timing.log"
    command = args.timer.split() + [args.timing_script]
    print(f"views timing: {corner} model {model_lib} in a small top, log in {log}")
    with log.open("w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not slacks_tsv.is_file():
        raise CheckError(f"the timer stopped on the {corner} model (exit {result.returncode}), log in {log}")
    model = {}
    for line in slacks_tsv.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("max", "min"):
            raise CheckError(f"{slacks_tsv}: unparsed line: {line}")
        model[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
    return flat, reference, model, late - early


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="sbvh_builder")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="the signed-off DEF")
    parser.add_argument("--limits", required=True, help="the locked limits, for the port budgets")
    parser.add_argument("--flat", required=True, help="sign-off timing folder of mode func, with SS/ and FF/")
    parser.add_argument("--cell-lib-slow", required=True)
    parser.add_argument("--cell-lib-fast", required=True)
    parser.add_argument("--timer", required=True, help="batch command of the timer, which takes a Tcl script")
    parser.add_argument("--timing-script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    try:
        lef, lef_problems = check_lef(Path(args.views) / f"{args.design}.lef", Path(args.def_file))
        problems += lef_problems

        entries = port_budgets(Path(args.limits), "func")
        budgets = {}
        unbudgeted = []
        for name, pin in sorted(lef["pins"].items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            budget = budget_of(name, pin["direction"], entries)
            if budget is None:
                unbudgeted.append(name)
            else:
                budgets[name] = (pin["direction"], budget)
        groups = " ".join(sorted({re.sub(r"\[\d+\]", "[*]", name) for name in unbudgeted}))
        print(f"views timing: {len(budgets)} ports with a locked budget in mode func;"
              f" {len(unbudgeted)} without one are not compared ({groups})")

        differences = work / "differences.tsv"
        with differences.open("w") as table:
            table.write("corner\tcheck\tport\tmodel_ns\tflat_ns\tdifference_ps\n")
            for corner in ("slow", "fast"):
                flat, reference, model, spread = run_model(corner, args, lef, budgets, work / corner)
                for side, check in (("max", "setup"), ("min", "hold")):
                    compared = 0
                    missing_flat = []
                    worst = None
                    for port in sorted(budgets):
                        model_slack = model.get((port, side))
                        flat_slack = flat.get((port, side))
                        if model_slack is None and flat_slack is None:
                            continue
                        if model_slack is None or flat_slack is None:
                            which = "model" if model_slack is None else "sign-off"
                            message = f"{corner} {check} {port}: no path in the {which} timing"
                            if which == "sign-off":
                                missing_flat.append(port)
                            problems.append(message)
                            continue
                        difference = (model_slack - flat_slack) * 1000
                        compared += 1
                        table.write(f"{corner}\t{check}\t{port}\t{model_slack:.4f}\t{flat_slack:.4f}\t{difference:.1f}\n")
                        if worst is None or abs(difference) > abs(worst[0]):
                            worst = (difference, port, model_slack, flat_slack)
                        # Sign-off credits an output path with the clock tree that its register
                        # shares with the reference register, up to that register's early-to-late
                        # spread. A chip register shares none of it, so the model may be that
                        # much more pessimistic.
                        allowed = args.tolerance_ps + (spread if budgets[port][0] == "OUTPUT" else 0.0)
                        if difference > args.tolerance_ps or difference < -allowed:
                            problems.append(f"{corner} {check} {port}: model {model_slack * 1000:.1f} ps,"
                                            f" sign-off {flat_slack * 1000:.1f} ps, {difference:+.1f} ps")
                    worst_text = (f"largest difference {worst[0]:+.1f} ps at {worst[1]}"
                                  f" (model {worst[2] * 1000:.1f}, sign-off {worst[3] * 1000:.1f})") if worst else "nothing compared"
                    model_worst = min((value for (port, s), value in model.items() if s == side and value is not None), default=None)
                    print(f"views timing: {corner} {check}: {compared} ports compared, {worst_text};"
                          f" worst port slack in the top {model_worst * 1000:.1f} ps" if model_worst is not None else
                          f"views timing: {corner} {check}: no port timed in the top")
                    if compared == 0:
                        problems.append(f"{corner} {check}: no port compared")
        print(f"views timing: every difference is in {differences}")
    except CheckError as error:
        problems.append(str(error))

    for problem in problems:
        print(f"views: {problem}")
    if problems:
        print(f"VIEWS CHECK FAIL: {len(problems)} problems, tolerance {args.tolerance_ps:.0f} ps"
              f" (outputs also the reference register's clock spread below)")
        return 1
    print(f"VIEWS CHECK PASS: LEF matches the DEF, and every budgeted port's slack in the small top"
          f" is within {args.tolerance_ps:.0f} ps of sign-off's at SS and FF, outputs also within the"
          f" reference register's clock spread below it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
