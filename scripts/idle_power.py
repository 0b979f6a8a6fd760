#!/usr/bin/env python3
"""Estimate the power of an idle copy: clock running, no node in flight.

The activity is an idle window of the final netlist simulated after reset
(tools/idle_sim.sh writes it as a VCD). The timer session is the sign-off power
check's own set-up, read from its output folder: the same Liberty files,
layout, parasitics and port constraints. Only the activity differs. The result is
printed by the timer's groups and by top-level unit, and with the locked limits'
figure for each macro added as the power check adds it.

usage: scripts/idle_power.py SIGNOFF_FOLDER VCD WORK [--limits FILE] [--threads N]
"""

import argparse
import re
import subprocess
import sys
import tomllib
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import (  # noqa: E402
    MeasureError, need_file, read_session, read_instance_table, rst_table, unit_of)

SCOPE = "idle_power_tb/dut"

SESSION_TCL = """\
# Power of the final layout with the idle window's activity
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_db {odb}
sta::set_path_divider {divider}
read_spef {spef}
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source {sdc}
create_clock -name core_clk -period {period} [get_ports core_clk]
set_propagated_clock [all_clocks]
read_vcd -scope {scope} {vcd}
report_activity_annotation
puts "idle power pins: [llength [get_pins -hierarchical *]]"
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

GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                        r"([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)")


def macro_figures(limits_path, macro_cells):
    limits = tomllib.loads(need_file(limits_path).read_text())
    per_cell = limits.get("power", {}).get("macro_mw", {})
    added = 0.0
    for cell, count in macro_cells.items():
        if cell not in per_cell:
            raise MeasureError(f"{limits_path}: no macro_mw for {cell}")
        added += per_cell[cell] * count
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", type=Path, help="sign-off output folder whose power session is reused")
    parser.add_argument("vcd", type=Path, help="idle window of the final netlist")
    parser.add_argument("work", type=Path, help="folder for the session's script, log and table")
    parser.add_argument("--limits", type=Path, default=Path("signoff/sbvh_builder.limits.toml"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    session = read_session(args.signoff)
    sdc = need_file(args.signoff / "power" / "ports.sdc")
    vcd = need_file(args.vcd)
    for path in [session["odb"], session["spef"]] + session["libs"]:
        if path is None:
            raise MeasureError("the sign-off power session has no parasitics, which this estimate needs")
        need_file(path)
    divider = None
    with session["spef"].open() as handle:
        for _ in range(50):
            line = handle.readline()
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                break
    if divider is None:
        raise MeasureError(f"{session['spef']}: no DIVIDER in its header")

    # the clock period of the workload run that gave the sign-off activity
    log = need_file(args.signoff / "activity" / "run.log")
    clock = re.search(r"^SIGNOFF clock core_clk ([0-9.]+) ", log.read_text(), re.M)
    if not clock:
        raise MeasureError(f"{log}: no clock line of core_clk")
    period = float(clock.group(1))

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    table = work / "idle.tsv"
    script = work / "idle_power.tcl"
    script.write_text(SESSION_TCL.format(
        libs=" ".join(str(path) for path in session["libs"]), odb=session["odb"], divider=divider,
        spef=session["spef"], sdc=sdc, period=period, scope=SCOPE, vcd=vcd.resolve(), table=table))
    if table.exists():
        table.unlink()
    log = work / "idle_power.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(script)]
    print(f"idle power: timer session, log in {log}", file=sys.stderr)
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise MeasureError(f"the timer session exited with {result.returncode}; see {log}")
    text = log.read_text()

    groups = {}
    for line in text.splitlines():
        match = GROUP_LINE.match(line.strip())
        if match:
            groups[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if name not in groups:
            raise MeasureError(f"{log}: report_power has no {name} line")
    annotation = [line for line in text.splitlines() if re.match(r"^\s*(Annotated|Unannotated|vcd)", line)]
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    pins = re.search(r"^idle power pins: (\d+)$", text, re.M)
    if not annotated or not pins:
        raise MeasureError(f"{log}: no annotation count or pin count")
    share = int(annotated.group(1)) / max(int(pins.group(1)), 1)
    if "STA-1450" in text or share < 0.95:
        raise MeasureError(f"{log}: the VCD annotates {share:.1%} of {pins.group(1)} pins, under 95%, or is empty")
    annotation.append(f"{share:.1%} of {pins.group(1)} pins annotated")

    rows = read_instance_table(table, footer=True)
    macro_cells = Counter()
    by_unit = Counter()
    for name, (cell, _internal, _switching, _leakage, total_w) in rows.items():
        if cell.startswith("fakeram"):
            macro_cells[cell] += 1
        by_unit[unit_of(name) or "(top)"] += total_w * 1e3
    added = macro_figures(args.limits, macro_cells)

    print("Idle copy: clock running, no node in flight")
    print(f"activity: {vcd}, scope {SCOPE}")
    for line in annotation:
        print(f"  {line.strip()}")
    print()
    headers = ["group", "internal mW", "switching mW", "leakage mW", "total mW"]
    body = [[name] + [f"{value:.2f}" for value in groups[name]]
            for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total") if name in groups]
    print(rst_table(headers, body))
    total = groups["Total"][3]
    count = sum(macro_cells.values())
    print(f"cells at the idle activity: {total:.2f} mW; the limits' figure for {count} macros adds {added:.2f} mW, "
          f"as the power check adds it: {total + added:.2f} mW per copy, {4 * (total + added):.1f} mW for four")
    print()
    body = [[unit, f"{value:.3f}"] for unit, value in sorted(by_unit.items(), key=lambda item: -item[1]) if value >= 0.005]
    print(rst_table(["unit", "mW"], body))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MeasureError as error:
        print(f"idle power: {error}", file=sys.stderr)
        sys.exit(1)
