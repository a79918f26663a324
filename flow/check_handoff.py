#!/usr/bin/env python3
import argparse
import fnmatch
import os
import pathlib
import re
import sys

import klayout.db as kdb

LEVELS = ("psf_tile", "psf_top")

# Nominal voltage and temperature of the kit's libraries at each corner
CORNERS = {"slow": (0.63, 100.0), "typ": (0.70, 25.0), "fast": (0.77, 0.0)}

MODES = ("func", "shift")

# The kit's extraction rules hold one process corner, so the flow writes one SPEF, and sign-off
# reads that same extraction at SS, TT and FF.
SPEF_FILES = {"6_final.spef": ("slow", "typ", "fast")}

TOLERANCE_UM = 0.001


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path.name} cannot be read ({error})")


# LAYER MAP
def gds_layers(flow_home):
    path = pathlib.Path(flow_home) / "platforms/asap7/KLayout/asap7.lyt"
    text = read_text(path)
    entries = dict((name, (int(layer), int(datatype)))
                   for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text))
    if "DIEAREA" not in entries or not any(name.endswith(".LABEL") for name in entries):
        raise Unreadable(f"{path} maps no DIEAREA or label layers")
    labels = {entries[name]: name[:-len(".LABEL")] for name in entries if name.endswith(".LABEL")}
    return entries["DIEAREA"], labels


# NETLIST
def read_netlist(path, level):
    text = read_text(path)
    match = re.search(rf"^module\s+{level}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path.name} has no module {level}")
    header, body = match.groups()
    names = [name.strip() for name in header.split(",") if name.strip()]
    ports = {}
    declared = set()
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 body, re.M):
        declared.add(name)
        for bit in expand(name, msb, lsb):
            ports[bit] = direction
    undeclared = [name for name in names if name not in declared]
    if undeclared or not ports:
        raise Unreadable(f"{path.name}: ports of {level} without a direction: {', '.join(undeclared[:5]) or 'all'}")
    modules = re.findall(r"^module\s+(\w+)", text, re.M)

    instances = {}
    for statement in body.split(";"):
        found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)", statement, re.S)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        name = found.group(2).lstrip("\\")
        instances[name] = set(re.findall(r"\.(\w+)\s*\(", found.group(3)))
    return ports, instances, modules


def expand(name, msb, lsb):
    if not msb:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# LEF
def read_lef(path, level):
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if not macros:
        raise Unreadable(f"{path.name} has no complete MACRO section")
    names = [name for name, _ in macros]
    body = dict(macros).get(level)
    if body is None:
        return {"names": names}
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path.name}: MACRO {level} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for keyword, values in re.findall(r"^\s*(LAYER|RECT)\s+([^;]*);", pin_body, re.M):
            if keyword == "LAYER":
                layer = values.split()[0]
                continue
            numbers = [float(value) for value in values.split() if value != "MASK" and not value.isalpha()]
            if layer is None or len(numbers) < 4:
                raise Unreadable(f"{path.name}: pin {name} has a RECT that cannot be read")
            shapes.append((layer, tuple(numbers[-4:])))
        if not direction or not shapes:
            raise Unreadable(f"{path.name}: pin {name} has no DIRECTION or no PORT shape")
        pins[name] = {"direction": direction.group(1).lower(), "use": use.group(1).upper() if use else "SIGNAL",
                      "shapes": shapes}
    if not pins:
        raise Unreadable(f"{path.name}: MACRO {level} has no pin")
    return {"names": names, "size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            "units": int(units.group(1)) if units else None, "pins": pins}


# LIBERTY
def read_liberty(path):
    text = read_text(path)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", text, re.M)
    if not library or not cells or not voltage or not temperature:
        raise Unreadable(f"{path.name}: no library, cell, nom_voltage or nom_temperature")
    if text.count("{") != text.count("}"):
        raise Unreadable(f"{path.name}: braces do not balance")
    pins = {}
    for name, direction in re.findall(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text):
        pins[name] = direction
    types = {name: (int(first), int(last)) for name, first, last in re.findall(
        r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)", text)}
    for bus, bus_type, direction in re.findall(
            r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?\s*;\s*direction\s*:\s*(\w+)", text):
        if any(name.startswith(bus + "[") for name in pins):
            continue
        if bus_type not in types:
            raise Unreadable(f"{path.name}: bus {bus} has type {bus_type}, which is not defined")
        for bit in expand(bus, *types[bus_type]):
            pins[bit] = direction
    if not pins:
        raise Unreadable(f"{path.name}: no pin found")
    return {"library": library.group(1), "cells": cells, "pins": pins,
            "corner": (float(voltage.group(1)), float(temperature.group(1)))}


# SPEF
def read_spef(path):
    design = None
    ports = {}
    names = {}
    section = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    break
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "*DESIGN" and len(fields) > 1:
                    design = fields[1].strip('"')
                elif fields[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = fields[0]
                elif section == "*NAME_MAP" and len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif section == "*PORTS" and len(fields) >= 2:
                    ports[names.get(fields[0], fields[0]).replace("\\", "")] = fields[1]
                elif fields[0].startswith("*") and fields[0] not in ("*NAME_MAP", "*PORTS"):
                    section = None
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path.name} cannot be read ({error})")
    if design is None or not ports:
        raise Unreadable(f"{path.name}: no *DESIGN or no *PORTS section before the first *D_NET")
    return design, ports


# GDS
def read_gds(path, outline_layer, label_layers):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path.name} cannot be read ({error})")
    tops = layout.top_cells()
    result = {"tops": [cell.name for cell in tops], "empty": []}
    if len(tops) != 1:
        return result
    top = tops[0]

    outline = kdb.DBox()
    index = layout.find_layer(*outline_layer)
    if index is not None:
        for shape in top.shapes(index).each():
            outline += shape.dbbox()
    if outline.empty():
        result["outline"] = (top.dbbox(), "bounding box of all shapes")
    else:
        result["outline"] = (outline, f"DIEAREA layer {outline_layer[0]}/{outline_layer[1]}")

    labels = {}
    for (layer, datatype), metal in label_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.dtext
            position = text.trans.disp
            labels.setdefault(text.string, []).append((metal, position.x, position.y))
    result["labels"] = labels

    for child in top.each_child_cell():
        cell = layout.cell(child)
        if cell.is_empty():
            result["empty"].append(cell.name)
    return result


def inside(point, rect, origin):
    x, y = point
    left, bottom, right, top = rect
    left, right = left + origin[0], right + origin[0]
    bottom, top = bottom + origin[1], top + origin[1]
    return (left - TOLERANCE_UM <= x <= right + TOLERANCE_UM) and (bottom - TOLERANCE_UM <= y <= top + TOLERANCE_UM)


# SDC
def sdc_texts(path, folder, notes, findings, level, seen=None):
    seen = seen if seen is not None else set()
    if path in seen:
        return []
    seen.add(path)
    text = read_text(path)
    texts = [(path.name, text)]
    for target in re.findall(r"^\s*source\s+(.+?)\s*$", text, re.M):
        local = re.search(r"\[file dirname \[info script\]\]\s+([\w.]+)\]", target)
        if local:
            source = folder / local.group(1)
            if not source.is_file():
                findings.append(f"{level}: {path.name} sources {local.group(1)}, which the hand-off lacks")
                continue
            texts += sdc_texts(source, folder, notes, findings, level, seen)
        elif "$" in target or "[" in target:
            findings.append(f"{level}: {path.name} sources {target}, which a reader outside the flow cannot resolve")
        else:
            notes.append(f"{level}: {path.name} sources {target}, which lies outside the hand-off")
    return texts


def object_patterns(text, command):
    patterns = []
    for argument in re.findall(rf"\[{command}\s+(\{{[^}}]*\}}|[^\]\s]+)\s*\]", text):
        patterns += [pattern for pattern in argument.strip("{}").split() if "$" not in pattern]
    return patterns


def check_sdc(level, folder, ports, instances, findings, notes):
    for mode in MODES:
        path = folder / f"{level}.{mode}.sdc"
        if not path.is_file():
            findings.append(f"{level}: {path.name} is missing")
            continue
        texts = sdc_texts(path, folder, notes, findings, level)
        if not any(re.search(r"^\s*create_clock\b", text, re.M) for _, text in texts):
            findings.append(f"{level}: {path.name} creates no clock")
        unmatched = []
        for name, text in texts:
            for pattern in object_patterns(text, "get_ports"):
                if not fnmatch.filter(ports, pattern):
                    unmatched.append(f"port {pattern} ({name})")
            for pattern in object_patterns(text, "get_pins"):
                instance, _, pin = pattern.rpartition("/")
                found = [name for name in fnmatch.filter(instances, instance) if fnmatch.filter(instances[name], pin)]
                if not found:
                    unmatched.append(f"pin {pattern} ({name})")
        for item in sorted(set(unmatched)):
            findings.append(f"{level}: {path.name} names {item}, which the netlist lacks")
        print(f"HANDOFF {level}: {path.name} read with {len(texts) - 1} sourced file(s)")


# LEVEL
def check_level(level, folder, outline_layer, label_layers, findings, notes):
    def views(kind, names):
        present = {}
        for name in names:
            path = folder / name
            if path.is_file() and path.stat().st_size > 0:
                present[name] = path
            else:
                findings.append(f"{level}: {kind} {name} is missing or empty")
        return present

    def attempt(reader, *arguments):
        try:
            return reader(*arguments)
        except Unreadable as error:
            findings.append(f"{level}: {error}")
            return None

    if not folder.is_dir():
        findings.append(f"{level}: {folder} is missing")
        return

    # NETLIST
    netlist = None
    for path in views("netlist", ["6_final.v"]).values():
        netlist = attempt(read_netlist, path, level)
    ports, instances = (netlist[0], netlist[1]) if netlist else ({}, {})
    if netlist:
        others = [module for module in netlist[2] if module != level]
        if others:
            notes.append(f"{level}: 6_final.v also defines {', '.join(others)}")
        print(f"HANDOFF {level}: netlist module {level} with {len(ports)} port bits and {len(instances)} instances")

    # LEF
    lef = None
    for path in views("LEF", [f"{level}.lef"]).values():
        lef = attempt(read_lef, path, level)
    if lef and "pins" not in lef:
        findings.append(f"{level}: {level}.lef defines {', '.join(lef['names'])}, not {level}")
        lef = None
    if lef:
        if len(lef["names"]) > 1:
            findings.append(f"{level}: {level}.lef defines more macros than {level}: {', '.join(lef['names'])}")
        signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        supply = sorted(set(lef["pins"]) - set(signal))
        if not supply:
            findings.append(f"{level}: {level}.lef has no supply pin")
        print(f"HANDOFF {level}: LEF macro {level} {lef['size'][0]:g} x {lef['size'][1]:g} um, "
              f"{len(signal)} signal pins, supply {' '.join(supply)}")
        if netlist:
            compare(level, "netlist", ports, f"{level}.lef", signal, findings)

    # LIBERTY
    for name, path in views("Liberty", [f"{level}_{corner}.lib" for corner in CORNERS]).items():
        liberty = attempt(read_liberty, path)
        if not liberty:
            continue
        corner = name[len(level) + 1:-len(".lib")]
        if liberty["cells"] != [level]:
            findings.append(f"{level}: {name} defines cell {', '.join(liberty['cells'])}, not {level}")
        if liberty["library"] != f"{level}_{corner}":
            findings.append(f"{level}: {name} is library {liberty['library']}, not {level}_{corner}")
        voltage, temperature = CORNERS[corner]
        if abs(liberty["corner"][0] - voltage) > 1e-6 or abs(liberty["corner"][1] - temperature) > 1e-6:
            findings.append(f"{level}: {name} is at {liberty['corner'][0]:g} V and {liberty['corner'][1]:g} C, "
                            f"not at the {corner} corner's {voltage:g} V and {temperature:g} C")
        if lef:
            expected = {pin: data["direction"] for pin, data in lef["pins"].items()}
            # The timing model writes the supply pins as inputs.
            found = {pin: ("inout" if pin in supply and direction == "input" else direction)
                     for pin, direction in liberty["pins"].items()}
            compare(level, f"{level}.lef", expected, name, found, findings)
        print(f"HANDOFF {level}: {name} library {liberty['library']}, cell {' '.join(liberty['cells'])}, "
              f"{len(liberty['pins'])} pins, {liberty['corner'][0]:g} V {liberty['corner'][1]:g} C")

    # SPEF
    for name, path in views("SPEF", list(SPEF_FILES)).items():
        spef = attempt(read_spef, path)
        if not spef:
            continue
        design, spef_ports = spef
        if design != level:
            findings.append(f"{level}: {name} is for design {design}, not {level}")
        if netlist:
            directions = {"I": "input", "O": "output", "B": "inout"}
            compare(level, "netlist", ports, name, {pin: directions.get(value, value) for pin, value in spef_ports.items()},
                    findings)
        print(f"HANDOFF {level}: {name} design {design}, {len(spef_ports)} ports, "
              f"one extraction for the {', '.join(SPEF_FILES[name])} corners")

    # GDS
    for name, path in views("GDS", ["6_final.gds"]).items():
        gds = attempt(read_gds, path, outline_layer, label_layers)
        if not gds:
            continue
        if gds["tops"] != [level]:
            findings.append(f"{level}: {name} has top cell(s) {', '.join(gds['tops']) or 'none'}, not {level} alone")
            continue
        box, source = gds["outline"]
        print(f"HANDOFF {level}: {name} top cell {level}, outline {box.width():g} x {box.height():g} um at "
              f"({box.left:g}, {box.bottom:g}) from the {source}, {len(gds['labels'])} pin labels")
        if gds["empty"]:
            notes.append(f"{level}: cells {', '.join(sorted(gds['empty']))} are empty in {name}")
        if not lef:
            continue
        width, height = lef["size"]
        left, bottom = (0.0 - value + 0.0 for value in lef["origin"])
        if (abs(box.width() - width) > TOLERANCE_UM or abs(box.height() - height) > TOLERANCE_UM
                or abs(box.left - left) > TOLERANCE_UM or abs(box.bottom - bottom) > TOLERANCE_UM):
            findings.append(f"{level}: LEF SIZE {width:g} x {height:g} um at ({left:g}, {bottom:g}) differs from "
                            f"the GDS outline {box.width():g} x {box.height():g} um at ({box.left:g}, {box.bottom:g})")
        compare(level, f"{level}.lef", {pin: "" for pin in lef["pins"]}, f"{name} labels",
                {pin: "" for pin in gds["labels"]}, findings)
        for pin, places in sorted(gds["labels"].items()):
            if pin not in lef["pins"]:
                continue
            for metal, x, y in places:
                rects = [rect for layer, rect in lef["pins"][pin]["shapes"] if layer == metal]
                if not any(inside((x, y), rect, lef["origin"]) for rect in rects):
                    findings.append(f"{level}: label {pin} on {metal} at ({x:g}, {y:g}) lies on no {metal} shape "
                                    f"of the LEF pin")

    # SDC
    if netlist:
        try:
            check_sdc(level, folder, ports, instances, findings, notes)
        except Unreadable as error:
            findings.append(f"{level}: {error}")
    else:
        findings.append(f"{level}: the SDCs are not checked without a netlist")


def compare(level, first_name, first, second_name, second, findings):
    for pin in sorted(set(first) - set(second)):
        findings.append(f"{level}: pin {pin} of {first_name} is missing from {second_name}")
    for pin in sorted(set(second) - set(first)):
        findings.append(f"{level}: pin {pin} of {second_name} is missing from {first_name}")
    for pin in sorted(set(first) & set(second)):
        if first[pin] != second[pin]:
            findings.append(f"{level}: pin {pin} is {first[pin]} in {first_name} but {second[pin]} in {second_name}")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of both levels against each other.")
    parser.add_argument("handoff", help="folder with one subfolder for each level")
    parser.add_argument("--level", action="append", choices=LEVELS)
    args = parser.parse_args()

    findings = []
    notes = []
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    try:
        outline_layer, label_layers = gds_layers(flow_home)
    except Unreadable as error:
        print(f"FINDING: {error}")
        print("HANDOFF CHECK FAILED")
        return 1

    for level in args.level or LEVELS:
        folder = pathlib.Path(args.handoff) / level
        before = len(findings)
        check_level(level, folder, outline_layer, label_layers, findings, notes)
        if len(findings) == before:
            print(f"HANDOFF {level}: views agree")

    for note in dict.fromkeys(notes):
        print(f"NOTE: {note}")
    for finding in findings:
        print(f"FINDING: {finding}")
    print("HANDOFF CHECK FAILED" if findings else "HANDOFF CHECK PASSED")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
