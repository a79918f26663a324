#!/usr/bin/env python3
"""Writes copies of the SRAM abstracts with a free band along the pin edge."""
import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

# The kit's abstracts start the M4 supply straps 24 nm from the signal pins and block M4 over
# the whole macro. Rotated, the pins can only be reached by a via from M5, and every pin beside
# a strap's end has no legal via (DRT-0073). The copies start the straps 0.144 um and the M4
# blockage 0.1 um in from the pin edge.
for name in ("fakeram_256x128", "fakeram7_256x256"):
    text = (source / f"{name}.lef").read_text()
    supplies = 0

    def shorten(match):
        global supplies
        block, count = re.subn(r"RECT 0\.048 ", "RECT 0.144 ", match.group(0))
        supplies += count
        return block

    text = re.sub(r"  PIN V(?:DD|SS)\n.*?  END V(?:DD|SS)\n", shorten, text, flags=re.S)
    start = text.index("  OBS")
    blockage, count = re.subn(r"(LAYER M4 ;\n\s*RECT) 0 ", r"\1 0.1 ", text[start:])
    if supplies == 0 or count != 1:
        sys.exit(f"{name}: found {supplies} supply straps and {count} M4 blockages to move")
    output = target / f"{name}.lef"
    mended = text[:start] + blockage
    if not output.exists() or output.read_text() != mended:
        output.write_text(mended)
