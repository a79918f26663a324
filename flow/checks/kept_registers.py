#!/usr/bin/env python3
"""Register copies in the top's synthesized netlist. Each copy below is placed apart from its
source register, and synthesis merges registers that have the same input unless each is kept.
Prints one FINDING line for every copy that is missing and exits 1 on any finding, or when the
netlist cannot be read."""

import argparse
import re
import sys

# COPIES
# A name is the register's instance name up to the '$' that synthesis appends. The copies of the
# broadcast take the names of the top's nets that they drive.
GROUPS = {
    "window lane (CR-22)": ["u_kernel_loader.read_lane[%d]" % bit for bit in range(2)]
    + ["u_kernel_loader.g_port[%d].window_lane[%d]" % (port, bit) for port in range(4) for bit in range(2)],
    "SRAM number (CR-26)": ["u_kernel_loader.read_sram[%d]" % bit for bit in range(2)]
    + ["u_kernel_loader.window_sram[%d]" % bit for bit in range(2)],
    "S7 valid (CR-27)": ["u_broadcast.valid[8]", "s7_valid"],
    "S2 seed valid halves": ["s2_seed_valid_west", "s2_seed_valid_east"],
}

INSTANCE = re.compile(r"^\s*(\w+)\s+\\(\S+?)\$\S*\s+\(")
REGISTER = re.compile(r"^(DFF|SDF)")


def registers(path):
    found = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and REGISTER.match(match.group(1)):
                found.setdefault(match.group(2), []).append(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        found = registers(args.netlist)
    except OSError as error:
        print(f"ERROR: {error}")
        return 1
    if not found:
        print(f"ERROR: no register in {args.netlist}")
        return 1

    findings = 0
    for group, names in GROUPS.items():
        missing = [name for name in names if len(found.get(name, [])) != 1]
        for name in missing:
            print(f"FINDING: {group}: register {name} is not in the netlist once")
        findings += len(missing)
        print(f"{group}: {len(names) - len(missing)} of {len(names)} registers")
    print(f"KEPT REGISTERS: {findings} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
