#!/usr/bin/env python3
"""Write the bad inputs on which each of the project's checks must fail.

  rtl/res_if.sv copy   res_valid resets to x            (reset check)
  netlist copy         the first scan flop's SE tied 0  (scan check)
  netlist copy         every LVT cell made SLVT         (SLVT check)
  SDC copy             create_clock lines removed       (clock report)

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


if __name__ == "__main__":
    main()
