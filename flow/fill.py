import fnmatch
import json
import math
import os
import time
from collections import Counter

import pya

FILLER = 22
NOFILL = 23
SLIT = 24
EDGE_SEAL = (39, 0)
SEAL_BOUNDARY = (39, 4)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
PASSIV = (9, 0)
PAD = (41, 0)
ACTIV = 1
GATPOLY = 5
MACROS = "RM_*"

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
KIT_RULES = ["tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"]

# the kit density deck's rules, as layer, layers counted, slits taken off, global minimum and maximum, and window
# minimum, maximum and size
DENSITY = [("Activ", [(1, 0), (1, 20), (1, 22)], None, "AFil_g", "AFil_g1", "AFil_g2", "AFil_g3", "AFil_g_w"),
           ("GatPoly", [(5, 0), (5, 22)], None, "GFil_g", None, None, None, None),
           ("Metal1", [(8, 0), (8, 22)], (8, 24), "M1_j", "M1_k", "MFil_h", "MFil_k", "MFil_h_w"),
           ("Metal2", [(10, 0), (10, 22)], (10, 24), "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
           ("Metal3", [(30, 0), (30, 22)], (30, 24), "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
           ("Metal4", [(50, 0), (50, 22)], (50, 24), "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
           ("Metal5", [(67, 0), (67, 22)], (67, 24), "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
           ("TopMetal1", [(126, 0), (126, 22)], (126, 24), "TM1_c", "TM1_d", None, None, None),
           ("TopMetal2", [(134, 0), (134, 22)], (134, 24), "TM2_c", "TM2_d", None, None, None)]
DENSITY_MARGIN = 0.02

# the large squares stand further apart on the upper metals to keep their open areas under the global maximum
METALS = [("Metal1", 8, 4.42), ("Metal2", 10, 4.8), ("Metal3", 30, 5.6), ("Metal4", 50, 6.4), ("Metal5", 67, 6.4)]
SMALL_METALS = [("M", 2.0, 2.0, 2.42, 2.42), ("V", 1.0, 4.0, 1.42, 4.42), ("H", 4.0, 1.0, 4.42, 1.42),
                ("U", 1.0, 2.0, 1.42, 2.42), ("W", 2.0, 1.0, 2.42, 1.42), ("S", 1.0, 1.0, 1.42, 1.42)]
TOP_METALS = [("TopMetal1", 126, "TM1Fil"), ("TopMetal2", 134, "TM2Fil")]

# metal1 strips between the rails of empty rows, half as dense as the squares so that metal1 stays well under its
# global maximum over the many filler cells
ROW = 3.78
ROW_STRIP = 2.0
ROW_STEP = 4.42

# front end keep-outs from the filler rules, as layer, datatype and distance
FRONT_RULES = [(1, 0, 0.42), (5, 0, 1.1), (6, 0, 1.1), (7, 21, 1.1), (14, 0, 1.1), (26, 0, 1.1), (28, 0, 1.1),
               (31, 0, 1.1), (32, 0, 1.1), (44, 0, 1.1), (46, 21, 1.5), (ACTIV, NOFILL, 0), (GATPOLY, NOFILL, 0)]
OUTLINE_SPACE = 1.1
SEAL_SPACE = 5.0

# each fill shape sits this far inside its footprint, so footprints may touch
FRONT_MARGIN = 0.4
METAL_MARGIN = 0.21

# macros are measured once per master on this raster
MACRO_RASTER = 5.0


def setting(name):
    return globals()[name]


def log(message):
    print(f"fill: {time.time() - start:6.1f} s  {message}", flush=True)


def um(value):
    return round(value / layout.dbu)


def rule(name):
    value = rules.get(name)
    if not isinstance(value, (int, float)):
        raise RuntimeError(f"fill: the kit's rule {name} has no value ({value!r})")
    return value


def on_grid(*values):
    for value in values:
        if um(value) % grid:
            raise RuntimeError(f"fill: {value} um is off the {rule('grid')} um grid")
    return values


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return pya.Region() if index is None else pya.Region(top.shapes(index))


def every_shape(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))


def shape_source(layer, datatype, macros=False):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    source = top.begin_shapes_rec(index)
    if macros:
        source.unselect_cells(MACROS)
    return source


def tiling(tile_x, tile_y, origin):
    tiles = pya.TilingProcessor()
    tiles.threads = 4
    tiles.dbu = layout.dbu
    tiles.tile_origin(origin.left * layout.dbu, origin.bottom * layout.dbu)
    tiles.tile_size(tile_x * layout.dbu, tile_y * layout.dbu)
    tiles.tiles(math.ceil(origin.width() / tile_x), math.ceil(origin.height() / tile_y))
    return tiles


class TileRegions(pya.TileOutputReceiver):
    def __init__(self):
        self.regions = []

    def put(self, ix, iy, tile, region, dbu, clip):
        if not region.is_empty():
            self.regions.append(region.dup())


# tiles of about 100 um with their edges on the lattice of the given steps. Parts narrower than the smallest
# footprint take no fill, so they are opened away before filling.
def free_regions(name, step_x, step_y, smallest, inputs, expression):
    tiles = tiling(um(step_x) * math.ceil(100 / step_x), um(step_y) * math.ceil(100 / step_y), chip)
    tiles.tile_border(5, 5)
    for key, source in inputs.items():
        tiles.input(key, source)
    receiver = TileRegions()
    tiles.output("free", receiver)
    opening = um(smallest / 2) - 1
    tiles.queue(f"var free_area = {expression}; "
                f"_output(free, free_area.sized({-opening}).sized({opening}) & free_area)")
    tiles.execute(f"{name} free regions")
    return receiver.regions


def pattern(name, boxes, footprint, step, phases=((0, 0),)):
    on_grid(*footprint, *step, *(value for phase in phases for value in phase))
    cell = layout.create_cell(f"{name}_FILL_CELL")
    for layer, box in boxes:
        cell.shapes(layout.layer(layer, FILLER)).insert(pya.Box(*(um(value) for value in on_grid(*box))))
    footprint = pya.Box(*(um(value) for value in footprint))
    return [(cell, footprint, pya.Vector(um(step[0]), 0), pya.Vector(0, um(step[1])),
             pya.Point(chip.left + um(x), chip.bottom + um(y)) + pya.Vector(footprint.p1)) for x, y in phases]


def half_step(step_x, step_y):
    return [(0, 0), (round(step_x / 2, 3), round(step_y / 2, 3))]


# every fill cell sits on a chip-wide lattice of its pattern and phase, so no tile picks its own origin. KLayout
# hands the polygons that take no cell of a pattern back apart from the rest, so both go on to the next pattern.
def fill(name, regions, patterns):
    for region in regions:
        for cell, footprint, row_step, column_step, origin in patterns:
            remaining = pya.Region()
            unfilled = pya.Region()
            top.fill_region(region, cell.cell_index(), footprint, row_step, column_step, origin, remaining,
                            pya.Vector(), unfilled)
            region = remaining + unfilled
    cells = {cell.cell_index(): cell for cell, *_ in patterns}.values()
    count = sum(parent.inst().size() for cell in cells for parent in cell.each_parent_inst())
    log(f"{name}: {count} fill cells")
    for cell in cells:
        if cell.parent_cells() == 0:
            cell.delete()


class PartAreas(pya.TileOutputReceiver):
    def __init__(self, areas):
        self.areas = areas

    def put(self, ix, iy, tile, areas, dbu, clip):
        x, y = tile.left + split.x, tile.bottom + split.y
        for part, area in zip([pya.Box(tile.left, tile.bottom, x, y), pya.Box(x, tile.bottom, tile.right, y),
                               pya.Box(tile.left, y, x, tile.top), pya.Box(x, y, tile.right, tile.top)], areas):
            if area:
                self.areas[part & chip] += area


class RasterAreas(pya.TileOutputReceiver):
    def __init__(self, raster):
        self.raster = raster

    def put(self, ix, iy, tile, area, dbu, clip):
        if area:
            self.raster.append((tile.dup(), area))


start = time.time()
rules = {}
for path in KIT_RULES:
    with open(os.path.join(KIT, path)) as file:
        rules.update(json.load(file)["drc_rules"])
layout = pya.Layout()

# -rd check=GDS runs the checks below on a filled layout without filling it
if "check" not in globals():
    layout.read(setting("design"))
    top = layout.top_cell()
    grid = um(rule("grid"))
    log(f"read {setting('design')}")

    inside = shapes(*EDGE_SEAL).merged().holes()
    if inside.is_empty():
        raise RuntimeError("fill: the top cell holds no seal ring")
    chip = shapes(*SEAL_BOUNDARY).bbox()
    if chip.empty():
        raise RuntimeError("fill: the top cell holds no seal ring boundary")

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

    fill("front end", free_regions("front end", 5.8, 5.8, 2.8, {"front": front}, "front & _tile"),
         pattern("ActivGatPoly_L", [(ACTIV, (0.9, 0.9, 4.9, 4.9)), (GATPOLY, (0.4, 1.9, 5.4, 3.9))], (0, 0, 5.8, 5.8),
                 (5.8, 5.8), half_step(5.8, 5.8))
         + pattern("ActivGatPoly_M", [(ACTIV, (0.9, 0.4, 2.9, 2.4)), (GATPOLY, (0.4, 0.9, 3.4, 1.9))],
                   (0, 0, 3.8, 2.8), (3.8, 2.8), half_step(3.8, 2.8)))

    # rails of the rows on metal1
    rails = Counter()
    for polygon in shapes(8, 0).each():
        box = polygon.bbox()
        if polygon.is_box() and box.width() > um(100):
            rails[((box.center().y - chip.bottom) % um(ROW), box.height())] += 1
    (rail_phase, rail_width), rail_count = rails.most_common(1)[0] if rails else ((0, 0), 0)
    log(f"metal1 rails: {rail_count} at {rail_phase * layout.dbu} um in the {ROW} um rows, "
        f"{rail_width * layout.dbu} um wide")

    # metals, clear of the macros on the layers the macros draw
    macros = [instance for instance in top.each_inst() if fnmatch.fnmatch(instance.cell.name, MACROS)]
    trans = every_shape(*TRANS)
    spacing = rule("MFil_c")
    for name, layer, pitch in METALS:
        index = layout.find_layer(layer, 0)
        blocked = (every_shape(layer, NOFILL) + every_shape(layer, SLIT) + every_shape(*NO_METAL_FILL)
                   + trans.sized(um(rule("MFil_d") - METAL_MARGIN)))
        for instance in macros:
            if index is not None and not instance.cell.bbox_per_layer(index).empty():
                blocked.insert(instance.bbox().enlarged(um(spacing - METAL_MARGIN)))
        regions = free_regions(name, pitch, ROW if layer == 8 else pitch, 1.42,
                               {"inside": inside, "drawn": shape_source(layer, 0, macros=True),
                                "pins": shape_source(layer, 2, macros=True), "blocked": blocked},
                               f"(inside & _tile) - (drawn + pins).sized({um(spacing - METAL_MARGIN)}) - blocked")

        # large squares first, then ever smaller ones and strips in what they leave
        x = round((pitch - 4.0) / 2, 3)
        patterns = pattern(f"{name}_L", [(layer, (x, x, x + 4.0, x + 4.0))], (0, 0, pitch, pitch), (pitch, pitch))
        if layer == 8 and rail_count:
            bottom = round(rail_width * layout.dbu / 2 + spacing, 3)
            x = round((ROW_STEP - ROW_STRIP) / 2, 3)
            patterns += pattern(f"{name}_R", [(layer, (x, bottom, x + ROW_STRIP, ROW - bottom))],
                                (0, bottom - METAL_MARGIN, ROW_STEP, ROW - bottom + METAL_MARGIN), (ROW_STEP, ROW),
                                [(0, rail_phase * layout.dbu)])
        for size, width, height, step_x, step_y in SMALL_METALS:
            x = round((step_x - width) / 2, 3)
            y = round((step_y - height) / 2, 3)
            patterns += pattern(f"{name}_{size}", [(layer, (x, y, x + width, y + height))], (0, 0, step_x, step_y),
                                (step_x, step_y), half_step(step_x, step_y))
        fill(name, regions, patterns)

    # top metals, clear of the pads
    pads = every_shape(*PASSIV) + every_shape(*PAD)
    for name, layer, prefix in TOP_METALS:
        spacing = rule(f"{prefix}_b")
        margin = spacing / 2
        largest = rule(f"{prefix}_a1")
        smallest = rule(f"{prefix}_a")
        blocked = (every_shape(layer, NOFILL) + every_shape(layer, SLIT) + every_shape(*NO_METAL_FILL)
                   + trans.sized(um(rule(f"{prefix}_d") - margin)) + pads.sized(um(rule(f"{prefix}_c") - margin)))
        regions = free_regions(name, largest + spacing, largest + spacing, smallest + spacing,
                               {"inside": inside, "drawn": shape_source(layer, 0), "pins": shape_source(layer, 2),
                                "blocked": blocked},
                               f"(inside & _tile) - (drawn + pins).sized({um(rule(f'{prefix}_c') - margin)}) - blocked")
        patterns = []
        for size, width, height in [("L", largest, largest), ("V", smallest, largest), ("H", largest, smallest),
                                    ("S", smallest, smallest)]:
            patterns += pattern(f"{name}_{size}", [(layer, (margin, margin, margin + width, margin + height))],
                                (0, 0, width + spacing, height + spacing), (width + spacing, height + spacing))
        fill(name, regions, patterns)

    layout.write(setting("out"))
    log(f"wrote {setting('out')}")
    layout = pya.Layout()
    layout.read(setting("out"))
    log(f"read back {setting('out')}")
else:
    layout.read(setting("check"))
    log(f"read {setting('check')}")

# checks on the written layout
top = layout.top_cell()
grid = um(rule("grid"))
chip = shapes(*SEAL_BOUNDARY).bbox()
if chip.empty():
    raise RuntimeError("fill: the top cell holds no seal ring boundary")
failures = []

# grid of the filler shapes, each shape apart
filled = Counter()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != FILLER:
        continue
    filler = pya.Region(top.begin_shapes_rec(index))
    filler.merged_semantics = False
    markers = filler.grid_check(grid, grid)
    off_grid = filler.interacting(markers.polygons(1)).count() if markers.count() else 0
    filled[(info.layer, info.datatype)] = filler.count()
    log(f"grid {info.layer}/{info.datatype}: {filler.count()} filler shapes, {markers.count()} vertices on "
        f"{off_grid} shapes off the {rule('grid')} um grid")
    if markers.count():
        failures.append(f"{info.layer}/{info.datatype} has {off_grid} filler shapes off the grid")
if "check" not in globals():
    failures += [f"{name} took no fill" for name, counted, *_ in DENSITY if not filled[counted[-1]]]

# density, the project's own measure of what the fill reached with the rules and windows of the kit's density
# deck; it does not stand in for sign-off's run of the deck
size = {rule(window) for *_, window in DENSITY if window}
if len(size) != 1:
    raise RuntimeError(f"fill: the kit's density windows differ in size ({size}), the measurement takes one")
size = um(size.pop())
# the deck steps its windows by half their size and adds a row and a column on the top and right edges
step = size // 2
columns = max(1 + (chip.width() - size) // step, 1)
rows = max(1 + (chip.height() - size) // step, 1)
windows = {pya.Box(chip.left + i * step, chip.bottom + j * step, chip.left + i * step + size,
                   chip.bottom + j * step + size) for i in range(columns) for j in range(rows)}
windows |= {pya.Box(chip.left + i * step, chip.top - size, chip.left + i * step + size, chip.top)
            for i in range(max(2, columns))}
windows |= {pya.Box(chip.right - size, chip.bottom + j * step, chip.right, chip.bottom + j * step + size)
            for j in range(max(2, rows))}
windows.add(pya.Box(chip.right - size, chip.top - size, chip.right, chip.top))
windows = [window for window in windows if chip.contains(window.p1) and chip.contains(window.p2)]

# areas in tiles of one step, each cut in four where the edge windows start. The top cell's own shapes over a
# macro on a layer the macro draws land on the macro's pins and straps, so they are left to the macro's count.
split = pya.Vector((chip.width() - size) % step, (chip.height() - size) % step)
areas = {name: Counter() for name, *_ in DENSITY}
macros = [instance for instance in top.each_inst() if fnmatch.fnmatch(instance.cell.name, MACROS)]
covered = {name: pya.Region() for name, *_ in DENSITY}
for name, counted, *_ in DENSITY:
    for layer, datatype in counted:
        index = layout.find_layer(layer, datatype)
        for instance in macros:
            if index is not None and not instance.cell.bbox_per_layer(index).empty():
                covered[name].insert(instance.bbox())
tiles = tiling(step, step, chip)
tiles.var("split_x", split.x)
tiles.var("split_y", split.y)
receivers = []
for name, counted, slit, *_ in DENSITY:
    terms = []
    for number, (layer, datatype) in enumerate(counted):
        tiles.input(f"{name}_{number}", shape_source(layer, datatype, macros=True))
        terms.append(f"{name}_{number}")
    tiles.input(f"{name}_slit", shape_source(*slit) if slit else pya.Region())
    tiles.input(f"{name}_macros", covered[name])
    receivers.append(PartAreas(areas[name]))
    tiles.output(name, receivers[-1])
    tiles.queue(f"var r = ({' + '.join(terms)} - {name}_slit - {name}_macros) & _tile; var b = _tile.bbox; "
                f"var x = b.left + split_x; var y = b.bottom + split_y; _output({name}, ["
                f"r.area(Box.new(b.left, b.bottom, x, y)), r.area(Box.new(x, b.bottom, b.right, y)), "
                f"r.area(Box.new(b.left, y, x, b.top)), r.area(Box.new(x, y, b.right, b.top))])")
tiles.execute("density")
parts = []
for i in range(math.ceil(chip.width() / step)):
    for j in range(math.ceil(chip.height() / step)):
        left, bottom = chip.left + i * step, chip.bottom + j * step
        x, y = left + split.x, bottom + split.y
        parts += [pya.Box(left, bottom, x, y) & chip, pya.Box(x, bottom, left + step, y) & chip,
                  pya.Box(left, y, x, bottom + step) & chip, pya.Box(x, y, left + step, bottom + step) & chip]

# macros, each master once on a raster; a window edge through a macro takes the cut raster cells in proportion
masters = {instance.cell_index for instance in macros}
for master in masters:
    master = layout.cell(master)
    tiles = tiling(um(MACRO_RASTER), um(MACRO_RASTER), master.bbox())
    rasters = {}
    drawn = {name: [layout.find_layer(layer, datatype) for layer, datatype in counted] for name, counted, *_ in DENSITY}
    drawn = {name: [index for index in indexes if index is not None and not master.bbox_per_layer(index).empty()]
             for name, indexes in drawn.items()}
    for name, indexes in drawn.items():
        terms = []
        for number, index in enumerate(indexes):
            tiles.input(f"{name}_{number}", master.begin_shapes_rec(index))
            terms.append(f"{name}_{number}")
        if terms:
            rasters[name] = []
            receivers.append(RasterAreas(rasters[name]))
            tiles.output(name, receivers[-1])
            tiles.queue(f"_output({name}, (({' + '.join(terms)}) & _tile).area)")
    tiles.execute(f"{master.name} density")
    for instance in top.each_inst():
        if instance.cell_index != master.cell_index():
            continue
        for transformation in instance.cell_inst.each_cplx_trans():
            for part in parts:
                inner = part.transformed(transformation.inverted()) & master.bbox()
                if inner.empty():
                    continue
                for name, raster in rasters.items():
                    areas[name][part] += sum(area * (cell & inner).area() / cell.area()
                                             for cell, area in raster if cell.overlaps(inner))
log(f"density in {len(windows)} windows of {size * layout.dbu} um, {len(masters)} macro masters on a "
    f"{MACRO_RASTER} um raster")

for name, counted, slit, low, high, window_low, window_high, window_size in DENSITY:
    reached = sum(areas[name].values()) / chip.area()
    limits = [(reached - rule(low), f"global {100 * reached:.2f}% under {100 * rule(low):.2f}%")]
    if high:
        limits.append((rule(high) - reached, f"global {100 * reached:.2f}% over {100 * rule(high):.2f}%"))
    text = f"{name:9s} global {100 * reached:6.2f}%"
    if window_low:
        density = Counter()
        for part, area in areas[name].items():
            for window in windows:
                if window.contains(part.center()):
                    density[window] += area / window.area()
        sparse = min(windows, key=lambda window: density[window])
        dense = max(windows, key=lambda window: density[window])
        limits.append((density[sparse] - rule(window_low), f"window at {sparse.p1.to_dtype(layout.dbu)} "
                       f"{100 * density[sparse]:.2f}% under {100 * rule(window_low):.2f}%"))
        limits.append((rule(window_high) - density[dense], f"window at {dense.p1.to_dtype(layout.dbu)} "
                       f"{100 * density[dense]:.2f}% over {100 * rule(window_high):.2f}%"))
        text += (f"  windows {100 * density[sparse]:6.2f}% at {sparse.p1.to_dtype(layout.dbu)} to "
                 f"{100 * density[dense]:6.2f}% at {dense.p1.to_dtype(layout.dbu)}")
    margin, violation = min(limits)
    text += f"  margin {100 * margin:5.2f} points"
    if margin < 0:
        failures.append(f"{name} {violation}")
        text += "  violation"
    elif margin < DENSITY_MARGIN:
        text += f"  under {100 * DENSITY_MARGIN:.0f} points"
    log(f"density {text}")

# a failed fill leaves no layout behind, so that make does not take it for built
if failures:
    if "check" not in globals():
        os.remove(setting("out"))
    raise RuntimeError("fill: " + "; ".join(failures))
log("every filler shape on the grid and every density within the kit's rules")
