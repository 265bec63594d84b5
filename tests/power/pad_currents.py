#!/usr/bin/env python3
"""Currents of the core supply pads and of the TopMetal vias beside them."""

import argparse
import csv
import sys
from collections import defaultdict

from ir_em_check import TOLERANCE, Boxes, read_limits

# The zone of a pad reaches one strap pitch of the mesh beyond the pad on either side, and 80 um in
# from the pad's inner edge: the 50 um channel with the core ring and the core's first 30 um. It holds
# the spoke's join to the ring, the ring's crossings with the nearest straps and the straps' first
# vias down to Metal5.
PITCH = 60.0
DEPTH = 80.0
PAD_WIDTH = 80.0
VIA_LAYERS = {"TopVia2": ("TopMetal1", "TopMetal2"), "TopVia1": ("Metal5", "TopMetal1")}


def read_pads(folder):
    """Each supply pad's net and outline, with its bar where the pad's rail is laid."""
    pads = {}
    with open(f"{folder}/landings.csv") as handle:
        for row in csv.DictReader(handle):
            if row["layer"] == "pad":
                box = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
                pads[row["pad"]] = (row["net"], box)
    if not pads:
        raise SystemExit(f"FAIL pad currents: no supply pad in {folder}/landings.csv")
    return pads


def pad_zones(pads):
    """Side of each pad and its zone of vias, between the pad and the core."""
    west = min(box[0] for _, box in pads.values())
    south = min(box[1] for _, box in pads.values())
    east = max(box[2] for _, box in pads.values())
    north = max(box[3] for _, box in pads.values())
    zones = {}
    for name, (net, (x1, y1, x2, y2)) in pads.items():
        centre_x = (x1 + x2) / 2
        centre_y = (y1 + y2) / 2

        # Take the side nearest the outline's centre. East and west outlines take in a neighbour
        # either way, so their zone is centred on the pad.
        distances = {"north": north - centre_y, "south": centre_y - south, "east": east - centre_x, "west": centre_x - west}
        side = min(distances, key=distances.get)
        if side in ("north", "south"):
            half = (x2 - x1) / 2 + PITCH
            low, high = (y1 - DEPTH, y1) if side == "north" else (y2, y2 + DEPTH)
            zone = (centre_x - half, low, centre_x + half, high)
        else:
            half = PAD_WIDTH / 2 + PITCH
            low, high = (x1 - DEPTH, x1) if side == "east" else (x2, x2 + DEPTH)
            zone = (low, centre_y - half, high, centre_y + half)
        zones[name] = (net, side, zone)
    return zones


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def net_figures(net, folder, pads, zones):
    """Current of each pad of the net, and of the TopMetal vias in its zone."""
    vias = defaultdict(Boxes)
    with open(f"{folder}/shapes.csv") as handle:
        for row in csv.DictReader(handle):
            if row["net"] == net and row["kind"] == "via" and row["layer"] in VIA_LAYERS:
                vias[row["layer"]].add(tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2")), int(row["cuts"]))

    # Sum the solver's pieces: those that cross a pad's outline, and those of a TopMetal via
    pad_current = defaultdict(float)
    via_current = defaultdict(float)
    own = {name: pads[name][1] for name in pads if pads[name][0] == net}
    with open(f"{folder}/{net.lower()}.current.csv") as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            current = abs(float(current))
            for name, box in own.items():
                if inside(box, x0, y0) != inside(box, x1, y1):
                    pad_current[name] += current
            for cut, pair in VIA_LAYERS.items():
                if {layer0, layer1} == set(pair):
                    found = vias[cut].holding(x0, y0) or vias[cut].holding(x1, y1)
                    if found:
                        via_current[(cut, found[0])] += current

    # Gather each zone's vias with their cuts and currents
    figures = {}
    for name in own:
        _, side, zone = zones[name]
        layers = {}
        for cut in VIA_LAYERS:
            cuts = 0
            total = 0.0
            worst = (0.0, 0, None)
            for index, (box, count) in enumerate(vias[cut].items):
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                if not inside(zone, *centre):
                    continue
                current = via_current.get((cut, index), 0.0)
                cuts += count
                total += current
                if current / count > worst[0]:
                    worst = (current / count, count, centre)
            layers[cut] = (cuts, total, worst)
        figures[name] = (side, pad_current[name], layers)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the grid solution that make ir-em writes")
    parser.add_argument("tech_lef", help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("report", help="report file to write")
    parser.add_argument("--density-share", type=float, required=True, help="share of the DC current limit")
    arguments = parser.parse_args()

    limits = {name: value for name, _, value in read_limits(arguments.tech_lef) if value is not None}
    for cut in VIA_LAYERS:
        if cut not in limits:
            raise SystemExit(f"FAIL pad currents: no DC current limit for {cut} in {arguments.tech_lef}")
    pads = read_pads(arguments.folder)
    zones = pad_zones(pads)

    report = [
        f"Supply pads and the TopMetal vias beside each, within {PITCH:.0f} um either side and {DEPTH:.0f} um in, at the load of make ir-em",
        f"  allowed per cut: {', '.join(f'{cut} {arguments.density_share * limits[cut]:.3f} mA' for cut in VIA_LAYERS)}"
        f" ({arguments.density_share * 100:.0f}% of the DC limit)",
        f"  {'pad':<20} {'side':<6} {'pad mA':>7}   "
        + "   ".join(f"{cut + ' cuts':>12} {'mA':>6} {'mean':>6} {'worst':>6} {'use':>4}" for cut in VIA_LAYERS),
    ]
    failures = 0
    for net in ("VDD", "VSS"):
        print(f"Pads of {net}", flush=True)
        figures = net_figures(net, arguments.folder, pads, zones)
        for name in sorted(figures):
            side, current, layers = figures[name]
            texts = []
            for cut in VIA_LAYERS:
                cuts, total, (worst, count, centre) = layers[cut]
                if cuts == 0:
                    texts.append(f"{0:>12} {'':>6} {'':>6} {'':>6} {'':>4}")
                    continue
                use = 1000 * worst / (arguments.density_share * limits[cut])
                texts.append(f"{cuts:>12} {1000 * total:>6.2f} {1000 * total / cuts:>6.3f} {1000 * worst:>6.3f} {100 * use:>3.0f}%")
            report.append(f"  {name:<20} {side:<6} {1000 * current:>7.2f}   " + "   ".join(texts))
            if current <= 0.0:
                failures += 1
                report.append(f"FAIL pad currents: no current crosses the outline of {name}")
    report.append("  mean: the zone's via current over its cuts; worst: the most loaded via array, per cut")
    report.append("PAD CURRENTS DONE" if failures == 0 else f"PAD CURRENTS FAIL ({failures} pads)")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
