#!/usr/bin/env python3
"""Copies a synthesized netlist without the named registers, as if synthesis had merged them into
their source registers."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--drop", action="append", required=True)
args = parser.parse_args()

dropped = 0
skipping = False
with open(args.netlist) as netlist, open(args.output, "w") as output:
    for line in netlist:
        if not skipping:
            match = re.match(r"^\s*\w+\s+\\(\S+?)\$\S*\s+\(", line)
            if match and match.group(1) in args.drop:
                skipping = True
                dropped += 1
        if skipping:
            skipping = not line.strip().startswith(");")
            continue
        output.write(line)

if dropped != len(args.drop):
    raise SystemExit(f"dropped {dropped} of {len(args.drop)} registers")
