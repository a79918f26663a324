#!/usr/bin/env python3
"""Writes a copy of a netlist in which every third standard cell is moved to its SLVT flavour,
so that the level is over the SLVT limit."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    moved = 0
    seen = 0

    def flavour(match):
        nonlocal moved, seen
        seen += 1
        if seen % 3:
            return match.group(0)
        moved += 1
        return f"{match.group(1)}_ASAP7_75t_SL{match.group(3)}"

    text = re.sub(r"^(\s*[A-Za-z]\w*?)_ASAP7_75t_(L|R|SL)(\s)", flavour, text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{moved} of {seen} cells moved to SLVT")
    return 0 if moved else 1


if __name__ == "__main__":
    sys.exit(main())
