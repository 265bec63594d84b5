#!/usr/bin/env python3
"""Standby cell power against the peak workload's."""

import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            figures[name] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("peak", help="figures of the peak workload's window")
    parser.add_argument("idle", help="figures of the standby window")
    parser.add_argument("report", help="report file to write")
    parser.add_argument("--limit-pct", type=float, required=True, help="largest idle share of the peak")
    arguments = parser.parse_args()

    peak = read_figures(arguments.peak)
    idle = read_figures(arguments.idle)
    share = 100.0 * idle["cells_mw"] / peak["cells_mw"]
    report = ["Standard-cell power, typical corner", f"  {'group':<14} {'peak mW':>9} {'idle mW':>9}"]
    for group in ("sequential", "combinational", "clock", "cells", "macro", "pad"):
        report.append(f"  {group:<14} {peak[group + '_mw']:>9.3f} {idle[group + '_mw']:>9.3f}")
    report.append(f"  {'window ns':<14} {peak['window_ns']:>9.0f} {idle['window_ns']:>9.0f}")
    if peak["tree_buffers"] == 0:
        report.append("  note: the layout has no clock tree yet, and the tree's power dominates in standby")
    else:
        report.append(f"  clock tree of {peak['tree_buffers']:.0f} buffers")
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    report.append(f"{verdict} idle power: {idle['cells_mw']:.3f} mW is {share:.1f}% of the peak's {peak['cells_mw']:.3f} mW "
                  f"(limit {arguments.limit_pct:.0f}%)")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
