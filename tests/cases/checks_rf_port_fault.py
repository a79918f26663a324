#!/usr/bin/env python3
"""Writes a copy of the tile netlist in which the capture registers of register-file lane read
port 2 (s2_read_data[71:48]) carry other names, as a resynthesis could leave them."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    renamed = 0

    def rename(match):
        nonlocal renamed
        if 48 <= int(match.group(1)) < 72:
            renamed += 1
            return f"\\s2_lane_copy[{match.group(1)}]{match.group(2)}"
        return match.group(0)

    text = re.sub(r"\\s2_read_data\[(\d+)\](\$\S*\s+\()", rename, text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{renamed} capture registers renamed")
    return 0 if renamed == 24 else 1


if __name__ == "__main__":
    sys.exit(main())
