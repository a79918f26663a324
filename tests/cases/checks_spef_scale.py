#!/usr/bin/env python3
"""Writes a copy of a SPEF file in which the resistance and capacitance of chosen nets are
scaled, as a damaged input for the own checks. A net is chosen by a pattern on its name or
on one of its connections (instance:pin as the file writes it)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", help="regular expression on the net name")
    parser.add_argument("--connection", help="regular expression on a connection of the net")
    parser.add_argument("--res", type=float, default=1.0)
    parser.add_argument("--cap", type=float, default=1.0)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    # Names may be written through the name map (*12 for a name).
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"^(\*\d+)\s+(\S+)", line)
        if match:
            names[match.group(1)] = match.group(2)

    def plain(text):
        return re.sub(r"\*\d+", lambda match: names.get(match.group(0), match.group(0)), text).replace("\\", "")

    # NETS
    chosen = set()
    current = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            current = number
            if args.net and re.search(args.net, plain(line.split()[1])):
                chosen.add(current)
        elif current is not None and line.startswith(("*P ", "*I ")) and args.connection:
            if re.search(args.connection, plain(line.split()[1])):
                chosen.add(current)
    if not chosen:
        print("no net matches", file=sys.stderr)
        return 1

    # SCALING
    section = None
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            inside = number in chosen
            if inside:
                fields = line.split()
                fields[2] = f"{float(fields[2]) * args.cap:g}"
                lines[number] = " ".join(fields)
            continue
        if line.startswith("*END"):
            inside = False
            continue
        if line.startswith(("*CAP", "*RES", "*CONN")):
            section = line.strip()
            continue
        if inside and section in ("*CAP", "*RES") and line.strip():
            fields = line.split()
            factor = args.cap if section == "*CAP" else args.res
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            lines[number] = " ".join(fields)

    with open(args.target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{len(chosen)} nets scaled by {args.res:g} in resistance and {args.cap:g} in capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
