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


def place_fill(top, region, cell, width, height, space):
    """Fill a region with a grid of one fill shape, and return what stays unfilled."""
    box = pya.Box(0, 0, int(width * 1000), int(height * 1000))
    step_x = pya.Vector(int((width + space) * 1000), 0)
    step_y = pya.Vector(0, int((height + space) * 1000))
    left = pya.Region()
    top.fill_region(region, cell.cell_index(), box, step_x, step_y, pya.Point(0, 0), left,
                    pya.Vector(int(space * 500), int(space * 500)), None)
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

    # Metal1 to Metal5: large squares first, then small ones in what stays
    for layer, name, space in ((8, "Metal1", 1.5), (10, "Metal2", 1.5), (30, "Metal3", 2.0),
                               (50, "Metal4", 2.0), (67, "Metal5", 2.0)):
        blocked = shapes(layout, layer, 0).sized(420) + shapes(layout, layer, 23) + keep_out
        region = inside - blocked
        large = fill_cell(layout, f"{name}_fill_large", layer, 2.0 + space, 2.0 + space)
        small = fill_cell(layout, f"{name}_fill_small", layer, 1.0, 1.0)
        left = place_fill(top, region, large, 2.0 + space, 2.0 + space, space)
        place_fill(top, left, small, 1.0, 1.0, space)
        print(f"Filled {name}")

    # TopMetal1 and TopMetal2
    for layer, name in ((126, "TopMetal1"), (134, "TopMetal2")):
        blocked = shapes(layout, layer, 0).sized(3000) + shapes(layout, layer, 23) + keep_out.sized(3900)
        place_fill(top, inside - blocked, fill_cell(layout, f"{name}_fill", layer, 5.0, 10.0), 5.0, 10.0, 3.05)
        print(f"Filled {name}")

    # Activ outside every cell, memory and pad, since their outlines hold wells and devices
    blocked = outlines.sized(1100) + shapes(layout, 1, 0).sized(420) + shapes(layout, 31, 0).sized(1000) + keep_out
    place_fill(top, inside - blocked, fill_cell(layout, "Activ_fill", 1, 3.4, 3.4), 3.4, 3.4, 1.6)
    print("Filled Activ")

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
