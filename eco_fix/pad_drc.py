"""The kit's DRC decks on the pad ring of a streamed, sealed and filled GDS.

Sign-off reads the kit's I/O cells as black boxes and no cut inside them, so shapes that the flow draws inside an I/O
cell (the supply straps and their cuts) meet the cell's own layout only here. Each side of the die is cut out from
its edge to the inner edge of its I/O cells plus a halo (56 um by default: past the core ring, short of the core's
rows on this floorplan), and the kit's main deck (ihp-sg13g2.drc, every table) and its extra rules
(sg13g2_maximal.drc) run on each cut-out in KLayout's hierarchical mode. A marker counts when it touches the side's
band from the die edge to the inner edge of its I/O cells; one that KLayout reports inside a cell (once for all of
that cell's placements, where they are alike) counts when any placement of the cell puts it in the band. Markers
only in the halo are listed and not judged: the cut-out's own edge makes some there, and sign-off judges that area
on the whole die. Density rules are left out, since they need the whole die and sign-off runs them.

Listed and not counted (NOT_COUNTED): the recommended rule Pad.fR, which the bond pad cell (bondpad_70x70) breaks
against its I/O cell, as sign-off does; the recommended rule Pad.kR where KLayout reports it inside the bond pad cell
(its own TopVia2 under its opening, alike at every placement); the recommended rule Pad.d1R where KLayout reports it
inside the bond pad cell or where its Activ edge lies inside an sg13g2_IOPad cell (the bond pad's opening against
its I/O cell's Activ); and Seal.n, which needs the whole seal ring's Passiv ring that a cut-out breaks (sign-off
judges the seal ring on the whole die). A deck that stops, a missing report, a log without the deck's end, or a marker whose
shape or cell can't be read fails the check.

    python3 eco_fix/pad_drc.py --gds build/fix/final.gds --out build/fix/checks/pad_drc
    python3 eco_fix/pad_drc.py --gds build/metal/final.gds --out DIR --sides west east --expect TV2.a TV2.b

With --expect, the check passes only if each named rule has a counted marker (a layout known to be faulty).
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as db

IO_CELL = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)")
SIDES = ("west", "east", "south", "north")


# markers in the band that are listed and not counted: rule prefix, a test on the marker, and the reason. A test
# takes the cell in which KLayout reports the marker, the marker's second edge in the top cell (an edge pair's
# second edge, else None) and the boxes of the I/O cells' placements.
def reported_in_bond_pad(cell, second, io_boxes):
    return cell.startswith("bondpad")


def second_edge_in_io_cell(cell, second, io_boxes):
    return reported_in_bond_pad(cell, second, io_boxes) or (
        second is not None and any(box.contains(second.p1) and box.contains(second.p2) for box in io_boxes))


NOT_COUNTED = [
    ("Pad.fR", lambda *marker: True,
     "the bond pad cell against its I/O cell (a recommended rule; sign-off notes it and does not count it)"),
    ("Pad.kR", reported_in_bond_pad,
     "TopVia2 of the bond pad cell under its own opening, alike in every placement (a recommended rule)"),
    ("Pad.d1R", second_edge_in_io_cell,
     "the bond pad's opening against Activ inside the kit's I/O cell (a recommended rule)"),
    ("Seal.n", lambda *marker: True,
     "the rule needs the whole Passiv ring, which the cut-out breaks; sign-off judges the seal ring on the whole "
     "die"),
]
IO_PAD = re.compile(r"^sg13g2_IOPad")


def not_counted(rule, cell, second, io_boxes):
    for prefix, test, reason in NOT_COUNTED:
        if rule.startswith(prefix) and test(cell, second, io_boxes):
            return reason
    return None


def deck_paths():
    root = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    main = os.path.join(root, "ihp-sg13g2.drc")
    extra = os.path.join(root, "rule_decks", "sg13g2_maximal.drc")
    rules = os.path.join(root, "rule_decks", "sg13g2_tech_default.json")
    tech = os.path.normpath(os.path.join(root, "..", "..", "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json"))
    for path in (main, extra, rules):
        if not os.path.isfile(path):
            sys.exit(f"pad drc: the kit's deck file {path} is missing")
    return main, extra, rules, (tech if os.path.isfile(tech) else rules)


def cut_out(gds, out, sides, halo):
    """Writes one GDS per side; returns {side: (clip box, judged box, file)} in um."""
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"pad drc: {gds} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    depth = {side: 0.0 for side in SIDES}
    cells = 0
    for inst in top.each_inst():
        if not IO_CELL.match(inst.cell.name):
            continue
        cells += 1
        box = inst.dbbox()
        gaps = {"west": box.left - die.left, "east": die.right - box.right,
                "south": box.bottom - die.bottom, "north": die.top - box.top}
        side = min(gaps, key=gaps.get)
        far = {"west": box.right - die.left, "east": die.right - box.left,
               "south": box.top - die.bottom, "north": die.top - box.bottom}[side]
        depth[side] = max(depth[side], far)
    if cells == 0 or min(depth.values()) <= 0:
        sys.exit(f"pad drc: no I/O cells found on every side of {top.name} ({cells} cells)")
    result = {}
    for side in sides:
        reach = depth[side] + halo
        judged_reach = depth[side]
        if side == "west":
            clip = db.DBox(die.left, die.bottom, die.left + reach, die.top)
            judged = db.DBox(die.left, die.bottom, die.left + judged_reach, die.top)
        elif side == "east":
            clip = db.DBox(die.right - reach, die.bottom, die.right, die.top)
            judged = db.DBox(die.right - judged_reach, die.bottom, die.right, die.top)
        elif side == "south":
            clip = db.DBox(die.left, die.bottom, die.right, die.bottom + reach)
            judged = db.DBox(die.left, die.bottom, die.right, die.bottom + judged_reach)
        else:
            clip = db.DBox(die.left, die.top - reach, die.right, die.top)
            judged = db.DBox(die.left, die.top - judged_reach, die.right, die.top)
        index = layout.clip(top.cell_index(), clip.to_itype(layout.dbu))
        layout.rename_cell(index, f"{top.name}_{side}")
        path = os.path.join(out, f"{side}.gds")
        options = db.SaveLayoutOptions()
        options.select_cell(index)
        layout.write(path, options)
        result[side] = (clip, judged, path)
        print(f"pad drc: {side}: cut-out {clip}, judged band {judged} (um)", flush=True)
    return result


def run_deck(kind, deck, side, path, out, rules, tech, threads):
    report = os.path.join(out, f"{side}_{kind}.lyrdb")
    log = os.path.join(out, f"{side}_{kind}.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    switches = {"input": path, "report": report, "log": log, "run_mode": "deep", "threads": threads}
    if kind == "main":
        switches.update({"drc_json_default": rules, "drc_json": tech, "precheck_drc": "false",
                         "disable_extra_rules": "false", "no_feol": "false", "no_beol": "false",
                         "no_offgrid": "false", "no_angle": "false", "density_sanity": "false", "density": "false",
                         "no_forbidden": "false", "no_pin": "false", "no_recommended": "false", "tables": "main"})
    command = ["klayout", "-b", "-r", deck]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    started = time.time()
    with open(os.path.join(out, f"{side}_{kind}.stdout"), "w") as stdout:
        code = subprocess.call(command, stdout=stdout, stderr=subprocess.STDOUT)
    return side, kind, code, time.time() - started, report, log


def placements(path):
    """{cell name: [transformation into the top cell of each placement]} of the cut-out's layout, and the boxes of
    its I/O pad cells' placements."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    result = {top.name: [db.DCplxTrans()]}
    io_boxes = []
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        trans = iterator.dtrans() * iterator.inst_dtrans()
        result.setdefault(iterator.inst_cell().name, []).append(trans)
        if IO_PAD.match(iterator.inst_cell().name):
            io_boxes.append(trans * iterator.inst_cell().dbbox())
        iterator.next()
    return result, io_boxes


def read_markers(report, where, judged):
    """[(rule, reporting cell, bbox in um in the top cell, in the band, second edge or None)] from a KLayout report
    database. KLayout's hierarchical mode reports a marker once in the cell where it arises; such a marker counts as
    in the band if any placement of that cell puts it there, so that no marker in the band is read as one in the
    halo."""
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    markers = []
    number = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip().split(":")[0]
        values = item.find("values")
        if not rule or values is None:
            raise ValueError(f"an item without a rule or shape: {ET.tostring(item)[:200]!r}")
        if cell not in where:
            raise ValueError(f"a marker of rule {rule} in cell {cell!r}, which the cut-out does not hold")
        box = db.DBox()
        second = None
        for value in values.findall("value"):
            text = value.text or ""
            kind, _, shape = text.partition(":")
            if kind.strip() not in ("polygon", "box", "edge", "edge-pair", "path"):
                raise ValueError(f"a marker of rule {rule} whose shape can't be read: {text[:120]!r}")
            coordinates = [float(x) for x in number.findall(shape)]
            if kind.strip() == "path":
                coordinates = coordinates[:-1]
            if len(coordinates) < 2 or len(coordinates) % 2:
                raise ValueError(f"a marker of rule {rule} whose shape can't be read: {text[:120]!r}")
            for x, y in zip(coordinates[0::2], coordinates[1::2]):
                box += db.DPoint(x, y)
            if kind.strip() == "edge-pair" and len(coordinates) == 8:
                second = db.DEdge(*coordinates[4:])
        if box.empty():
            raise ValueError(f"a marker of rule {rule} without a shape")
        placed = [(trans * box, trans) for trans in where[cell]]
        inside = [candidate for candidate in placed if candidate[0].touches(judged)]
        chosen, trans = inside[0] if inside else placed[0]
        markers.append((rule, cell, chosen, bool(inside), trans * second if second is not None else None))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sides", nargs="+", choices=SIDES, default=list(SIDES))
    parser.add_argument("--halo", type=float, default=56.0)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--expect", nargs="*", default=[])
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    summary_path = os.path.join(args.out, "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)
    main_deck, extra_deck, rules, tech = deck_paths()
    if not os.path.isfile(args.gds):
        sys.exit(f"pad drc: {args.gds} does not exist")
    sides = cut_out(args.gds, args.out, args.sides, args.halo)

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for side, (_, _, path) in sides.items():
            for kind, deck in (("main", main_deck), ("extra", extra_deck)):
                jobs.append(pool.submit(run_deck, kind, deck, side, path, args.out, rules, tech, 1))
        runs = [job.result() for job in jobs]

    lines = [f"pad ring DRC of {args.gds}: the kit's main deck and extra rules on each side's cut-out "
             f"(halo {args.halo:g} um), density left out"]
    failures = []
    counted = {}
    cut_cells = {}
    for side, kind, code, seconds, report, log in sorted(runs):
        clip, judged, _ = sides[side]
        name = f"{side} {kind}"
        if code != 0 or not os.path.isfile(report):
            failures.append(f"{name}: the deck stopped (exit {code}) or wrote no report; see {log}")
            continue
        ended = open(log, errors="replace").read() if os.path.isfile(log) else ""
        if not re.search(r"KLayout DRC run for .* completed in", ended):
            failures.append(f"{name}: the deck's log {log} has no end of run")
            continue
        try:
            if side not in cut_cells:
                cut_cells[side] = placements(sides[side][2])
            where, io_boxes = cut_cells[side]
            markers = read_markers(report, where, judged)
        except (ValueError, ET.ParseError) as error:
            failures.append(f"{name}: {error}")
            continue
        tally = {}
        reasons = {}
        for rule, cell, box, in_band, second in markers:
            place = "band" if in_band else "halo"
            reason = not_counted(rule, cell, second, io_boxes) if in_band else None
            if reason:
                place = "not counted"
                reasons[rule] = reason
            tally.setdefault(rule, {"band": [], "halo": [], "not counted": []})[place].append(box)
        lines.append(f"{name}: {len(markers)} markers in {seconds:.0f} s")
        for rule in sorted(tally):
            entry = tally[rule]
            text = ", ".join(f"{len(entry[k])} {k}" for k in ("band", "not counted", "halo") if entry[k])
            places = "; ".join(f"({b.center().x:.3f}, {b.center().y:.3f})" for b in entry["band"][:4])
            lines.append(f"  {rule}: {text}" + (f"; at {places}" + (" and more" if len(entry["band"]) > 4 else "")
                                               if entry["band"] else ""))
            if entry["band"]:
                counted[rule] = counted.get(rule, 0) + len(entry["band"])
        for rule in sorted(reasons):
            lines.append(f"  {rule} not counted: {reasons[rule]}")

    total = sum(counted.values())
    if failures:
        lines += [f"error: {failure}" for failure in failures]
        verdict = f"PAD RING DRC FAIL: {len(failures)} deck run(s) could not be judged"
    elif args.expect:
        missing = [rule for rule in args.expect if not counted.get(rule)]
        if missing:
            verdict = f"PAD RING DRC FAIL: the faulty layout shows no marker of {', '.join(missing)}"
        else:
            verdict = ("PAD RING DRC PASS (faulty layout): "
                       + ", ".join(f"{rule} {counted[rule]}" for rule in args.expect) + f"; {total} markers counted")
    elif total:
        verdict = f"PAD RING DRC FAIL: {total} markers in the pad ring (" + \
            ", ".join(f"{rule} {count}" for rule, count in sorted(counted.items())) + ")"
    else:
        verdict = "PAD RING DRC PASS: no marker in the pad ring"
    lines.append(verdict)
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if " PASS" in verdict else 1


if __name__ == "__main__":
    sys.exit(main())
