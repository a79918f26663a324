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
            kind, clock, pin, early, late = line.rstrip("\n").split("\t")[:5]
            if clock not in TREES or kind == "port":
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


# HAND-OFF DOCUMENT
def read_rows(path):
    """Every row with its slew and fall arrivals, which are None in arrivals written without them."""
    rows = []
    with open(path) as handle:
        columns = next(handle).rstrip("\n").split("\t")
        for line in handle:
            values = dict(zip(columns, line.rstrip("\n").split("\t")))
            if values["clock"] not in TREES:
                continue
            number = {}
            for column in ("early_ps", "late_ps", "slew_ps", "fall_early_ps", "fall_late_ps"):
                value = float(values[column]) if column in values else math.nan
                number[column] = value if math.isfinite(value) else None
            rows.append((values["kind"], values["clock"], values["pin"], number))
    return rows


def sdc_statements(paths):
    statements = []
    for path in paths:
        text = pathlib.Path(path).read_text().replace("\\\n", " ")
        statements += [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]
    return statements


def clock_facts(constraints):
    """Core period, cfg_clk's edges and any clock-path slew limit, from the functional SDC."""
    folder = pathlib.Path(constraints)
    statements = sdc_statements([folder / "psf_top.func.sdc", folder / "psf_top.common.sdc"])
    period = next((float(match.group(1)) for line in statements
                   for match in [re.match(r"set core_period ([\d.]+)", line)] if match), None)
    if period is None:
        raise SystemExit(f"{folder}/psf_top.func.sdc sets no core_period")
    if any("-waveform" in line for line in statements if line.startswith("create_clock")):
        raise SystemExit(f"{folder}: core_clk has a waveform of its own, which this report does not read")
    generated = next((line for line in statements
                      if line.startswith("create_generated_clock") and "-name cfg_clk " in line), None)
    if generated is None:
        raise SystemExit(f"{folder}: no generated clock cfg_clk")
    edges = re.search(r"-edges \{(\d+) (\d+) (\d+)\}", generated)
    divide = re.search(r"-divide_by (\d+)", generated)
    half = period / 2
    if edges:
        first, second, third = (int(edge) for edge in edges.groups())
        rise, fall, cfg_period = (first - 1) * half, (second - 1) * half, (third - first) * half
        source = (f"edges {{{first} {second} {third}}} of core_clk ({period:,.2f} ps), so it rises at {rise:,.2f} ps, "
                  f"falls at {fall:,.2f} ps and rises again at {rise + cfg_period:,.2f} ps")
    elif divide:
        # The master of a divided cfg_clk is core_clk or a clock on a gate with its enable tied
        # high, which has core_clk's period.
        ratio = int(divide.group(1))
        rise, fall, cfg_period = 0.0, ratio * half, ratio * period
        source = f"core_clk ({period:,.2f} ps) divided by {ratio}, high for {ratio} of every {2 * ratio} core half periods"
    else:
        raise SystemExit(f"{folder}: cfg_clk is defined neither by -edges nor by -divide_by")
    slew_limit = None
    for line in statements:
        match = re.match(r"set_max_transition\s+(?:-clock_path\s+)?([\d.]+)\s+.*", line)
        if match and "-clock_path" in line:
            slew_limit = float(match.group(1))
    return {"period": period, "cfg_period": cfg_period, "cfg_fall": fall - rise, "source": source,
            "slew_limit": slew_limit}


def midpoint(values):
    return (values["early_ps"] + values["late_ps"]) / 2


def verdict(value, target):
    return "meets" if value <= target else "misses"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_document(path, run, commit, arrival_dir, constraints, rows_by_corner):
    facts = clock_facts(constraints)
    has_slew = all(values["slew_ps"] is not None for rows in rows_by_corner.values() for _, _, _, values in rows)
    limit = facts["slew_limit"]
    slew_target = f"{limit:g} ps" if limit is not None else "none in the SDC"

    title = f"Clock insertion delay and skew of psf_top, run {run}"
    out = [title, "=" * len(title), ""]
    out.append(f"These figures come from run {run} (commit ``{commit}``). ``flow/checks/clock_latency.tcl`` read "
               "the routed netlists and parasitics of both levels flat, with the functional-mode constraints, and "
               f"wrote the clock arrivals at the {' and '.join(', '.join(rows_by_corner).rsplit(', ', 1))} corners. The document was written from "
               "them by ``flow/checks/clock_report.py``.")
    out.append("")
    out.append("Each latency runs from the clock edge at the driving cell of the core_clk pin (the SDC's BUFx4) to a "
               "clock pin, and lies midway between the early and the late arrival, which differ by the 5% derates. "
               "cfg_clk is counted from the same pin. Skew is the spread from the earliest to the latest sink of a "
               "clock over both levels, flops and SRAMs together. The targets are judged at the slow corner, and "
               "the other corners are given for reference. The arrivals hold the functional mode only. In shift "
               "mode the same trees run at 100 MHz.")
    out.append("")

    out += ["Targets", "-------", ""]
    out += list_table(["clock", "insertion delay", "skew", "clock-pin slew"],
                      [[clock, f"{insertion:.0f} ps", f"{skew:.0f} ps", slew_target]
                       for clock, (insertion, skew) in LIMITS.items()])
    if limit is None:
        out += ["The SDCs set no clock-path slew limit, so slews are given without a target here. Sign-off judges "
                "clock slew in its own clocks group.", ""]

    groups = (("flops of the top", lambda kind, pin: kind == "flop" and not pin.startswith("u_tile_")),
              ("flops of the tiles", lambda kind, pin: kind == "flop" and pin.startswith("u_tile_")),
              ("flops of both levels", lambda kind, pin: kind == "flop"),
              ("SRAM clock pins", lambda kind, pin: kind == "sram"),
              ("all sinks", lambda kind, pin: kind in ("flop", "sram")))
    verdicts = {}
    for clock, (insertion, skew) in LIMITS.items():
        out += [clock, "-" * len(clock), ""]
        table = []
        absent = []
        for corner, rows in rows_by_corner.items():
            for name, member in groups:
                chosen = [values for kind, tree, pin, values in rows if tree == clock and member(kind, pin)]
                if not chosen:
                    absent.append(name)
                    continue
                low, mean, high = summary([midpoint(values) for values in chosen])
                late = max(values["late_ps"] for values in chosen)
                slew = f"{max(values['slew_ps'] for values in chosen):.1f}" if has_slew else "n/a"
                table.append([corner, name, f"{len(chosen):,}", f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}",
                              f"{high - low:.1f}", f"{late:.1f}", slew])
                if corner == "slow" and name == "all sinks":
                    verdicts[clock] = (high, high - low)
        out += list_table(["corner", "sinks", "count", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)",
                           "late max (ps)", "max slew (ps)"], table)
        if absent:
            out += [f"{clock} reaches no {' and no '.join(dict.fromkeys(absent))}.", ""]
        if clock in verdicts:
            high, spread = verdicts[clock]
            out += [f"At the slow corner the insertion delay of {high:.1f} ps {verdict(high, insertion)} the target of "
                    f"{insertion:.0f} ps, and the skew of {spread:.1f} ps {verdict(spread, skew)} the target of "
                    f"{skew:.0f} ps.", ""]
        if not has_slew:
            out += ["The arrivals were written without slews, so the slew column is empty.", ""]
        elif "slow" in rows_by_corner:
            sinks = [(values["slew_ps"], pin) for kind, tree, pin, values in rows_by_corner["slow"]
                     if tree == clock and kind in ("flop", "sram")]
            if sinks:
                slew, pin = max(sinks)
                out += [f"The largest clock-pin slew at the slow corner is {slew:.1f} ps, at ``{pin}``.", ""]

    out += ["Forwarded cfg_clk", "-----------------", ""]
    out.append(f"cfg_clk is defined in the SDC as {facts['source']}. Its period is {facts['cfg_period']:,.2f} ps and "
               f"it is high for {facts['cfg_fall']:,.2f} ps of it, a duty cycle of "
               f"{100 * facts['cfg_fall'] / facts['cfg_period']:.1f}% by construction. At the pin, the high time is "
               "the fall arrival less the rise arrival, each taken midway between early and late, and the offset "
               "is the pin's rise arrival less the mean arrival at the cfg registers.")
    out.append("")
    table = []
    for corner, rows in rows_by_corner.items():
        registers = [midpoint(values) for kind, tree, _, values in rows if tree == "cfg_clk" and kind == "flop"]
        port = [values for kind, tree, _, values in rows if kind == "port" and tree == "cfg_clk"]
        if not port or not registers or port[0]["early_ps"] is None or port[0]["fall_early_ps"] is None:
            table.append([corner, "n/a", f"{statistics.fmean(registers):.1f}" if registers else "n/a",
                          "n/a", "n/a", "n/a", "n/a"])
            continue
        values = port[0]
        rise = midpoint(values)
        fall = (values["fall_early_ps"] + values["fall_late_ps"]) / 2
        high = fall - rise
        table.append([corner, f"{rise:.1f}", f"{statistics.fmean(registers):.1f}",
                      f"{rise - statistics.fmean(registers):+.1f}", f"{high:.1f}",
                      f"{100 * high / facts['cfg_period']:.1f}%",
                      f"{values['slew_ps']:.1f}" if values["slew_ps"] is not None else "n/a"])
    out += list_table(["corner", "pin rise (ps)", "cfg registers, mean (ps)", "offset (ps)", "high time (ps)",
                       "duty cycle", "pin slew (ps)"], table)
    if all(row[1] == "n/a" for row in table):
        out += ["The arrivals hold no row for the cfg_clk pin, so its offset and duty cycle are not measured.", ""]

    out += ["Sources", "-------", "", f"- arrivals: ``{arrival_dir}``", f"- constraints: ``{constraints}``", ""]
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", default="build/checks/clock")
    parser.add_argument("--def", dest="def_path", default="build/signoff/psf_top/layout/final.def")
    parser.add_argument("--lef", help="LEF of psf_tile (default: the one in signoff/psf_top.toml)")
    parser.add_argument("--report", default="build/checks/clock_report.txt")
    parser.add_argument("--rst", help="also write the figures as a document for the chip clock owner")
    parser.add_argument("--run", help="name of the run in the document")
    parser.add_argument("--commit", help="commit of the run in the document")
    parser.add_argument("--constraints", default="constraints", help="folder of the run's SDCs")
    args = parser.parse_args()
    if args.rst and not (args.run and args.commit):
        parser.error("--rst needs --run and --commit")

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

    if args.rst:
        rows = {corner: read_rows(pathlib.Path(args.arrivals) / f"{corner}.tsv") for corner in CORNERS}
        write_document(args.rst, args.run, args.commit, args.arrivals, args.constraints, rows)

    start = lines.index("SUMMARY")
    print("\n".join(lines[start:lines.index("", start)]))
    for finding in findings:
        print(f"FINDING: {finding}")
    print(f"{'CLOCK CHECK FAILED' if findings else 'CLOCK CHECK PASSED'}, report in {report}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
