"""Pictures of a north VDD spoke and a north VSS spoke, before and after the slits ECO.

Run in KLayout: klayout -b -r eco/slits/picture.py -rd released=GDS -rd eco=GDS -rd shapes=CSV
-rd level=NAME -rd run=TEXT -rd output=PNG

The spokes are the north VDD spoke with the lowest x and the north VSS spoke nearest it, from the
ECO's table of spoke shapes. Each panel shows the spoke's own layer (TopMetal2 for VDD, TopMetal1
for VSS) from the whole hierarchy, the pad cell's own metal and the fill included, with the
TopVia2 cuts, in the released GDS and in the ECO's.
"""

import csv
import io

import matplotlib

matplotlib.use("Agg")
import matplotlib.image  # noqa: E402
import matplotlib.pyplot as plt  # noqa: E402
import pya  # noqa: E402

SPOKE_LAYER = {"VDD": ("134/0", "134/22", "TopMetal2"), "VSS": ("126/0", "126/22", "TopMetal1")}


def windows(path):
    """The two spokes' windows in um: each spoke's old boxes, with room around them."""
    old = {"VDD": [], "VSS": []}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["state"] == "old":
                old[row["net"]].append(tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2")))
    top = max(box[3] for boxes in old.values() for box in boxes)
    north = {net: [box for box in boxes if box[3] > top - 200.0] for net, boxes in old.items()}
    vdd = min(north["VDD"], key=lambda box: box[0])
    centre = (vdd[0] + vdd[2]) / 2
    nearest = min(north["VSS"], key=lambda box: abs((box[0] + box[2]) / 2 - centre))
    vss = [box for box in north["VSS"] if box[0] < nearest[2] and nearest[0] < box[2]]
    result = {}
    for net, boxes in (("VDD", [vdd]), ("VSS", vss)):
        x1 = min(box[0] for box in boxes) - 15.0
        x2 = max(box[2] for box in boxes) + 15.0
        y1 = min(box[1] for box in boxes) - 10.0
        y2 = max(box[3] for box in boxes) + 25.0
        result[net] = pya.DBox(x1, y1, x2, y2)
    return result


def draw(gds, box, net):
    drawn, fill, name = SPOKE_LAYER[net]
    view = pya.LayoutView()
    view.load_layout(gds, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for source, colour, pattern in ((fill, 0xb8c8e8, 0), (drawn, 0x3050b0, 0), ("133/0", 0x000000, 0)):
        node = pya.LayerPropertiesNode()
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(box)
    width = 700
    height = int(width * box.height() / box.width())
    pixels = view.get_pixels_with_options(width, height)
    return matplotlib.image.imread(io.BytesIO(pixels.to_png_data()), format="png")


def main():
    boxes = windows(shapes)  # noqa: F821
    figure, axes = plt.subplots(2, 2, figsize=(11, 10))
    for row, net in enumerate(("VDD", "VSS")):
        box = boxes[net]
        layer = SPOKE_LAYER[net][2]
        for column, (title, gds) in enumerate((("released", released), ("after the slits ECO", eco))):  # noqa: F821
            axis = axes[row][column]
            axis.imshow(draw(gds, box, net), extent=(box.left, box.right, box.bottom, box.top))
            axis.set_title(f"north {net} spoke, {layer} and TopVia2, {title}", fontsize=10)
            axis.set_xlabel("x (um)")
            axis.set_ylabel("y (um)")
    figure.suptitle(f"{level}: a north VDD and a north VSS spoke, dark: drawn metal, light: fill, "  # noqa: F821
                    f"black: TopVia2 cuts\n{run}", fontsize=10)  # noqa: F821
    figure.tight_layout()
    figure.savefig(output, dpi=100)  # noqa: F821
    print(f"Wrote {output}")  # noqa: F821


main()
