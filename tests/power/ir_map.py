#!/usr/bin/env python3
"""Pictures of the static drop of each core supply."""

import argparse
import csv
import math
import sys

from pad_currents import net_figures, pad_zones, read_pads

BIN = 10.0


def read_power(folder):
    figures = {}
    with open(f"{folder}/power.txt") as handle:
        for line in handle:
            words = line.split()
            if words[0] != "memory_mw":
                figures[words[0]] = float(words[1])
    return figures


def read_drops(folder, net, supply):
    """Drop in mV at every cell and memory supply pin of the net, with the worst one."""
    points = []
    worst = None
    with open(f"{folder}/{net.lower()}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = 1000.0 * (supply - voltage if net == "VDD" else voltage)
            x, y = float(row["X location"]), float(row["Y location"])
            points.append((x, y, drop))
            if worst is None or drop > worst[2]:
                worst = (x, y, drop, row["Instance"])
    if not points:
        raise SystemExit(f"FAIL drop map: no pin voltage in {folder}/{net.lower()}.voltage.csv")
    return points, worst


def draw(net, folder, output, figures, pads, zones, pyplot, patches, numpy):
    supply = figures["supply_v"]
    points, worst = read_drops(folder, net, supply)

    # Take the worst drop in each square of the pad ring's outline
    west = min(box[0] for _, box in pads.values())
    south = min(box[1] for _, box in pads.values())
    east = max(box[2] for _, box in pads.values())
    north = max(box[3] for _, box in pads.values())
    columns = math.ceil((east - west) / BIN)
    rows = math.ceil((north - south) / BIN)
    grid = numpy.full((rows, columns), numpy.nan)
    for x, y, drop in points:
        row = min(rows - 1, max(0, int((y - south) // BIN)))
        column = min(columns - 1, max(0, int((x - west) // BIN)))
        if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop

    # Draw the map, the net's supply pads with their currents, and the worst pin
    figure, axes = pyplot.subplots(figsize=(6.4, 5.6), dpi=90)
    colours = pyplot.get_cmap("viridis").copy()
    colours.set_bad("#e8e8e8")
    image = axes.imshow(grid, origin="lower", extent=(west, west + columns * BIN, south, south + rows * BIN),
                        cmap=colours, vmin=0.0, vmax=worst[2], interpolation="nearest")
    currents = net_figures(net, folder, pads, zones)
    for name, (pad_net, (x1, y1, x2, y2)) in pads.items():
        if pad_net != net:
            continue
        axes.add_patch(patches.Rectangle((x1, y1), x2 - x1, y2 - y1, fill=False, edgecolor="#d62728", linewidth=1.2))
        side = currents[name][0]
        label = f"{1000.0 * currents[name][1]:.1f} mA"
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        rotation = 90 if side in ("east", "west") else 0
        axes.text(x, y, label, ha="center", va="center", rotation=rotation, fontsize=7, color="#d62728")
    axes.plot([worst[0]], [worst[1]], marker="x", color="#d62728", markersize=9, markeredgewidth=2)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{net} static drop at {figures['scale']:.2f} x peak, {figures['analysed_mw']:.2f} mW\n"
                   f"worst {worst[2]:.2f} mV ({100.0 * worst[2] / (1000.0 * supply):.2f}% of {supply:.2f} V) at x, "
                   f"pad currents in red", fontsize=9)
    bar = figure.colorbar(image, ax=axes, shrink=0.85)
    bar.set_label(f"worst drop in each {BIN:.0f} um square (mV)")
    figure.tight_layout()
    figure.savefig(output, dpi=90)
    pyplot.close(figure)
    print(f"{net}: worst {worst[2]:.2f} mV at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f}), picture {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the grid solution that make ir-em writes")
    parser.add_argument("prefix", help="start of the PNG files' names, to which _vdd.png and _vss.png are added")
    arguments = parser.parse_args()

    # Plot without a display
    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.patches as patches
        import matplotlib.pyplot as pyplot
        import numpy
    except ImportError as error:
        print(f"FAIL drop map: {error} (install python3-matplotlib and python3-numpy)")
        return 1

    figures = read_power(arguments.folder)
    pads = read_pads(arguments.folder)
    zones = pad_zones(pads)
    for net in ("VDD", "VSS"):
        draw(net, arguments.folder, f"{arguments.prefix}_{net.lower()}.png", figures, pads, zones, pyplot, patches, numpy)
    return 0


if __name__ == "__main__":
    sys.exit(main())
