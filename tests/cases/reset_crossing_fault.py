#!/usr/bin/env python3
"""Writes a copy of the top's synthesized netlist in which the raw output of one reset
synchronizer drives a clock-gate enable and the D input of a register instead of their own nets."""

import argparse
import re
import sys


def instance_block(text, name):
    """Span of the port list of the instance whose name starts with the given one."""
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"(?:\$\S*|\[\S*)?\s+\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"no instance {name} in the netlist")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--synchronizer", default="u_clock_reset.u_cfg_reset_sync")
    parser.add_argument("--gate", required=True, help="clock gate whose ENA is moved")
    parser.add_argument("--register", required=True, help="register whose D is moved")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Last stage of the synchronizer and its output net
    stages = re.findall(r"^\s*\w+\s+\\(" + re.escape(args.synchronizer) + r"\.stages\[(\d+)\]\S*)\s+\((.*?)\);",
                        text, re.M | re.S)
    if not stages:
        raise SystemExit(f"no stage of {args.synchronizer} in the netlist")
    last_stage, _, ports = max(stages, key=lambda stage: int(stage[1]))
    output = re.search(r"\.QN?\(([^()]*)\)", ports)
    if not output:
        raise SystemExit(f"{last_stage} has no Q or QN connection")
    raw = output.group(1).strip()

    # Gate enable and register input
    for name, pin in ((args.gate, "ENA"), (args.register, "D")):
        match = instance_block(text, name)
        ports = match.group(1)
        moved, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({raw} )", ports)
        if count != 1:
            raise SystemExit(f"{name} has no pin {pin}")
        text = text[:match.start(1)] + moved + text[match.end(1):]
        print(f"{name}/{pin} now on {raw}, the output of {last_stage}")

    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
