#!/usr/bin/env python3
"""The kit's recommended rule TM2.bR on a whole GDS, as its rule table states it.

TM2.bR: the minimum space of TopMetal2 lines, where at least one line is wider than 5.0 um and the parallel run is
more than 50.0 um, is 5.0 um (not checked within IND regions). The three values are read from the kit's rule file
(TM2_bR, TM2_bR_w, TM2_bR_cr).

The kit's main deck codes the rule as a shielded separation check between TopMetal2 and its own wide part. A wide
line's own TopMetal2 edge lies on the edge of its wide part and shields it, so on this die the deck reports no
marker where two wide lines face each other (the sides of the core ring, 3 um apart over 1,727 um, give none), and
sign-off shows none either. This check runs the same derivation with shielding off: the
merged TopMetal2 drawing less IND, its parts wider than TM2_bR_w (opened by half of it), and every pair of facing
edges between the two closer than TM2_bR with a projection of more than TM2_bR_cr. The whole die is read flat,
the kit's I/O cells and bond pads included. Each marker is printed with its centre and run; any marker fails.

--expect RULE makes the check pass only if markers are found (a layout known to break the rule).
"""
import argparse
import json
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)


def rules():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks", "sg13g2_tech_default.json")
    if not os.path.isfile(path):
        sys.exit(f"tm2 drc: the kit's rule file {path} is missing")
    with open(path) as handle:
        table = json.load(handle).get("drc_rules", {})
    values = {}
    for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
        if key not in table:
            sys.exit(f"tm2 drc: the kit's rule file has no {key}")
        values[key] = float(table[key])
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True, help="folder for the marker list")
    parser.add_argument("--expect", action="store_true", help="pass only if the rule is broken")
    args = parser.parse_args()

    values = rules()
    if not os.path.isfile(args.gds):
        sys.exit(f"tm2 drc: {args.gds} is missing")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"tm2 drc: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOPMETAL2)
    if metal.is_empty():
        sys.exit(f"tm2 drc: {args.gds} has no TopMetal2")
    metal = (metal - region(IND)).merged()
    half = round(values["TM2_bR_w"] / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    space = round(values["TM2_bR"] / dbu)
    run = round(values["TM2_bR_cr"] / dbu) + 1
    pairs = metal.separation_check(wide, space, False, db.Metrics.Euclidian, None, run, None, False)

    # each facing pair is found from both sides when both lines are wide: count it once
    markers = {}
    for pair in pairs.each():
        box = pair.bbox()
        key = (box.left, box.bottom, box.right, box.top)
        length = min(pair.first.length(), pair.second.length()) * dbu
        distance = pair.distance() * dbu
        markers.setdefault(key, (box.center().to_dtype(dbu), length, distance))

    os.makedirs(args.out, exist_ok=True)
    lines = [f"tm2 drc: {args.gds} ({top.name}): TopMetal2 {metal.count()} polygons, {wide.count()} wide parts; "
             f"TM2.bR space {values['TM2_bR']} um beside a line wider than {values['TM2_bR_w']} um over more than "
             f"{values['TM2_bR_cr']} um"]
    for key in sorted(markers):
        centre, length, distance = markers[key]
        lines.append(f"TM2.bR at ({centre.x:.2f}, {centre.y:.2f}): {distance:.2f} um apart over {length:.2f} um")
    lines.append(f"tm2 drc: TM2.bR {len(markers)} markers")
    with open(os.path.join(args.out, "tm2_drc.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.expect:
        if not markers:
            print("tm2 drc: FAIL, the layout given as broken shows no TM2.bR marker")
            return 1
        print("tm2 drc: PASS, TM2.bR found where it was expected")
        return 0
    if markers:
        print("tm2 drc: FAIL")
        return 1
    print("tm2 drc: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
