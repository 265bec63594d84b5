# Differences from an equivalence report

import argparse
import json
import sys

# Compare point and leaf kinds of the report, as the layout's pins
POINT_PINS = {"data": "D", "clear": "RESET_B"}
LEAF_PINS = {"q": "Q"}


def pin_name(point, table):
    instance, kind = point.rsplit(":", 1)
    if kind not in table:
        raise SystemExit(f"FAIL no pin for the report's point {point}")
    return instance, table[kind]


def main():
    parser = argparse.ArgumentParser(description="Write the differing pins and the witnesses of an equivalence report.")
    parser.add_argument("report")
    parser.add_argument("--changed", required=True, help="pins that differ, one 'instance pin' a line")
    parser.add_argument("--witnesses", required=True, help="JSON list of patterns over 'instance/pin'")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    verdict = report.get("verdict")
    print(f"equivalence report {arguments.report}: {verdict}")
    if verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
        raise SystemExit(f"FAIL the report gives no verdict: {report.get('why')}")
    diagnosis = report.get("diagnosis") or {}
    comparison = report.get("comparison") or {}
    if diagnosis.get("undecided"):
        raise SystemExit(f"FAIL {diagnosis['undecided']} points undecided")

    pins = set()
    witnesses = []
    for entry in diagnosis.get("failing", []) + comparison.get("differences", []):
        if entry["golden"] != entry["candidate"]:
            raise SystemExit(f"FAIL points paired under other names: {entry['golden']} and {entry['candidate']}")
        pins.add(pin_name(entry["golden"], POINT_PINS))
        leaves = entry.get("leaves") or entry.get("witness") or {}
        witness = {}
        for leaf, value in leaves.items():
            if leaf.startswith("$box"):
                continue
            if ":" in leaf:
                instance, pin = pin_name(leaf, LEAF_PINS)
                witness[f"{instance}/{pin}"] = value
            else:
                witness[f"<port>/{leaf}"] = value
        witnesses.append(witness)

    with open(arguments.changed, "w") as stream:
        for instance, pin in sorted(pins):
            stream.write(f"{instance} {pin}\n")
    json.dump(witnesses, open(arguments.witnesses, "w"))
    found = diagnosis.get("failing_found", len(pins))
    print(f"{len(pins)} differing pins listed of {found} found, {len(witnesses)} witnesses")


if __name__ == "__main__":
    main()
