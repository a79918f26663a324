#!/usr/bin/env python3
"""Insertion delay and skew of core_clk and cfg_clk through both levels, from the arrivals that
flow/checks/clock_latency.tcl wrote for each corner. Writes the report for the chip clock owner
and exits 1 when a limit is exceeded at the slow corner."""

import argparse
import math
import os
import pathlib
import re
import statistics
import sys
import tomllib

CORNERS = ("slow", "fast", "typical")

# Limits at the slow corner, in ps: insertion delay and skew
LIMITS = {"core_clk": (595.0, 100.0), "cfg_clk": (420.0, 80.0)}

TREES = {"core_clk": "core_clk", "cfg_clk": "cfg_clk"}


def read_arrivals(path):
    sinks = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            kind, clock, pin, early, late = line.rstrip("\n").split("\t")
            if clock not in TREES:
                continue
            early, late = float(early), float(late)
            if not (math.isfinite(early) and math.isfinite(late)):
                raise SystemExit(f"{path}: {pin} has no arrival of {clock}")
            # The derates are symmetric, so the midpoint is the nominal latency.
            sinks[(TREES[clock], pin)] = (kind, (early + late) / 2, late)
    return sinks


def read_placement(def_path):
    """Instance name to (master, x of the lower left corner in um, orientation)."""
    text = pathlib.Path(def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \) (\S+)"
    for name, master, x, orientation in re.findall(pattern, text, re.M):
        places[name.replace("\\", "")] = (master, int(x) / scale, orientation)
    return places


def macro_widths(lef_paths):
    """Width and height of each macro that the LEF files define."""
    sizes = {}
    for path in lef_paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def centre_x(place, sizes):
    master, x, orientation = place
    width, height = sizes.get(master, (0.0, 0.0))
    return x + (height if orientation in ("E", "W", "FE", "FW") else width) / 2


def column_of(x, edges):
    """Columns split midway between the centres of neighbouring tile columns."""
    for column, edge in enumerate(edges):
        if x < edge:
            return column
    return len(edges)


def group_order(key):
    """Tiles r and r+8 first, then the column's spine flops, then its SRAMs."""
    name = key[1]
    if name.startswith("tile "):
        return (0, int(name.split()[1]), name)
    return (1 if name == "spine flops" else 2, 0, name)


def summary(values):
    return min(values), statistics.fmean(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", default="build/checks/clock")
    parser.add_argument("--def", dest="def_path", default="build/signoff/psf_top/layout/final.def")
    parser.add_argument("--lef", help="LEF of psf_tile (default: the one in signoff/psf_top.toml)")
    parser.add_argument("--report", default="build/checks/clock_report.txt")
    args = parser.parse_args()

    if args.lef is None:
        config = tomllib.loads(pathlib.Path("signoff/psf_top.toml").read_text())
        args.lef = next(macro["lef"] for macro in config["macro"] if macro["name"] == "psf_tile")

    inputs = [pathlib.Path(args.arrivals) / f"{corner}.tsv" for corner in CORNERS] + [args.def_path, args.lef]
    missing = [str(path) for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        print(f"CLOCK CHECK FAILED: {', '.join(missing)} missing")
        return 1
    arrivals = {corner: read_arrivals(pathlib.Path(args.arrivals) / f"{corner}.tsv") for corner in CORNERS}
    places = read_placement(args.def_path)
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    sizes = macro_widths([args.lef, platform / "fakeram_256x128.lef", platform / "fakeram7_256x256.lef"])
    if "psf_tile" not in sizes:
        raise SystemExit(f"{args.lef} gives no size of psf_tile")

    # COLUMNS
    centres = [centre_x(places[f"u_tile_{column}"], sizes) for column in range(8)]
    edges = [(centres[column] + centres[column + 1]) / 2 for column in range(7)]

    def group_of(kind, pin):
        instance = pin.rsplit("/", 1)[0]
        match = re.match(r"u_tile_(\d+)/", pin)
        if match:
            tile = int(match.group(1))
            return tile % 8, f"tile {tile}"
        if instance not in places:
            raise SystemExit(f"{instance} is not placed in {args.def_path}")
        column = column_of(centre_x(places[instance], sizes), edges)
        return column, ("SRAM " + instance if kind == "sram" else "spine flops")

    lines = []
    out = lines.append
    out("Clock insertion delay and skew of psf_top, both levels flat")
    out("")
    out("Latency runs from the clock edge at the driving cell of the core_clk pin (the SDC's BUFx4) to the")
    out("clock pin of every flop of the top and of all 16 tiles, and of every SRAM. Each figure lies midway")
    out("between the early and the late arrival, which differ by the 5% derates. cfg_clk is counted from the")
    out("same pin, through the divider's clock gate. Limits hold at the slow corner.")
    out("")
    out(f"arrivals  {args.arrivals}/{{slow,fast,typical}}.tsv")
    out(f"placement {args.def_path}")
    out("")

    # SUMMARY
    findings = []
    out("SUMMARY")
    out(f"{'clock':<10}{'corner':<9} {'sinks':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8}"
        f" {'late max':>9}  limits")
    for clock, (insertion_limit, skew_limit) in LIMITS.items():
        for corner in CORNERS:
            sinks = [value for (tree, _), value in arrivals[corner].items() if tree == clock]
            if not sinks:
                findings.append(f"no {clock} sink at the {corner} corner")
                continue
            low, mean, high = summary([latency for _, latency, _ in sinks])
            late = max(value for _, _, value in sinks)
            limits = f"{insertion_limit:.0f} / {skew_limit:.0f}" if corner == "slow" else "not judged"
            out(f"{clock:<10}{corner:<9} {len(sinks):>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {high - low:>8.1f}"
                f" {late:>9.1f}  {limits}")
            if corner == "slow" and high > insertion_limit:
                findings.append(f"{clock} insertion delay {high:.1f} ps exceeds {insertion_limit:.0f} ps")
            if corner == "slow" and high - low > skew_limit:
                findings.append(f"{clock} skew {high - low:.1f} ps exceeds {skew_limit:.0f} ps")
    out("")

    # BY COLUMN
    for corner in CORNERS:
        groups = {}
        for (tree, pin), (kind, latency, _) in arrivals[corner].items():
            if tree == "core_clk":
                groups.setdefault(group_of(kind, pin), []).append(latency)
        out(f"CORE_CLK BY COLUMN, {corner.upper()} CORNER")
        out(f"{'column':<8}{'group':<34} {'sinks':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'spread ps':>10}")
        for column in range(8):
            members = sorted((key for key in groups if key[0] == column), key=group_order)
            for key in members:
                low, mean, high = summary(groups[key])
                out(f"{column:<8}{key[1]:<34} {len(groups[key]):>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {high - low:>10.1f}")
            everything = [latency for key in members for latency in groups[key]]
            if everything:
                low, mean, high = summary(everything)
                out(f"{column:<8}{'whole column':<34} {len(everything):>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f}"
                    f" {high - low:>10.1f}")
            out("")

    # VERDICT
    for finding in findings:
        out(f"FINDING: {finding}")
    out("CLOCK CHECK FAILED" if findings else "CLOCK CHECK PASSED")
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")

    start = lines.index("SUMMARY")
    print("\n".join(lines[start:lines.index("", start)]))
    for finding in findings:
        print(f"FINDING: {finding}")
    print(f"{'CLOCK CHECK FAILED' if findings else 'CLOCK CHECK PASSED'}, report in {report}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
