import time

import pya

FILLER = 22
NOFILL = 23
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
ACTIV = 1
GATPOLY = 5

# the large squares stand further apart on the upper metals to keep their open areas under the global maximum
METALS = [("Metal1", 8, 4.42), ("Metal2", 10, 4.8), ("Metal3", 30, 5.6), ("Metal4", 50, 6.4), ("Metal5", 67, 6.4)]

# front end keep-outs from the filler rules, as layer, datatype and distance
FRONT_RULES = [(1, 0, 0.42), (5, 0, 1.1), (6, 0, 1.1), (7, 21, 1.1), (14, 0, 1.1), (26, 0, 1.1), (28, 0, 1.1),
               (31, 0, 1.1), (32, 0, 1.1), (44, 0, 1.1), (46, 21, 1.5), (ACTIV, NOFILL, 0), (GATPOLY, NOFILL, 0)]
OUTLINE_SPACE = 1.1
SEAL_SPACE = 5.0

# each fill shape sits this far inside its footprint, so footprints may touch
FRONT_MARGIN = 0.4
METAL_MARGIN = 0.21


def setting(name):
    return globals()[name]


def log(message):
    print(f"fill: {time.time() - start:6.1f} s  {message}", flush=True)


def um(value):
    return round(value / layout.dbu)


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return pya.Region() if index is None else pya.Region(top.shapes(index))


def every_shape(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))


def shape_source(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return pya.Region() if index is None else top.begin_shapes_rec(index)


class TileRegions(pya.TileOutputReceiver):
    def __init__(self):
        self.regions = []

    def put(self, ix, iy, tile, region, dbu, clip):
        if not region.is_empty():
            self.regions.append(region.dup())


def pattern(name, boxes, footprint):
    cell = layout.create_cell(f"{name}_FILL_CELL")
    for layer, box in boxes:
        cell.shapes(layout.layer(layer, FILLER)).insert(pya.DBox(*box))
    return cell, pya.DBox(*footprint).to_itype(layout.dbu)


def fill(name, regions, patterns):
    for region in regions:
        for cell, footprint in patterns:
            remaining = pya.Region()
            top.fill_region(region, cell.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                            pya.Vector(0, footprint.height()), None, remaining, pya.Vector(), None)
            region = remaining
    count = sum(parent.inst().size() for cell, footprint in patterns for parent in cell.each_parent_inst())
    log(f"{name}: {count} fill cells")


start = time.time()
layout = pya.Layout()
layout.read(setting("design"))
top = layout.top_cell()
log(f"read {setting('design')}")

inside = shapes(*EDGE_SEAL).merged().holes()
if inside.is_empty():
    raise RuntimeError("fill: the top cell holds no seal ring")

# front end region
# drawn shapes inside the instances stay behind their outlines, so only the top cell's own shapes are measured
outlines = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        outlines.insert(instance.bbox())
front_keepout = outlines.sized(um(OUTLINE_SPACE - FRONT_MARGIN))
for layer, datatype, distance in FRONT_RULES:
    front_keepout += shapes(layer, datatype).sized(um(distance - FRONT_MARGIN))
front = inside.sized(-um(SEAL_SPACE - FRONT_MARGIN)) - front_keepout
log(f"front end keep-out from {outlines.count()} cell outlines")

# free regions in tiles
tiles = pya.TilingProcessor()
tiles.threads = 4
tiles.dbu = layout.dbu
tiles.tile_size(100, 100)
tiles.tile_border(2, 2)
tiles.input("inside", inside)
tiles.input("front", front)
free = {"front": TileRegions()}
tiles.output("front_free", free["front"])
tiles.queue("_output(front_free, front & _tile)")
trans = every_shape(*TRANS)
for name, layer, pitch in METALS:
    tiles.input(f"{name}_drawn", shape_source(layer, 0))
    tiles.input(f"{name}_pins", shape_source(layer, 2))
    tiles.input(f"{name}_blocked", every_shape(layer, NOFILL) + trans.sized(um(1.0 - METAL_MARGIN)))
    free[name] = TileRegions()
    tiles.output(f"{name}_free", free[name])
    tiles.queue(f"_output({name}_free, (inside & _tile) - ({name}_drawn + {name}_pins).sized({um(0.42 - METAL_MARGIN)})"
                f" - {name}_blocked)")
tiles.execute("fill regions")
log("free regions")

fill("front end", free["front"].regions, [
    pattern("ActivGatPoly_L", [(ACTIV, (0.9, 0.9, 4.9, 4.9)), (GATPOLY, (0.4, 1.9, 5.4, 3.9))], (0, 0, 5.8, 5.8)),
    pattern("ActivGatPoly_M", [(ACTIV, (0.9, 0.4, 2.9, 2.4)), (GATPOLY, (0.4, 0.9, 3.4, 1.9))], (0, 0, 3.8, 2.8)),
])

# large squares first, then ever smaller ones and strips in what they leave
for name, layer, pitch in METALS:
    patterns = []
    for size, width, height, step_x, step_y in [("L", 4.0, 4.0, pitch, pitch), ("M", 2.0, 2.0, 2.42, 2.42),
                                                ("V", 1.0, 4.0, 1.42, 4.42), ("H", 4.0, 1.0, 4.42, 1.42),
                                                ("U", 1.0, 2.0, 1.42, 2.42), ("W", 2.0, 1.0, 2.42, 1.42),
                                                ("S", 1.0, 1.0, 1.42, 1.42)]:
        x = (step_x - width) / 2
        y = (step_y - height) / 2
        patterns.append(pattern(f"{name}_{size}", [(layer, (x, y, x + width, y + height))], (0, 0, step_x, step_y)))
    fill(name, free[name].regions, patterns)

layout.write(setting("out"))
log(f"wrote {setting('out')}")
