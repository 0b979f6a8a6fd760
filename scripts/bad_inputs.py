#!/usr/bin/env python3
"""Write the bad inputs on which each of the project's checks must fail.

  rtl/res_if.sv copy   res_valid resets to x            (reset check)
  netlist copy         the first scan flop's SE tied 0  (scan check)
  netlist copy         every LVT cell made SLVT         (SLVT check)
  SDC copy             create_clock lines removed       (clock report)
  views copy           cmd_valid's LEF pin on M3, and
                       50 ps on m_axi_arready's setup
                       arc in the slow model            (views check)

Each edit must apply exactly where expected, or the script stops.
"""
import argparse
import os
import re
import sys


def write(path, text):
    with open(path, "w") as out:
        out.write(text)
    print(f"bad input: {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="rtl folder")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--sdc", required=True, help="final constraints")
    parser.add_argument("--views", required=True, help="hand-off views folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rtl = open(os.path.join(args.rtl, "res_if.sv")).read()
    bad, count = re.subn(r"res_valid <= 1'b0;", "res_valid <= 1'bx;", rtl)
    if count != 1:
        sys.exit(f"bad inputs: expected one reset of res_valid in res_if.sv, found {count}")
    write(os.path.join(args.out, "res_if.sv"), bad)

    netlist = open(args.netlist).read()
    match = re.search(r"SDFH\w+ [^;]*?\.SE\((\w+)\)", netlist, re.S)
    if not match:
        sys.exit("bad inputs: no scan flop with an SE pin in the netlist")
    start, end = match.span(1)
    write(os.path.join(args.out, "scan_se_low.v"), netlist[:start] + "1'b0" + netlist[end:])

    slvt, count = re.subn(r"(_ASAP7_75t)_L\b", r"\1_SL", netlist)
    if count == 0:
        sys.exit("bad inputs: no LVT cell in the netlist")
    write(os.path.join(args.out, "all_slvt.v"), slvt)

    sdc = open(args.sdc).read()
    noclock, count = re.subn(r"^create_clock .*\n", "", sdc, flags=re.M)
    if count == 0:
        sys.exit("bad inputs: no create_clock in the constraints")
    write(os.path.join(args.out, "no_clock.sdc"), noclock)

    views = os.path.join(args.out, "views")
    os.makedirs(views, exist_ok=True)
    for name in os.listdir(args.views):
        if not name.endswith((".lef", "_slow.lib")):
            os.symlink(os.path.abspath(os.path.join(args.views, name)), os.path.join(views, name))

    lef_name = [name for name in os.listdir(args.views) if name.endswith(".lef")]
    if len(lef_name) != 1:
        sys.exit(f"bad inputs: expected one LEF in {args.views}, found {len(lef_name)}")
    lef = open(os.path.join(args.views, lef_name[0])).read()
    moved, count = re.subn(r"(  PIN cmd_valid\n(?:.*\n){3}      LAYER )M4", r"\1M3", lef)
    if count != 1:
        sys.exit("bad inputs: expected cmd_valid on M4 in the LEF")
    write(os.path.join(views, lef_name[0]), moved)

    lib_name = [name for name in os.listdir(args.views) if name.endswith("_slow.lib")]
    if len(lib_name) != 1:
        sys.exit(f"bad inputs: expected one slow model in {args.views}, found {len(lib_name)}")
    lib = open(os.path.join(args.views, lib_name[0])).read()
    pin = lib.index('pin("m_axi_arready")')
    setup = lib.index("timing_type : setup_rising;", pin)
    start = lib.index("values(", setup)
    end = lib.index(");", start)
    shifted = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) + 50:.2f}", lib[start + 7:end])
    write(os.path.join(views, lib_name[0]), lib[:start + 7] + shifted + lib[end:])


if __name__ == "__main__":
    main()
