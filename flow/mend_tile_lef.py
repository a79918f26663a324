#!/usr/bin/env python3
"""Writes a copy of the tile abstract without its M5 blockage, for the top's flow."""
import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
target.parent.mkdir(parents=True, exist_ok=True)

# The global router counts a block's M5 blockage against M6 as well, which halves the top's
# only horizontal layer over the tiles (runs/top_routing.rst). The copy drops the M5 blockage,
# and flow/top_macros.tcl blocks M5 over each tile with routing blockages of the top, which
# leave a lane open above each pin.
text = source.read_text()
start = text.index("  OBS")
end = text.index("  END", start)
blockage, count = re.subn(r"    LAYER M5 ;\n(?:     RECT [^\n]*\n)+", "", text[start:end])
if count != 1:
    sys.exit(f"{source}: found {count} M5 blockages, not 1")
mended = text[:start] + blockage + text[end:]
if not target.exists() or target.read_text() != mended:
    target.write_text(mended)
