#!/usr/bin/env python3
"""Decoupling capacitance of the decap cells in a layout."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter

FREQUENCY_HZ = 1e6


def count_cells(def_file, pattern):
    """Count the placed instances of each cell whose name matches the pattern."""
    counts = Counter()
    in_components = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and re.search(pattern, words[2]):
                    counts[words[2]] += 1
    return counts


def capacitance(cell, pdk_root, corner, supply):
    """Small-signal capacitance of a cell between its supply pins, from the kit's models."""
    models = f"{pdk_root}/ihp-sg13g2/libs.tech/ngspice"
    deck = f"""* {cell} between VDD and VSS
.lib cornerMOSlv.lib {corner}
.include sg13g2_stdcell.spice
X1 vdd 0 {cell}
V1 vdd 0 DC {supply} AC 1
.control
ac lin 1 {FREQUENCY_HZ} {FREQUENCY_HZ}
let farads = -imag(i(v1)) / (2 * pi * {FREQUENCY_HZ})
print farads
.endc
.end
"""
    with tempfile.TemporaryDirectory() as folder:
        shutil.copy(f"{models}/.spiceinit", folder)
        with open(f"{folder}/deck.sp", "w") as handle:
            handle.write(deck)
        environment = dict(os.environ, PDK_ROOT=pdk_root, PDK="ihp-sg13g2")
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=300)
    found = re.search(r"^farads\s*=\s*(\S+)", result.stdout, re.M)
    if result.returncode != 0 or not found:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"FAIL decaps: the simulator gave no capacitance for {cell}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed layout")
    parser.add_argument("report", help="report file to write")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"), help="folder of the kit")
    parser.add_argument("--pattern", default=r"^sg13g2_decap_\d+$", help="names of the decap cells")
    parser.add_argument("--corner", default="mos_tt", help="model section of the kit's MOS corner library")
    parser.add_argument("--supply-v", type=float, default=1.2, help="core supply")
    arguments = parser.parse_args()

    print(f"Count the decap cells of {arguments.def_file}", flush=True)
    counts = count_cells(arguments.def_file, arguments.pattern)
    if not counts:
        raise SystemExit(f"FAIL decaps: no cell matches {arguments.pattern} in {arguments.def_file}")

    report = [f"Decap cells, capacitance between VDD and VSS at {arguments.supply_v:.2f} V and {FREQUENCY_HZ / 1e6:.0f} MHz, "
              f"models {arguments.corner}",
              f"  {'cell':<20} {'count':>8} {'fF each':>9} {'nF':>8}"]
    total = 0.0
    for cell in sorted(counts):
        print(f"Simulate {cell}", flush=True)
        farads = capacitance(cell, arguments.pdk_root, arguments.corner, arguments.supply_v)
        total += counts[cell] * farads
        report.append(f"  {cell:<20} {counts[cell]:>8} {farads * 1e15:>9.2f} {counts[cell] * farads * 1e9:>8.3f}")
    report.append(f"  {'all':<20} {sum(counts.values()):>8} {'':>9} {total * 1e9:>8.3f}")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
