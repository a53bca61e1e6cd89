import pya

DIE_BOUNDARY = (189, 4)


def setting(name):
    return globals()[name]


def stream():
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = setting("layer_map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = setting("lefs").split()
    lefdef.produce_cell_outlines = True
    lefdef.produce_via_geometry = True
    lefdef.produce_pins = True
    lefdef.produce_lef_pins = True
    lefdef.produce_labels = True
    lefdef.produce_lef_labels = True
    lefdef.produce_net_names = True
    lefdef.produce_inst_names = True
    lefdef.produce_routing = True
    lefdef.produce_special_routing = True
    lefdef.produce_fills = True
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.via_cellname_prefix = "VIA_"

    top = setting("top")
    layout = pya.Layout()
    layout.read(setting("design"), options)
    top_index = layout.cell(top).cell_index()

    # the abstracts from the LEF files give way to the kit's layouts, and the vias made from the DEF stay
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in setting("layouts").split():
        layout.read(path)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    # the kit's memory layouts hold a few empty cells of their own, so only the placed masters are checked
    placed = {result.cell(instance.cell_index).name for instance in result.cell(top).each_inst()}
    missing = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name in placed]
    orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
    if missing or orphans:
        raise RuntimeError(f"stream: cells without layout {missing}, cells outside the top {orphans}")
    result.write(setting("out"))


def seal():
    layout = pya.Layout()
    layout.read(setting("design"))
    top_cell = layout.top_cell()
    die = top_cell.bbox_per_layer(layout.layer(*DIE_BOUNDARY))
    if die.empty():
        raise RuntimeError("seal: the layout has no die boundary")

    # the ring's shapes go flat into the design's own top cell, with no wrapper cell above it
    ring = pya.Layout()
    ring.read(setting("ring"))
    ring_top = ring.top_cell()
    ring_top.flatten(True)
    if ring_top.bbox() != die:
        raise RuntimeError(f"seal: the ring spans {ring_top.bbox()}, the die {die}")
    for layer_index in ring.layer_indexes():
        target = layout.layer(ring.get_info(layer_index))
        top_cell.shapes(target).insert(ring_top.shapes(layer_index))
    layout.write(setting("out"))


if setting("step") == "stream":
    stream()
elif setting("step") == "seal":
    seal()
else:
    raise RuntimeError(f"gds: unknown step {setting('step')}")
