#!/usr/bin/env python3
"""Writes copies of the kit's sequential libraries whose clock gates pass a clock with a tied enable."""
import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

# An ICG whose enable is held high passes no rising edge in OpenSTA, because the condition on
# its falling-only arc disables the default arc. The copies drop that condition.
condition = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

for library in sorted(source.glob("asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib")):
    text = library.read_text()
    mended, count = condition.subn(r"\1", text)
    if count == 0:
        sys.exit(f"no clock-gate condition found in {library.name}")
    output = target / library.name
    if not output.exists() or output.read_text() != mended:
        output.write_text(mended)
