import sys
from pathlib import Path

import pya

views = Path(views_dir)
facts = dict(line.split(" ", 1) for line in (views / "logs" / "database.txt").read_text().splitlines())
die = [float(size) for size in facts["die"].split()]


def fail(message):
    print(f"Error: views read-back scdma_demod.gds: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(str(views / "scdma_demod.gds"))

tops = [cell.name for cell in layout.top_cells()]
if tops != ["scdma_demod"]:
    fail(f"top cells {tops}")
top = layout.top_cell()
size = [top.dbbox().width(), top.dbbox().height()]
if any(abs(drawn - planned) > layout.dbu for drawn, planned in zip(size, die)):
    fail(f"the layout spans {size[0]:.3f} by {size[1]:.3f} um, the die {die[0]} by {die[1]} um")

# a cell that the stream names but never defines is read as an empty ghost cell
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if ghosts:
    fail(f"{len(ghosts)} cells without a layout, such as {ghosts[0]}")

layers = sum(1 for _ in layout.layer_indexes())
print(f"layout: top cell {top.name}, {size[0]:.3f} by {size[1]:.3f} um, {layout.cells()} cells, {layers} layers")
