# Layout stream and fill

import os
import re

import pya

STEP = globals().get("step", "merge")


def merge(def_file, output):
    """Stream the routed DEF with the kit's cell, pad and memory layouts in place of their LEF views."""
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.map")
    config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
    config.read_lef_with_def = False
    config.macro_layout_files = os.environ["GDS_FILES"].split()
    config.macro_resolution_mode = 0
    layout = pya.Layout()
    layout.read(def_file, options)

    # Stop on a cell that has no layout of its own, which the decks would read as empty. The
    # memories' corner and edge cells of the bit array are empty by design.
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.child_cells() == 0
             and not cell.name.startswith("VIA") and not re.match(r"RM_IHPSG13_\dP_BITKIT_", cell.name)]
    if empty:
        print(f"cells without a layout: {' '.join(sorted(empty)[:20])}", flush=True)
        os._exit(1)

    top = layout.top_cell()
    print(f"Streamed {def_file} as {top.name}: {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")
    layout.write(output)


def shapes(layout, layer, datatype):
    """All shapes of a layer under the top cell, flat."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().begin_shapes_rec(index))


def fill_cell(layout, name, layer, width, height):
    """A cell that holds one fill shape on the layer's fill datatype."""
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, 22)).insert(pya.Box(0, 0, int(width * 1000), int(height * 1000)))
    return cell


def place_fill(top, region, cell, width, height, space, origin=(0.0, 0.0)):
    """Fill a region with a grid of one fill shape from an origin, and return what stays
    unfilled, held off the placed shapes by the spacing."""
    box = pya.Box(0, 0, int(width * 1000), int(height * 1000))
    step_x = pya.Vector(int((width + space) * 1000), 0)
    step_y = pya.Vector(0, int((height + space) * 1000))
    left = pya.Region()
    top.fill_region(region, cell.cell_index(), box, step_x, step_y,
                    pya.Point(int(origin[0] * 1000), int(origin[1] * 1000)), left,
                    pya.Vector(int(space * 1000), int(space * 1000)), None)
    return left


def fill(input_file, output):
    """Fill every metal, the top metals and Activ inside the seal ring, held off the drawn shapes
    by the spacings of the kit's own fill."""
    layout = pya.Layout()
    layout.read(input_file)
    top = layout.top_cell()

    # Fill inside the seal ring, off the pads' openings and marked areas
    seal = shapes(layout, 39, 0)
    inside = seal.holes().merged()
    keep_out = shapes(layout, 9, 0).sized(3000) + shapes(layout, 160, 0) + shapes(layout, 26, 0).sized(1000)

    # Outlines of the cells, memories and pads, taken ahead of the fill. The seal ring is an
    # instance too, around the whole die.
    outlines = pya.Region()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name != "sealring":
            outlines.insert(instance.bbox())

    # Metal1: large squares first, then small ones in what stays
    blocked = shapes(layout, 8, 0).sized(420) + shapes(layout, 8, 23) + keep_out
    large = fill_cell(layout, "Metal1_fill_large", 8, 3.5, 3.5)
    small = fill_cell(layout, "Metal1_fill_small", 8, 1.0, 1.0)
    left = place_fill(top, inside - blocked, large, 3.5, 3.5, 1.5)
    place_fill(top, left, small, 1.0, 1.0, 1.5)
    print("Filled Metal1")

    # Metal2 to Metal5: the free area cut by a grid of 2 um squares, keeping each piece at least
    # 1 um wide. Where the routes of the core leave only narrow gaps, parts of squares fill them,
    # which whole squares could not. Over the rows, where the routes take much of each layer, the
    # squares stand 0.6 um apart (59% of a free area); outside the rows they stand 1.2 um apart
    # (39%), which keeps each layer's global density, fill and drawn metal together, well under
    # its limit of 60%.
    rows_area = pya.Region()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("sg13g2_") and not re.match(r"sg13g2_(IOPad|Filler|Corner)", name):
            rows_area.insert(instance.bbox())
    rows_area = pya.Region(rows_area.bbox())
    size = 2000
    box = inside.bbox()

    def grid(gap):
        columns = pya.Region()
        rows = pya.Region()
        for x in range(box.left, box.right, size + gap):
            columns.insert(pya.Box(x, box.bottom, x + size, box.top))
        for y in range(box.bottom, box.top, size + gap):
            rows.insert(pya.Box(box.left, y, box.right, y + size))
        return columns, rows

    dense = grid(600)
    sparse = grid(1200)
    for layer, name in ((10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")):
        blocked = shapes(layout, layer, 0).sized(420) + shapes(layout, layer, 23) + keep_out
        free = inside - blocked

        # Keep off every slanted edge, such as the seal ring's corners, by the edge's box and
        # 1.5 um, rounded out to the 5 nm grid: a piece cut there would leave the grid, and its
        # corners could come nearer the drawn metal than the fill's 0.42 um
        edges = free.edges()
        slanted = edges - edges.with_angle(0, False) - edges.with_angle(90, False)
        boxes = pya.Region()
        for edge in slanted.each():
            box = edge.bbox().enlarged(1500, 1500)
            boxes.insert(pya.Box(box.left // 5 * 5, box.bottom // 5 * 5, -(-box.right // 5) * 5,
                                 -(-box.top // 5) * 5))
        free = (free - boxes).sized(-500).sized(500)

        # A piece of either grid keeps the grids' gap from the other's, across the rows' edge
        free_dense = free & rows_area
        free_sparse = free - rows_area.sized(600)
        pieces = ((free_dense & dense[0]) & dense[1]) + ((free_sparse & sparse[0]) & sparse[1])
        pieces = pieces.sized(-500).sized(500).merged()

        # Drop the pieces that two grids' squares join into a step narrower than 1 um, which the
        # kit's fill width rule marks
        narrow = pieces.width_check(1000).polygons(1)
        pieces = pieces - pieces.interacting(narrow)
        top.shapes(layout.layer(layer, 22)).insert(pieces)
        print(f"Filled {name}: {pieces.count()} pieces, {pieces.area() / 1e6:.0f} um2")

    # TopMetal1 and TopMetal2
    for layer, name in ((126, "TopMetal1"), (134, "TopMetal2")):
        blocked = shapes(layout, layer, 0).sized(3000) + shapes(layout, layer, 23) + keep_out.sized(3900)
        place_fill(top, inside - blocked, fill_cell(layout, f"{name}_fill", layer, 5.0, 10.0), 5.0, 10.0, 3.05)
        print(f"Filled {name}")

    # Activ outside every cell, memory and pad, since their outlines hold wells and devices. Each
    # Activ square lies under a GatPoly square 0.2 um wider on every side (the fill's end cap is
    # 0.18 um), which brings GatPoly over its global minimum of 15%. The GatPoly square keeps
    # 1.1 um from the outlines, the fill's distance to a transistor, and from the seal ring's
    # Activ, GatPoly, Cont, pSD, nSD block and SalBlock (the cells' lie inside their outlines).
    blocked = outlines.sized(1100) + shapes(layout, 1, 0).sized(420) + shapes(layout, 31, 0).sized(1000) + keep_out
    seal_cells = [layout.cell(instance.cell_index).cell_index() for instance in top.each_inst()
                  if layout.cell(instance.cell_index).name == "sealring"]
    for layer, datatype in ((1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            seal_shapes = top.begin_shapes_rec(index)
            seal_shapes.unselect_all_cells()
            seal_shapes.select_cells(seal_cells)
            blocked += pya.Region(seal_shapes).sized(1100)
    cell = layout.create_cell("Activ_GatPoly_fill")
    cell.shapes(layout.layer(5, 22)).insert(pya.Box(0, 0, 3800, 3800))
    cell.shapes(layout.layer(1, 22)).insert(pya.Box(200, 200, 3600, 3600))
    place_fill(top, inside - blocked, cell, 3.8, 3.8, 1.2)
    print("Filled Activ and GatPoly")

    # Stop on a fill layer that got no shape, which would stand as a second top cell
    unused = [cell.name for cell in layout.top_cells() if cell.name != top.name]
    if unused:
        print(f"nothing filled with {' '.join(unused)}", flush=True)
        os._exit(1)

    layout.write(output)


if STEP == "merge":
    merge(def_file, output)  # noqa: F821
else:
    fill(source, output)  # noqa: F821
