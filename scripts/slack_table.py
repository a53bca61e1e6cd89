#!/usr/bin/env python3
"""Worst slack by mode and corner of two sign-off runs, side by side, as a reStructuredText table.

Reads the slack check's items of each run's report.json and prints, for each mode, both releases' worst setup
slack (the lower of setup/MODE/CORNER and output_setup/MODE/CORNER) and worst hold slack (the lower of hold and
output_hold) at the slow, typical and fast corners, and the difference.
A missing report, check or item, or an item whose text gives no slack, stops the script with an error.

    python3 scripts/slack_table.py --base build/signoff/scdma_demod/report.json \
        --eco build/signoff/scdma_demod_eco/report.json [--limit-ps 10]

With --limit-ps it also lists every mode and corner where the second run's slack is more than that below the
first's, and exits 1 if there is any.
"""
import argparse
import json
import re
import sys

MODES = ["func", "bist", "shift", "capture"]
CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
SLACK = re.compile(r":\s*([-+]?\d+(?:\.\d+)?(?:e[-+]?\d+)?) ns")


def read_slacks(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"slack_table: cannot read {path}: {error}")
    check = report.get("checks", {}).get("slack")
    if check is None:
        sys.exit(f"slack_table: {path} has no slack check")
    slacks = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        parts = name.split("/")
        if len(parts) != 3 or parts[0] not in ("setup", "hold", "output_setup", "output_hold"):
            continue
        match = SLACK.match(": " + item.get("text", ""))
        if match is None:
            sys.exit(f"slack_table: {path}: no slack in item {name}: {item.get('text', '')!r}")
        slacks[tuple(parts)] = float(match.group(1))
    worst = {}
    for kind in ("setup", "hold"):
        for mode in MODES:
            for _, corner in CORNERS:
                for item in (kind, "output_" + kind):
                    if (item, mode, corner) not in slacks:
                        sys.exit(f"slack_table: {path} has no item {item}/{mode}/{corner}")
                worst[(kind, mode, corner)] = min(slacks[(kind, mode, corner)], slacks[("output_" + kind, mode, corner)])
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="report.json of release 1.0's sign-off")
    parser.add_argument("--eco", required=True, help="report.json of the ECO's sign-off")
    parser.add_argument("--limit-ps", type=float, default=None)
    parser.add_argument("--title", default="Worst slack by mode and corner (ns), release 1.0 and release 1.1")
    arguments = parser.parse_args()
    base = read_slacks(arguments.base)
    eco = read_slacks(arguments.eco)

    header = ["mode, check"] + [f"{label}: 1.0, 1.1, change" for label, _ in CORNERS]
    print(f".. list-table:: {arguments.title}")
    print("   :header-rows: 1")
    print()
    print(f"   * - {header[0]}")
    for cell in header[1:]:
        print(f"     - {cell}")
    worse = []
    for mode in MODES:
        for kind in ("setup", "hold"):
            print(f"   * - {mode}, {kind}")
            for label, corner in CORNERS:
                first = base[(kind, mode, corner)]
                second = eco[(kind, mode, corner)]
                change = (second - first) * 1000
                print(f"     - {first:+.3f}, {second:+.3f}, {change:+.0f} ps")
                if arguments.limit_ps is not None and change < -arguments.limit_ps:
                    worse.append(f"{kind}/{mode}/{corner}: {first:+.3f} to {second:+.3f} ns ({change:+.0f} ps)")
    if arguments.limit_ps is not None:
        print()
        if worse:
            print(f"more than {arguments.limit_ps:g} ps below release 1.0:")
            for line in worse:
                print(f"  {line}")
            sys.exit(1)
        print(f"no worst slack more than {arguments.limit_ps:g} ps below release 1.0's")


if __name__ == "__main__":
    main()
