#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

from scan_netlist import ChainError, Level, cell_kinds, read_netlist  # noqa: E402

CHAINS = 16
WINDOW = 256
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} took longer than {timeout} s, log in {log}")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} failed with status {result.returncode}, log in {log}")


# CELL MODELS
def liberty_models(work):
    """Writes Verilog models of the standard cells from the kit's Liberty files. Returns the
    model file and the cells that read_liberty left out."""
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    commands = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(f"{library}/asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CannotRun(f"expected one TT Liberty file for {group} {threshold} in {library}, found {len(found)}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    models = os.path.join(work, "asap7_cells.v")
    log = os.path.join(work, "liberty.log")
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-l", log, "-p", "; ".join(commands)], os.path.join(work, "yosys.out"), 600)
    left_out = set(re.findall(r"Ignoring cell (\S+) ", open(log).read()))
    return models, left_out


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))


def extra_models(work, modules, models, left_out):
    """Models for the cells that the Liberty files give no function: the clock gates get the
    bench's own, the macros their models from the design, and cells without pins (taps, fill,
    decap) an empty module."""
    design = json.load(open(os.path.join(ROOT, "designs/psf_top.json")))
    macro_models = {macro["name"]: macro["model"] for macro in design["macros"]}
    known = defined_modules(models) | set(modules)
    used = {}
    for module in modules.values():
        for instance in module.instances:
            used.setdefault(instance.cell, []).append(instance)

    lines = []
    files = []
    for cell in sorted(set(used) - known):
        instances = used[cell]
        if cell in left_out and cell.startswith("ICG"):
            pins = set().union(*(instance.pins for instance in instances))
            if not pins <= {"CLK", "ENA", "SE", "GCLK"}:
                raise CannotRun(f"{cell} has pins {sorted(pins)} that the clock gate model does not know")
            lines += [f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                      "  scan_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
        elif cell in macro_models:
            files.append(os.path.join(ROOT, macro_models[cell]))
        elif not any(instance.pins for instance in instances):
            lines += [f"module {cell} ();", "endmodule", ""]
        else:
            raise CannotRun(f"no model for cell {cell} ({len(instances)} instances)")
    path = os.path.join(work, "extra_cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return [path] + files


# STRUCTURE
def trace_chains(tile, top, kinds):
    """Follows every chain through the netlists. Returns the tile chain, the result of each
    block chain and the flops that no chain reaches."""
    tile_level = Level(tile, kinds, {}, ["scan_out"])
    tile_chain = {"length": 0, "parity": 0, "error": None}
    try:
        order, port, parity, length = tile_level.trace("scan_in")
        tile_chain.update(length=length, parity=parity)
        if port != "scan_out":
            tile_chain["error"] = f"tile chain ends at {port}"
    except ChainError as error:
        tile_chain.update(error=str(error), length=error.length)
        order = error.order
    tile_chain["unreached"] = len(tile_level.scan_flops) - len(order)
    tile_chain["flops"] = len(tile_level.scan_flops)

    top_level = Level(top, kinds, {tile.name: (tile_chain["length"], tile_chain["parity"])},
                      [f"scan_out[{chain}]" for chain in range(CHAINS)])
    chains = []
    reached = set()
    for chain in range(CHAINS):
        result = {"length": None, "parity": None, "error": None, "tiles": []}
        try:
            order, port, parity, length = top_level.trace(f"scan_in[{chain}]")
            result.update(length=length, parity=parity)
            if port != f"scan_out[{chain}]":
                result["error"] = f"chain ends at {port}"
        except ChainError as error:
            result.update(error=str(error), partial=error.length)
            order = error.order
        result["tiles"] = [item.name for item in order if item.cell == tile.name]
        if result["error"] is None and result["tiles"] != [f"u_tile_{chain}"]:
            result["error"] = f"chain passes tiles {result['tiles'] or 'none'}, not u_tile_{chain}"
        reached.update(id(item) for item in order if item.cell != tile.name)
        chains.append(result)
    unreached = [flop for flop in top_level.scan_flops if id(flop) not in reached]
    return tile_chain, chains, unreached, len(top_level.scan_flops)


# BENCH
def build_bench(work, sources, jobs):
    objects = os.path.join(work, "obj")
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "--top-module", "scan_shift_tb",
               "-Mdir", objects, "-o", "scan_shift_sim", "--timescale", "1ns/1ps", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--output-split", "20000", "--output-split-cfuncs", "2000", "-CFLAGS", "-O1"]

    # The data-flow optimizer took two thirds of the conversion time on the flat block (386 s
    # against 140 s without it), and the shift run is only a few seconds either way.
    command.append("-fno-dfg")
    command += sources + [os.path.join(HERE, "scan_shift_main.cpp")]
    run(command, os.path.join(work, "verilator.log"), 3600)
    return os.path.join(objects, "scan_shift_sim")


def patterns(cycles, seed):
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(seed * 1000 + chain)
        streams.append("".join(generator.choice("01") for _ in range(cycles)))
    return streams


def shift(work, simulator, streams, seed):
    cycles = len(streams[0])
    pattern_file = os.path.join(work, "scan_in.hex")
    observed_file = os.path.join(work, "scan_out.hex")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = sum(int(streams[chain][cycle]) << chain for chain in range(CHAINS))
            handle.write(f"{word:04x}\n")
    run([simulator, pattern_file, observed_file, str(seed)], os.path.join(work, "simulation.log"), 1800)
    words = [int(line, 16) for line in open(observed_file) if line.strip()]
    if len(words) != cycles:
        raise CannotRun(f"simulation returned {len(words)} of {cycles} cycles")
    return ["".join(str(word >> chain & 1) for word in words) for chain in range(CHAINS)]


# COMPARISON
def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(sent, seen):
    """Finds the delay and inversion by which the last bits seen match the bits sent. Returns
    (delay, inversion) or None."""
    cycles = len(seen)
    tail = seen[cycles - WINDOW:]
    matches = []
    for inversion, pattern in ((0, tail), (1, invert(tail))):
        position = sent.find(pattern)
        while position >= 0:
            matches.append((cycles - WINDOW - position, inversion))
            position = sent.find(pattern, position + 1)
    matches = [match for match in matches if match[0] > 0]
    return matches[0] if len(matches) == 1 else None


def flush_result(sent, seen, streams):
    measured = measure(sent, seen)
    if measured is None:
        owners = [str(chain) for chain, other in enumerate(streams) if other is not sent and measure(other, seen)]
        if owners:
            return None, None, f"scan_out carries the bits of scan_in[{','.join(owners)}]"
        return None, None, "scan_out matches no delayed copy of scan_in"
    delay, inversion = measured
    wrong = [cycle for cycle in range(delay, len(seen)) if int(seen[cycle]) != int(sent[cycle - delay]) ^ inversion]
    if wrong:
        return delay, inversion, f"{len(wrong)} bits differ, first in cycle {wrong[0]}"
    if len(seen) - delay < delay:
        return delay, inversion, f"only {len(seen) - delay} bits came through, fewer than the chain holds"
    return delay, inversion, None


def main():
    parser = argparse.ArgumentParser(description="Shift-mode simulation of the psf_top scan chains.")
    parser.add_argument("--top", required=True, help="psf_top netlist")
    parser.add_argument("--tile", required=True, help="psf_tile netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan/shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect-fail", metavar="CHAINS",
                        help="comma-separated chains that must fail; the run passes only if they do")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)

    # NETLISTS
    for path in (args.top, args.tile):
        if not os.path.isfile(path):
            raise CannotRun(f"no netlist {path}")
    tile_modules = read_netlist(args.tile)
    top_modules = read_netlist(args.top)
    if "psf_tile" not in tile_modules or "psf_top" not in top_modules:
        raise CannotRun("the netlists must define psf_tile and psf_top")
    if set(tile_modules) & set(top_modules):
        raise CannotRun(f"both netlists define {sorted(set(tile_modules) & set(top_modules))}")
    modules = {**tile_modules, **top_modules}
    models, left_out = liberty_models(args.work)
    kinds = cell_kinds(models)
    sources = [models, os.path.join(HERE, "scan_icg.sv")] + extra_models(args.work, modules, models, left_out)
    sources += [args.tile, args.top, os.path.join(HERE, "scan_shift_tb.sv")]

    tile_chain, traced, unreached, top_flops = trace_chains(tile_modules["psf_tile"], top_modules["psf_top"], kinds)
    total = tile_chain["flops"] * CHAINS + top_flops
    print(f"netlists: {args.top} {args.tile}")
    print(f"scan flops: {tile_chain['flops']} in each tile, {top_flops} in the top, {total} in all")

    # SIMULATION
    simulator = build_bench(args.work, sources, args.jobs)
    built = time.time()
    longest = max([chain["length"] or chain.get("partial") or 0 for chain in traced]
                  + [tile_chain["flops"] + top_flops // CHAINS])
    cycles = 2 * longest + 4 * WINDOW
    streams = patterns(cycles, args.seed)
    observed = shift(args.work, simulator, streams, args.seed)

    # CHAINS
    failed = []
    lengths = []
    for chain in range(CHAINS):
        expected = traced[chain]
        delay, inversion, problem = flush_result(streams[chain], observed[chain], streams)
        notes = []
        if problem:
            notes.append(f"flush: {problem}")
        if expected["error"]:
            notes.append(f"netlist: {expected['error']}")
        elif not problem and (delay, inversion) != (expected["length"], expected["parity"]):
            notes.append(f"netlist gives length {expected['length']} and inversion {expected['parity']}")
        if not problem:
            lengths.append(delay)
        if notes:
            failed.append(chain)
        length = f"{delay:5d}" if delay is not None else "    -"
        segment = f"{expected['length'] - tile_chain['length']:4d}" if expected["length"] is not None else "   -"
        print(f"chain {chain:2d}  u_tile_{chain:<2d}  length {length}  top {segment}"
              f"  inversion {inversion if inversion is not None else '-'}  {'FAIL' if notes else 'PASS'}"
              + "".join("  " + note for note in notes))

    # COVERAGE
    problems = []
    if tile_chain["error"]:
        problems.append(f"tile chain: {tile_chain['error']}")
    if tile_chain["unreached"]:
        problems.append(f"{tile_chain['unreached']} tile scan flops are on no chain")
    if unreached:
        names = ", ".join(flop.name for flop in unreached[:3])
        problems.append(f"{len(unreached)} top scan flops are on no chain ({names})")
    if len(lengths) == CHAINS and sum(lengths) != total:
        problems.append(f"the chains shift through {sum(lengths)} flops, the netlists hold {total}")
    for problem in problems:
        print(f"structure: {problem}")

    elapsed = time.time() - start
    passed = not failed and not problems
    verdict = "PASS" if passed else "FAIL"
    print(f"{cycles} shift cycles at 10 ns, build {built - start:.0f} s, total {elapsed:.0f} s")
    print(f"SCAN SHIFT {verdict}: {CHAINS - len(failed)} of {CHAINS} chains pass, "
          f"{len(problems)} structure problems")

    if args.expect_fail:
        expected = sorted(int(chain) for chain in args.expect_fail.split(","))
        missed = [chain for chain in expected if chain not in failed]
        if missed:
            print(f"FAULTS MISSED: chains {missed} pass")
            return 1
        print(f"FAULTS FOUND: chains {expected} fail")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SCAN SHIFT ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
