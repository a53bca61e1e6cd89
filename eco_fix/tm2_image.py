#!/usr/bin/env python3
"""Draws the TopMetal2 spacing change: TopMetal1, TopVia2 and TopMetal2 at the core ring's south-west corner and at
the west VSS pad strap, in a GDS before the change (top row) and after it (bottom row), into one PNG
(`make fix-tm2-image`: release 1.2's GDS above, release 1.3's below).

    python3 eco_fix/tm2_image.py --before OLD.gds --after NEW.gds --out runs/tm2_space.png
"""
import argparse
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

LAYERS = [((126, 0), "TopMetal1", 0x4080ff), ((134, 0), "TopMetal2", 0xff8000), ((133, 0), "TopVia2", 0x000000)]
# windows in um: the south-west corner of the core ring, and the west VSS pad's strap beside its ring connection
WINDOWS = [("ring, south-west corner", db.DBox(340.0, 345.0, 480.0, 395.0)),
           ("west VSS pad strap", db.DBox(290.0, 585.0, 390.0, 645.0))]
PANEL = (700, 300)


def panel(gds, box, path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, False)
    layout = view.cellview(index).layout()
    view.clear_layers()
    for (layer, datatype), name, colour in LAYERS:
        if layout.find_layer(layer, datatype) is None:
            sys.exit(f"tm2 image: {gds} has no {name} ({layer}/{datatype})")
        props = lay.LayerProperties()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if name == "TopVia2" else 5
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(box)
    view.save_image(path, *PANEL)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.before, args.after):
        if not os.path.isfile(path):
            sys.exit(f"tm2 image: {path} is missing")
    # the four panels into one image, by KLayout's own image class
    sheet = lay.PixelBuffer(PANEL[0] * len(WINDOWS), PANEL[1] * 2)
    sheet.fill(0xffffffff)
    with tempfile.TemporaryDirectory() as scratch:
        for row, gds in enumerate((args.before, args.after)):
            for column, (_, box) in enumerate(WINDOWS):
                path = os.path.join(scratch, f"panel_{row}_{column}.png")
                panel(gds, box, path)
                part = lay.PixelBuffer.read_png(path)
                for y in range(part.height()):
                    for x in range(part.width()):
                        sheet.set_pixel(column * PANEL[0] + x, row * PANEL[1] + y, part.pixel(x, y))
    sheet.write_png(args.out)
    print(f"tm2 image: {args.out} ({', '.join(name for name, _ in WINDOWS)}; before above, after below)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
