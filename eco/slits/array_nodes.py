#!/usr/bin/env python3
"""Currents of one TopVia2 array as the drop analysis's solver resolves it.

Reads a rail's current file of make ir-em (ir_em/NET.current.csv) and sums, inside a box, the
current of every TopMetal1 to TopMetal2 resistor at each TopMetal2 node. Prints each node's
current, their number and the array's total. The solver joins an array's cuts into these few
resistors, which the density check charges to one cut each (run record "Slits in the supply
spokes", section The TopVia2 trial). With --shapes (ir_em/shapes.csv) and --net, it also counts
the net's TopVia2 cuts that lie wholly in the box and gives the mean current a cut. Exits 1 when no resistor lies in the box, and 2 when the
file can't be read.
"""

import argparse
import csv
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("currents", help="NET.current.csv of make ir-em")
    parser.add_argument("box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="the array's box in um, which the nodes lie in")
    parser.add_argument("--shapes", help="shapes.csv of make ir-em, to count the array's cuts")
    parser.add_argument("--net", help="the array's net, with --shapes")
    args = parser.parse_args()
    x1, y1, x2, y2 = args.box
    if bool(args.shapes) != bool(args.net):
        parser.error("--shapes and --net go together")

    nodes = defaultdict(float)
    try:
        with open(args.currents) as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                if len(row) != 7:
                    print(f"error: {args.currents}: a line of {len(row)} fields", file=sys.stderr)
                    sys.exit(2)
                layer0, nx0, ny0, layer1, nx1, ny1, current = row
                if {layer0, layer1} != {"TopMetal1", "TopMetal2"}:
                    continue
                x, y = (float(nx1), float(ny1)) if layer1 == "TopMetal2" else (float(nx0), float(ny0))
                if x1 <= x <= x2 and y1 <= y <= y2:
                    nodes[(x, y)] += abs(float(current))
    except (OSError, ValueError, StopIteration) as error:
        print(f"error: can't read {args.currents}: {error}", file=sys.stderr)
        sys.exit(2)

    if not nodes:
        print(f"FAIL no TopMetal1 to TopMetal2 resistor in ({x1}, {y1}) to ({x2}, {y2}) um")
        sys.exit(1)
    for (x, y), current in sorted(nodes.items()):
        print(f"node ({x:.2f}, {y:.2f}) um  {current * 1000.0:.2f} mA")
    worst = max(nodes.items(), key=lambda item: item[1])
    total = sum(nodes.values())
    print(f"{len(nodes)} nodes, {total * 1000.0:.2f} mA in all, "
          f"largest {worst[1] * 1000.0:.2f} mA at ({worst[0][0]:.2f}, {worst[0][1]:.2f}) um")
    if args.shapes:
        cuts = 0
        try:
            with open(args.shapes) as handle:
                for row in csv.DictReader(handle):
                    if row["net"] == args.net and row["layer"] == "TopVia2":
                        box = [float(row[key]) for key in ("x1", "y1", "x2", "y2")]
                        if x1 <= box[0] and box[2] <= x2 and y1 <= box[1] and box[3] <= y2:
                            cuts += int(row["cuts"])
        except (OSError, ValueError, KeyError) as error:
            print(f"error: can't read {args.shapes}: {error}", file=sys.stderr)
            sys.exit(2)
        if cuts == 0:
            print(f"FAIL no {args.net} TopVia2 cut in ({x1}, {y1}) to ({x2}, {y2}) um")
            sys.exit(1)
        print(f"{cuts} cuts of {args.net} in the box, {total * 1000.0 / cuts:.3f} mA a cut spread evenly")


if __name__ == "__main__":
    main()
