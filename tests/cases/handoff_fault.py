#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as kdb


def link_level(source, target):
    target.mkdir(parents=True, exist_ok=True)
    for path in source.iterdir():
        link = target / path.name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(path.resolve())


def replace(path, text):
    path.unlink()
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Writes a damaged copy of the hand-off views.")
    parser.add_argument("handoff")
    parser.add_argument("damaged")
    args = parser.parse_args()
    source = pathlib.Path(args.handoff)
    damaged = pathlib.Path(args.damaged)
    tile = damaged / "psf_tile"
    top = damaged / "psf_top"
    for level in ("psf_tile", "psf_top"):
        link_level(source / level, damaged / level)

    # TILE ABSTRACT
    lef = (tile / "psf_tile.lef").read_text()
    lef, dropped = re.subn(r"^  PIN scan_out\n.*?^  END scan_out\n", "", lef, flags=re.S | re.M)
    lef, resized = re.subn(r"SIZE 68 BY 68 ;", "SIZE 68 BY 70 ;", lef)
    if not (dropped and resized):
        print("the tile LEF has no pin scan_out or no SIZE 68 BY 68")
        return 1
    replace(tile / "psf_tile.lef", lef)

    # TILE TYPICAL VIEW
    liberty = (tile / "psf_tile_typ.lib").read_text()
    liberty, renamed = re.subn(r'cell \("psf_tile"\)', 'cell ("psf_tile_old")', liberty)
    if not renamed:
        print("the tile's typical Liberty has no cell psf_tile")
        return 1
    replace(tile / "psf_tile_typ.lib", liberty)

    # TILE SHIFT MODE
    (tile / "psf_tile.shift.sdc").unlink()

    # TILE LABEL
    # The label of adv is moved 5 um into the tile, off its pin.
    layout = kdb.Layout()
    layout.read(str(tile / "6_final.gds"))
    cell = layout.top_cells()[0]
    moved = 0
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            if shape.text_string == "adv":
                shape.text_dtrans = kdb.DTrans(shape.text_dtrans.disp - kdb.DVector(0, 5))
                moved += 1
    if moved != 1:
        print(f"{moved} labels adv in the tile GDS")
        return 1
    (tile / "6_final.gds").unlink()
    layout.write(str(tile / "6_final.gds"))

    # TOP CONSTRAINTS
    sdc = (top / "psf_top.common.sdc").read_text()
    sdc, renamed = re.subn(r"\[get_ports core_clk\]", "[get_ports core_clock]", sdc)
    if not renamed:
        print("the top's constraints name no port core_clk")
        return 1
    replace(top / "psf_top.common.sdc", sdc)

    # TOP FAST VIEW
    # Cut in the middle, as by a full disk.
    liberty = (top / "psf_top_fast.lib").read_text()
    replace(top / "psf_top_fast.lib", liberty[:len(liberty) // 2])

    print(f"damaged views in {damaged}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
