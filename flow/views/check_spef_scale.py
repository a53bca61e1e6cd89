#!/usr/bin/env python3
"""Read-back of the views' parasitics: each corner's total wire capacitance against the typical corner's.

The views come from one nominal extraction, scaled to each corner by the flow's wire_cap_scale. This check sums
every net's total capacitance in each corner's SPEF and fails unless the slow and fast totals are the typical
total times their scale, within 0.2%.
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TOLERANCE = 0.002
UNITS = {"PF": 1e-12, "FF": 1e-15}


def fail(message):
    print(f"Error: views read-back spef scale: {message}")
    sys.exit(1)


def wire_cap_scale():
    settings = (ROOT / "flow" / "settings.tcl").read_text()
    match = re.search(r"^set wire_cap_scale \{slow ([0-9.]+) fast ([0-9.]+)\}$", settings, flags=re.M)
    if not match:
        fail("no 'set wire_cap_scale {slow S fast F}' line in flow/settings.tcl")
    return {"slow_1p08V_125C": float(match.group(1)), "fast_1p32V_m40C": float(match.group(2))}


def total_capacitance(path):
    if not path.is_file():
        fail(f"{path.name} is missing")
    unit = None
    total = 0.0
    nets = 0
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in UNITS:
                    fail(f"{path.name}: unparsed line {line.strip()!r}")
                unit = float(fields[1]) * UNITS[fields[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or unit is None:
                    fail(f"{path.name}: unparsed line {line.strip()!r} (or no *C_UNIT before it)")
                total += float(fields[2]) * unit
                nets += 1
    if nets == 0 or total <= 0.0:
        fail(f"{path.name}: no net with capacitance")
    return total, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, type=Path)
    args = parser.parse_args()

    typical, typical_nets = total_capacitance(args.views / "scdma_demod_typ_1p20V_25C.spef")
    print(f"typ_1p20V_25C: {typical_nets} nets, {typical * 1e12:.3f} pF")
    for corner, scale in wire_cap_scale().items():
        total, nets = total_capacitance(args.views / f"scdma_demod_{corner}.spef")
        ratio = total / typical
        print(f"{corner}: {nets} nets, {total * 1e12:.3f} pF, {ratio:.4f} of the typical corner's (scale {scale})")
        if nets != typical_nets:
            fail(f"{corner} has {nets} nets, the typical corner {typical_nets}")
        if abs(ratio / scale - 1.0) > TOLERANCE:
            fail(f"{corner}'s wire capacitance is {ratio:.4f} of the typical corner's, not {scale}")


if __name__ == "__main__":
    main()
