#!/usr/bin/env python3
"""Which shape each slit marker (Slt.c) of a DRC report marks, for the slits run record.

    eco/slits/markers.py REPORT.lyrdb DEF SHAPES.csv

REPORT is the sign-off's report of the kit's extra rules on a released GDS (drc/extra*.lyrdb of a
run with extra_rules), DEF the released DEF (for the supply pads' outlines) and SHAPES the slits
ECO's table of the spoke shapes that it replaced (rows 'old'). For each Slt.c marker the script
prints its box, the share of its area inside the ECO's old spoke shapes (any remainder would be
other metal, such as a pad cell's own), and its part inside a supply pad's outline, that is the
spoke's part inside the I/O cell. It exits 1 when a report holds no Slt.c marker.
"""

import csv
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

DBU = 0.001
PAD_SIZE = {"sg13g2_IOPadVdd": (80.0, 180.0), "sg13g2_IOPadVss": (80.0, 180.0)}


def pad_outlines(def_path):
    """Outlines of the supply pads, from the DEF's components."""
    text = open(def_path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    outlines = {}
    for match in re.finditer(r"^\s*- (\S+) (sg13g2_IOPad(?:Vdd|Vss)) .*?\( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        name, master, x, y, orient = match.groups()
        width, height = PAD_SIZE[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        outlines[name] = kdb.DBox(x, y, x + width, y + height)
    return outlines


def main():
    report, def_path, shapes = sys.argv[1:4]
    spokes = {"TopMetal1": kdb.Region(), "TopMetal2": kdb.Region()}
    with open(shapes) as handle:
        for row in csv.DictReader(handle):
            if row["state"] == "old":
                box = kdb.DBox(*(float(row[key]) for key in ("x1", "y1", "x2", "y2")))
                spokes[row["layer"]].insert(box.to_itype(DBU))
    pads = pad_outlines(def_path)
    found = 0
    for item in ElementTree.parse(report).getroot().iter("item"):
        category = item.findtext("category").strip("'")
        if not category.startswith("Slt.c"):
            continue
        found += 1
        value = next(item.iter("value")).text
        points = [tuple(map(float, point.split(","))) for point in value[value.index("(") + 1:value.index(")")].split(";")]
        polygon = kdb.DPolygon([kdb.DPoint(*point) for point in points])
        marker = kdb.Region(polygon.to_itype(DBU))
        layer = "TopMetal1" if category.endswith("TM1") else "TopMetal2"
        inside = (marker & spokes[layer]).area() / marker.area()
        box = polygon.bbox()
        parts = []
        for name, outline in sorted(pads.items()):
            part = marker & kdb.Region(outline.to_itype(DBU))
            if not part.is_empty():
                size = part.bbox()
                parts.append(f"{name}, {size.width() * DBU:.2f} x {size.height() * DBU:.2f} um inside the cell")
        print(f"{category} ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}), "
              f"{polygon.area():.0f} um2, {100.0 * inside:.1f}% inside the old spoke shapes; "
              + ("; ".join(parts) if parts else "no part inside a supply pad"))
    if not found:
        print(f"no Slt.c marker in {report}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
