#!/usr/bin/env python3
import re
import sys

label, path = sys.argv[1], sys.argv[2]
cells = {}
area = 0.0
with open(path) as handle:
    for line in handle:
        match = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\w+_ASAP7_75t_\w+)\s*$", line)
        if match:
            cells[match.group(3)] = int(match.group(1))
            area += float(match.group(2))

def count(prefix):
    return sum(number for name, number in cells.items() if name.startswith(prefix))

total = sum(cells.values())
buffers = count("BUF")
ties = count("TIE")
flops = count("DFF")
gates = count("ICG")
print(f"{label} cells {total} logic_cells {total - buffers - ties} buffers {buffers} "
      f"flops {flops} clock_gates {gates} area_um2 {area:.1f}")
