#!/usr/bin/env python3
"""Floorplan and scan targets, judged on the report that floorplan_report.tcl dumps from the placed database."""

import argparse
import collections
import re
import sys

UTILIZATION_PCT = 53.0
HALO_UM = 40.0
MACRO_SPACING_UM = 60.0
FLUSH_UM = 0.5
CHAINS = 16
GROUPS = 4
CHAIN_SPREAD = 0.05
GROUP_SHARE = 0.30
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PADS_PER_SIDE = {"west": 27, "east": 22, "north": 11, "south": 10}
PORT_SIDES = [
    (r"adc_", "west"),
    (r"out_", "east"),
    (r"core_clk|rst_n|test_", "north"),
    (r"spi_", "south"),
]
# legalization may move a register this far across the cut that the stitch saw
STRIP_TOLERANCE_UM = 20.0


Box = collections.namedtuple("Box", "x1 y1 x2 y2")


def read_report(path):
    report = collections.defaultdict(list)
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields:
                report[fields[0]].append(fields[1:])
    return report


def box(fields):
    return Box(*(float(value) for value in fields))


def overlap(a, b):
    return a.x1 < b.x2 and b.x1 < a.x2 and a.y1 < b.y2 and b.y1 < a.y2


def contains(outer, inner):
    return outer.x1 <= inner.x1 and outer.y1 <= inner.y1 and outer.x2 >= inner.x2 and outer.y2 >= inner.y2


def area(item):
    return (item.x2 - item.x1) * (item.y2 - item.y1)


class Check:
    def __init__(self):
        self.results = []

    def judge(self, name, faults, figure=""):
        self.results.append((name, faults))
        verdict = "FAIL" if faults else "PASS"
        print(f"{verdict} {name}{': ' + figure if figure else ''}")
        for fault in faults[:10]:
            print(f"    {fault}")
        if len(faults) > 10:
            print(f"    and {len(faults) - 10} more")


def check_utilization(check, report, core):
    setting = float(report["setting"][[row[0] for row in report["setting"]].index("utilization")][1])
    cells = sum(area(box(row[2:6])) for row in report["cell"])
    macros = sum(area(box(row[5:9])) for row in report["macro"])
    percent = 100 * (cells + macros) / area(core)
    faults = []
    if setting != UTILIZATION_PCT:
        faults.append(f"the flow plans {setting}% where the specification sets {UTILIZATION_PCT}%")
    if percent > UTILIZATION_PCT:
        faults.append(f"placed utilization {percent:.1f}% is over {UTILIZATION_PCT}%")
    if core.x2 - core.x1 >= core.y2 - core.y1:
        faults.append("the long sides of the core are not west and east")
    check.judge("utilization", faults, f"{percent:.1f}% of the core (target {UTILIZATION_PCT}%)")


def expected_keepout(macro, core, halo_back, halo_pin):
    outline, pin_side = macro["box"], macro["pin_side"]
    below = halo_pin if pin_side == "south" else halo_back
    above = halo_pin if pin_side == "north" else halo_back
    return Box(max(outline.x1 - halo_back, core.x1), max(outline.y1 - below, core.y1),
               min(outline.x2 + halo_back, core.x2), min(outline.y2 + above, core.y2))


def check_keepouts(check, report, core, macros):
    settings = {row[0]: row[1:] for row in report["setting"]}
    halo_back = float(settings["halo_back"][0])
    halo_pin = float(settings["halo_pin_side"][0])
    blockages = [box(row[1:5]) for row in report["blockage"] if row[0] == "hard"]
    faults = []
    if halo_back < HALO_UM:
        faults.append(f"the flow's halo of {halo_back} um is under {HALO_UM} um")
    keepouts = []
    for name, macro in macros.items():
        keepout = expected_keepout(macro, core, halo_back, halo_pin)
        keepouts.append((name, keepout))
        if not any(contains(blockage, keepout) for blockage in blockages):
            faults.append(f"{name} has no hard blockage over its keep-out")
    for row in report["cell"]:
        cell = box(row[2:6])
        for name, keepout in keepouts:
            if overlap(cell, keepout):
                faults.append(f"{row[0]} lies in the keep-out of {name}")
    check.judge("keep-outs", faults, f"{len(keepouts)} macros, halo {halo_back} um, {halo_pin} um on the pin side")


def planned_side(pad, port):
    if port == "-":
        found = re.search(r"_(north|south|east|west)", pad)
        return found.group(1) if found else None
    for pattern, side in PORT_SIDES:
        if re.match(pattern, port):
            return side
    return None


def check_pads(check, report, core):
    faults = []
    count = collections.Counter()
    centre = {}
    for pad, master, port, core_net, *outline in report["pad"]:
        outline = box(outline)
        if outline.x2 <= core.x1:
            side = "west"
        elif outline.x1 >= core.x2:
            side = "east"
        elif outline.y1 >= core.y2:
            side = "north"
        elif outline.y2 <= core.y1:
            side = "south"
        else:
            side = "inside"
        count[side] += 1
        wanted = planned_side(pad, port)
        if side != wanted:
            faults.append(f"{pad} ({port}) stands {side}, planned {wanted}")
        centre[port] = (outline.y1 + outline.y2) / 2
    for side, wanted in PADS_PER_SIDE.items():
        if count[side] != wanted:
            faults.append(f"{count[side]} pads {side}, planned {wanted}")
    for bit in range(CHAINS):
        west, east = centre.get(f"adc_data[{bit}]"), centre.get(f"out_data[{bit}]")
        if west is None or east is None or abs(west - east) > 1.0:
            faults.append(f"adc_data[{bit}] and out_data[{bit}] are not at one height")
    check.judge("pin sides", faults, ", ".join(f"{side} {count[side]}" for side in PADS_PER_SIDE))


def check_macros(check, core, macros):
    faults = []
    for name, macro in macros.items():
        outline = macro["box"]
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is {macro['status']}, not fixed")
        if not contains(core, outline):
            faults.append(f"{name} leaves the core")
        for value in outline:
            if abs(value * 200 - round(value * 200)) > 1e-6:
                faults.append(f"{name} is off the 5 nm grid")
                break
        for edge, distance in (("west", outline.x1 - core.x1), ("east", core.x2 - outline.x2),
                               ("south", outline.y1 - core.y1), ("north", core.y2 - outline.y2)):
            if FLUSH_UM < distance < MACRO_SPACING_UM:
                faults.append(f"{name} stands {distance:.2f} um from the {edge} core edge")
        # the pins face the logic: the strip before them is core, with no macro in it
        depth = MACRO_SPACING_UM / 3
        if macro["pin_side"] == "south":
            front = Box(outline.x1, outline.y1 - depth, outline.x2, outline.y1)
        else:
            front = Box(outline.x1, outline.y2, outline.x2, outline.y2 + depth)
        if not contains(core, front):
            faults.append(f"{name} ({macro['orient']}) faces its pins to the core edge")
        for other, neighbour in macros.items():
            if other == name:
                continue
            if overlap(front, neighbour["box"]):
                faults.append(f"{name} ({macro['orient']}) faces its pins to {other}")
            gap = max(neighbour["box"].x1 - outline.x2, outline.x1 - neighbour["box"].x2,
                      neighbour["box"].y1 - outline.y2, outline.y1 - neighbour["box"].y2)
            if gap < MACRO_SPACING_UM - 1e-6 and name < other:
                faults.append(f"{name} and {other} stand {gap:.2f} um apart")
    check.judge("macro orientation", faults, f"{len(macros)} macros, pins facing the logic")


def trace_chains(report):
    pads = {row[2]: row[3] for row in report["pad"]}
    flops = {}
    for name, x, y, data, scan_in, output, enable, group in report["scan"]:
        flops[name] = dict(x=float(x), y=float(y), data=data, scan_in=scan_in, output=output,
                           enable=enable, group=None if group == "-" else int(group))
    driver = {flop["output"]: name for name, flop in flops.items() if flop["output"] != "-"}
    following = collections.defaultdict(list)
    for name, flop in flops.items():
        if flop["scan_in"] in driver:
            following[driver[flop["scan_in"]]].append(name)
    chains, faults = [], []
    for chain in range(CHAINS):
        scan_in, scan_out = pads.get(f"adc_data[{chain}]"), pads.get(f"out_data[{chain}]")
        heads = [name for name, flop in flops.items() if flop["scan_in"] == scan_in]
        if len(heads) != 1:
            faults.append(f"chain {chain}: adc_data[{chain}] shifts into {len(heads)} registers")
            chains.append([])
            continue
        order = heads
        while len(following[order[-1]]) == 1 and len(order) <= len(flops):
            order.append(following[order[-1]][0])
        if following[order[-1]]:
            faults.append(f"chain {chain}: {order[-1]} shifts into {len(following[order[-1]])} registers")
        if flops[order[0]]["data"] != scan_in:
            faults.append(f"chain {chain}: {order[0]} is not the input register of adc_data[{chain}]")
        if flops[order[-1]]["output"] != scan_out:
            faults.append(f"chain {chain}: {order[-1]} is not the output register of out_data[{chain}]")
        if "first_stage" in order[-1]:
            faults.append(f"chain {chain} ends on a synchronizer's first stage")
        chains.append(order)
    return flops, chains, faults, pads


def check_chains(check, report, chain_file):
    flops, chains, faults, pads = trace_chains(report)
    lengths = [len(order) for order in chains]
    stitched = collections.Counter(name for order in chains for name in order)
    missing = [name for name in flops if stitched[name] != 1]
    if missing:
        faults.append(f"{len(missing)} scan registers are in no chain or in several, such as {missing[0]}")
    if lengths and min(lengths) > 0 and max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by over {CHAIN_SPREAD:.0%}")
    enable = pads.get("test_se")
    late = [name for name, flop in flops.items() if flop["enable"] != enable]
    if late:
        faults.append(f"{len(late)} scan registers take no scan enable from test_se, such as {late[0]}")
    if chain_file:
        written = []
        with open(chain_file) as lines:
            for line in lines:
                fields = line.split()
                if fields[0] == "chain":
                    written.append([])
                else:
                    written[-1].append(fields[1])
        if written != chains:
            faults.append(f"{chain_file} differs from the stitched chains")
    spread = f"{min(lengths)} to {max(lengths)}" if lengths else "none"
    check.judge("scan chains", faults, f"{len(chains)} chains of {spread} registers, {len(flops)} in all")
    return flops, chains


def check_groups(check, flops, chains):
    faults = []
    count = collections.Counter(flop["group"] for flop in flops.values())
    if None in count:
        faults.append(f"{count[None]} scan registers sit behind no group gate")
    for group in range(GROUPS):
        share = count[group] / max(len(flops), 1)
        if share > GROUP_SHARE:
            faults.append(f"group {group} holds {share:.1%} of the scan registers")
        if group + 1 < GROUPS:
            east_edge = max((flop["x"] for flop in flops.values() if flop["group"] == group), default=0)
            west_edge = min((flop["x"] for flop in flops.values() if flop["group"] == group + 1), default=0)
            if east_edge > west_edge + STRIP_TOLERANCE_UM:
                faults.append(f"group {group} reaches {east_edge - west_edge:.1f} um into group {group + 1}")
    for number, order in enumerate(chains):
        groups = [flops[name]["group"] for name in order]
        backward = [index for index in range(1, len(groups))
                    if groups[index] is not None and groups[index - 1] is not None and groups[index] < groups[index - 1]]
        if backward:
            faults.append(f"chain {number} steps back west at {order[backward[0]]}")
    shares = ", ".join(f"{count[group] / max(len(flops), 1):.1%}" for group in range(GROUPS))
    check.judge("shift groups", faults, f"shares {shares}, west to east")


def check_layers(check, report):
    settings = {row[0]: row[1:] for row in report["setting"]}
    faults = []
    if settings["signal_layers"] != SIGNAL_LAYERS:
        faults.append(f"the flow routes signals on {' '.join(settings['signal_layers'])}")
    for net, layer in report["port_layer"]:
        if layer not in SIGNAL_LAYERS:
            faults.append(f"port {net} has a pin on {layer}")
    for net, *layers in report["wire_layers"]:
        for layer in layers:
            if layer not in SIGNAL_LAYERS:
                faults.append(f"net {net} is routed on {layer}")
    check.judge("routing layers", faults, f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--chains", help="the chain order written for the shift simulation")
    arguments = parser.parse_args()

    report = read_report(arguments.report)
    core = box(report["core"][0])
    macros = {row[0]: dict(master=row[1], orient=row[2], status=row[3], pin_side=row[4], box=box(row[5:9]))
              for row in report["macro"]}

    check = Check()
    check_utilization(check, report, core)
    check_keepouts(check, report, core, macros)
    check_pads(check, report, core)
    check_macros(check, core, macros)
    flops, chains = check_chains(check, report, arguments.chains)
    check_groups(check, flops, chains)
    check_layers(check, report)

    failed = sum(1 for _, faults in check.results if faults)
    print(f"floorplan: {len(check.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
