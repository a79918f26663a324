#!/usr/bin/env python3
"""Share of SLVT cells at each level, from the netlists that sign-off read. Exits 1 when a level
is over the limit. Those netlists already leave out every cell without signal pins (taps, fill
and decap)."""

import argparse
import collections
import os
import re
import sys

LIMIT_PCT = 25.0

# Taps, fill and decap carry no logic, and the tiles and SRAMs are macros. The top's count is
# its own cells only, since a tile's cells are counted at the tile.
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)|^psf_tile$|^fakeram")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT", "_SRAM": "SRAM"}


def count(path):
    masters = collections.Counter()
    left_out = collections.Counter()
    with open(path) as handle:
        text = handle.read()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if LEFT_OUT.search(master):
            left_out[master] += 1
        else:
            masters[master] += 1
    return masters, left_out


def flavour(master):
    for suffix in sorted(FLAVOURS, key=len, reverse=True):
        if master.endswith("_ASAP7_75t" + suffix):
            return FLAVOURS[suffix]
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default="build/signoff/psf_tile/layout/final.v")
    parser.add_argument("--top", default="build/signoff/psf_top/layout/final.v")
    args = parser.parse_args()

    failed = False
    for level, path in (("psf_tile", args.tile), ("psf_top", args.top)):
        if not os.path.isfile(path):
            print(f"FINDING: {path} is missing")
            failed = True
            continue
        masters, left_out = count(path)
        cells = sum(masters.values())
        if not cells:
            print(f"FINDING: no standard cell found in {path}")
            failed = True
            continue
        by_flavour = collections.Counter()
        for master, number in masters.items():
            by_flavour[flavour(master)] += number
        share = 100.0 * by_flavour["SLVT"] / cells
        flavours = " ".join(f"{name} {by_flavour[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM", "other"))
        excluded = ", ".join(f"{number} {master}" for master, number in sorted(left_out.items())) or "none"
        print(f"SLVT {level} cells {cells} ({flavours}) slvt_pct {share:.1f}, left out: {excluded}")
        if by_flavour["other"]:
            print(f"FINDING: {level} has {by_flavour['other']} cells of no known threshold voltage")
            failed = True
        if share > LIMIT_PCT:
            print(f"FINDING: {level} SLVT share {share:.1f}% is over {LIMIT_PCT:.0f}%")
            failed = True

    print("SLVT CHECK FAILED" if failed else "SLVT CHECK PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
