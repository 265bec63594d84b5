"""Compare the slits ECO's GDS with the released GDS.

Run in KLayout: klayout -b -r eco/slits/compare_gds.py -rd released=GDS -rd eco=GDS
-rd shapes=CSV -rd report=TXT

The ECO may change only the top cell's own TopMetal1 and TopMetal2 drawing inside the boxes of
the spoke shapes that it replaced or drew (shapes.csv of the ECO stage). Everything else must be
equal: every cell other than the top one, shape for shape on every layer; every instance of the
top cell (standard cells, pads, memories, vias, the seal ring and every fill cell) with its
transformation; and the top cell's own shapes on every other layer and datatype, fill included.
The report gives the differences found and ends in PASS or FAIL; a FAIL stops make.
"""

import csv
import os
import sys

import pya

TOP_METALS = {(126, 0): "TopMetal1", (134, 0): "TopMetal2"}


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def own_region(layout, cell, index):
    region = pya.Region(cell.shapes(index))
    region.merge()
    return region


def instances(layout, cell):
    """Every instance of the cell as a count of (child name, transformation, array) texts."""
    counts = {}
    for instance in cell.each_inst():
        array = instance.cell_inst
        key = (layout.cell(array.cell_index).name, str(array))
        counts[key] = counts.get(key, 0) + 1
    return counts


def allowed_regions(path, dbu):
    """Per top metal, the union of the ECO's old and new spoke boxes."""
    regions = {name: pya.Region() for name in TOP_METALS.values()}
    rows = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            box = pya.DBox(float(row["x1"]), float(row["y1"]), float(row["x2"]), float(row["y2"]))
            regions[row["layer"]].insert(box.to_itype(dbu))
            rows += 1
    for region in regions.values():
        region.merge()
    return regions, rows


def main():
    lines = []
    failures = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    released = read(released_path)
    eco = read(eco_path)
    dbu = released.dbu
    if abs(eco.dbu - dbu) > 1e-12:
        failures.append(f"database units differ: {dbu} and {eco.dbu}")
    top_released = released.top_cell()
    top_eco = eco.top_cell()
    say(f"Released {released_path}: top cell {top_released.name}, {released.cells()} cells")
    say(f"ECO      {eco_path}: top cell {top_eco.name}, {eco.cells()} cells")
    if top_released.name != top_eco.name:
        failures.append(f"top cells differ: {top_released.name} and {top_eco.name}")

    allowed, rows = allowed_regions(shapes_path, dbu)
    say(f"Spoke shapes of the ECO: {rows} boxes from {shapes_path}")
    if rows == 0:
        failures.append("the ECO's table of spoke shapes is empty")

    keys_released = layer_keys(released)
    keys_eco = layer_keys(eco)
    all_keys = sorted(set(keys_released) | set(keys_eco))

    # Every cell but the top one, shape for shape
    names_released = {released.cell(i).name for i in range(released.cells()) if released.cell(i)}
    names_eco = {eco.cell(i).name for i in range(eco.cells()) if eco.cell(i)}
    for name in sorted(names_released ^ names_eco):
        failures.append(f"cell {name} is in one GDS only")
    compared_cells = 0
    for name in sorted(names_released & names_eco):
        if name == top_released.name:
            continue
        cell_released = released.cell(name)
        cell_eco = eco.cell(name)
        compared_cells += 1
        for key in all_keys:
            a = own_region(released, cell_released, keys_released[key]) if key in keys_released else pya.Region()
            b = own_region(eco, cell_eco, keys_eco[key]) if key in keys_eco else pya.Region()
            if not (a ^ b).is_empty():
                failures.append(f"cell {name} differs on layer {key[0]}/{key[1]}")
        if instances(released, cell_released) != instances(eco, cell_eco):
            failures.append(f"cell {name} differs in its instances")
    say(f"Cells other than the top compared shape for shape: {compared_cells}")

    # The top cell's instances, fill cells included
    counts_released = instances(released, top_released)
    counts_eco = instances(eco, top_eco)
    missing = sum(n for key, n in counts_released.items() if counts_eco.get(key, 0) < n)
    added = sum(n for key, n in counts_eco.items() if counts_released.get(key, 0) < n)
    say(f"Instances of the top cell: {sum(counts_released.values())} released, "
        f"{sum(counts_eco.values())} ECO, {missing} missing, {added} added")
    if missing or added:
        failures.append(f"the top cell's instances differ: {missing} missing, {added} added")

    # The top cell's own shapes, layer by layer
    say("Top cell's own shapes, the area that differs (um2), by layer:")
    for key in all_keys:
        a = own_region(released, top_released, keys_released[key]) if key in keys_released else pya.Region()
        b = own_region(eco, top_eco, keys_eco[key]) if key in keys_eco else pya.Region()
        difference = a ^ b
        if difference.is_empty():
            continue
        area = difference.area() * dbu * dbu
        name = TOP_METALS.get(key)
        if name is None:
            say(f"  {key[0]}/{key[1]}: {area:.3f}, on a layer that the ECO may not change")
            failures.append(f"layer {key[0]}/{key[1]} differs by {area:.3f} um2")
            continue
        outside = difference - allowed[name]
        removed = (a - b).area() * dbu * dbu
        say(f"  {key[0]}/{key[1]} {name}: {area:.3f} ({removed:.3f} removed, {area - removed:.3f} added), "
            f"{outside.area() * dbu * dbu:.3f} outside the spokes' boxes")
        if not outside.is_empty():
            box = outside.bbox()
            failures.append(f"{name} differs outside the spokes' boxes, within "
                            f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    for failure in failures:
        say(f"FAIL {failure}")
    say("FAIL" if failures else "PASS the ECO's GDS differs from the released GDS only in the spokes' top metal")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


released_path = released  # noqa: F821
eco_path = eco  # noqa: F821
shapes_path = shapes  # noqa: F821
report_path = report  # noqa: F821
main()
