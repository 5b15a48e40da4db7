#!/usr/bin/env python3
# Plain flop in place of a scan flop

import re
import sys

SCAN_FLOP = re.compile(r"^(\s*)SDFHx\d+_ASAP7_75t_(L|R|SL)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spoil_scan_flop.py GOOD_NETLIST BAD_NETLIST")
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()

    # Find the first scan flop and the lines of its instance
    start = next((index for index, line in enumerate(lines) if SCAN_FLOP.match(line)), None)
    if start is None:
        sys.exit(f"spoil_scan_flop: no scan flop in {sys.argv[1]}")
    end = start
    while ");" not in lines[end]:
        end += 1
        if end == len(lines):
            sys.exit(f"spoil_scan_flop: the instance on line {start + 1} has no end")
    indent, flavor, name = SCAN_FLOP.match(lines[start]).groups()
    pins = dict(PIN.findall("".join(lines[start:end + 1])))
    if not {"CLK", "D", "QN", "SE", "SI"} <= set(pins):
        sys.exit(f"spoil_scan_flop: {name} lacks a pin of CLK, D, QN, SE and SI")

    # Keep the flop's clock, data and output, and leave its scan pins out
    master = f"DFFHQNx1_ASAP7_75t_{flavor}"
    plain = (f"{indent}{master} {name} (.CLK({pins['CLK']}),\n"
             f"{indent}   .D({pins['D']}),\n"
             f"{indent}   .QN({pins['QN']}));\n")
    lines[start:end + 1] = [plain]
    with open(sys.argv[2], "w") as handle:
        handle.writelines(lines)
    print(f"spoil_scan_flop: {name.lstrip(chr(92))} on line {start + 1} is now a {master}, "
          f"SI {pins['SI'].strip()} left open")


if __name__ == "__main__":
    main()
