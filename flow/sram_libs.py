#!/usr/bin/env python3
"""Run-time copies of the SRAM Liberty views with bus limits repeated on the bus pins."""
import re
import sys
from pathlib import Path

# OpenSTA drops max_capacitance and max_transition given on a bus group, so
# the flow never repaired the SRAM outputs' 64 fF limit that sign-off applies.
LIMIT = re.compile(r"^\s*(max_capacitance|max_transition)\s*:")
BUS = re.compile(r"^\s*bus\s*\(")
PIN = re.compile(r"^\s*pin\s*\(")


def copy_view(source, target):
    output = []
    bus = None
    depth = 0
    repeated = 0
    for line in source.read_text().splitlines(keepends=True):
        if bus is None and BUS.match(line):
            bus = {"depth": depth, "lines": [], "limits": []}
        if bus is not None:
            if depth == bus["depth"] + 1 and LIMIT.match(line):
                bus["limits"].append("\t" + line.strip() + "\n")
            bus["lines"].append((depth, line))
        depth += line.count("{") - line.count("}")
        if bus is not None and depth == bus["depth"]:
            for line_depth, bus_line in bus["lines"]:
                output.append(bus_line)
                if line_depth == bus["depth"] + 1 and PIN.match(bus_line):
                    output.extend(bus["limits"])
                    repeated += len(bus["limits"])
            bus = None
        elif bus is None:
            output.append(line)
    if bus is not None or depth != 0:
        sys.exit(f"sram_libs.py: unbalanced braces in {source}")
    target.write_text("".join(output))
    return repeated


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: sram_libs.py OUTPUT_DIR LIBERTY...")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = Path(name)
        if not source.is_file():
            sys.exit(f"sram_libs.py: no Liberty file {source}")
        repeated = copy_view(source, out / source.name)
        if repeated == 0:
            sys.exit(f"sram_libs.py: no bus limit found in {source}")
        print(f"{source.name}: {repeated} bus limits repeated on their pins")


if __name__ == "__main__":
    main()
