#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("slow", "fast")
FIELDS = {"parasitics": 3, "unannotated_count": 3, "unannotated": 4, "port_slack": 5, "clock_pad": 5,
          "output_pad": 11, "register": 5, "outline": 6, "pad": 6, "scan_flop": 5, "strap": 7, "tied": 2}
DATABASE_FILES = ("final.odb", "final_slow.spef", "final_fast.spef", "chains.txt")
MAC_PORTS = re.compile(r"^(out_data\[\d+\]|out_valid)$")
PORT_GROUPS = (
    ("adc_data, adc_sync, adc_frame", re.compile(r"^(adc_data\[\d+\]|adc_sync|adc_frame)$")),
    ("spi_mosi, spi_cs_n", re.compile(r"^(spi_mosi|spi_cs_n)$")),
    ("spi_miso", re.compile(r"^spi_miso$")),
    ("out_data, out_valid", MAC_PORTS),
)

# the divide-by-two register and the shift phase counter take the raw core clock by design
RAW_CLOCK_TAPS = re.compile(r"\.u_clk_rst_ctrl\.(div2_phase\$|shift_phase\[)")
ADC_INPUT_REGISTERS = re.compile(r"^u_core\.u_adc_capture\.pad_")


def fail(message):
    sys.exit(f"integration figures: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# the flow's own extraction of the database, or the hand-off views' extraction of it
VIEWS_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def spef_path(arguments, corner):
    if arguments.views:
        return arguments.views / f"scdma_demod_{VIEWS_CORNERS[corner]}.spef"
    return arguments.database / f"final_{corner}.spef"


def measure(arguments, corner):
    work = arguments.out.parent
    report = work / f"integration_figures_{corner}.tsv"
    log = work / f"integration_figures_{corner}.log"
    environment = dict(os.environ, FIGURES_CORNER=corner, FIGURES_DATABASE_DIR=str(arguments.database),
                       FIGURES_SPEF=str(spef_path(arguments, corner)),
                       FIGURES_FILE=str(report), FIGURES_THREADS=str(arguments.threads),
                       FLOW_SDC=str(arguments.constraints / "func.sdc"), CONSTRAINTS_DIR=str(arguments.constraints))
    script = Path(__file__).with_name("integration_figures.tcl")
    report.unlink(missing_ok=True)
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT)
    errors = [line.strip() for line in log.read_text().splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or not report.exists():
        fail(f"openroad failed at the {corner} corner: {errors[0] if errors else 'see ' + str(log)}")
    return read(report)


def read(report):
    data = defaultdict(list)
    for index, line in enumerate(report.read_text().splitlines(), 1):
        values = line.split("\t")
        if FIELDS.get(values[0]) != len(values) or "" in values:
            fail(f"{report} line {index} is not understood: {line}")
        data[values[0]].append(values[1:])
    for kind in ("parasitics", "unannotated_count", "port_slack", "clock_pad", "output_pad", "register"):
        if not data[kind]:
            fail(f"{report} has no {kind} lines")
    return data


def read_chains(path):
    chains = {}
    groups = {}
    for index, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "chain" and fields[1].isdigit() and fields[4].isdigit():
            chains[int(fields[1])] = {"in": fields[2], "out": fields[3], "length": int(fields[4]), "flops": 0}
            current = int(fields[1])
        elif len(fields) == 2 and fields[0].isdigit() and chains:
            chains[current]["flops"] += 1
            groups[fields[1]] = int(fields[0])
        else:
            fail(f"{path} line {index} is not understood: {line}")
    if not chains:
        fail(f"{path} lists no chain")
    for chain, entry in chains.items():
        if entry["flops"] != entry["length"]:
            fail(f"{path}: chain {chain} gives {entry['length']} flops and lists {entry['flops']}")
    return chains, groups


def plain(name):
    return name.replace("\\", "")


def span(values, places=3):
    return f"{min(values):.{places}f} to {max(values):.{places}f}"


def clock_insertion(data):
    pads = {clock: [number(value, "clock_pad") for value in values] for clock, *values in data["clock_pad"]}
    if sorted(pads) != ["adc_clk", "core_clk", "spi_sclk"]:
        fail(f"clock pads found: {sorted(pads)}")
    classes = defaultdict(list)
    for name, master, clocks, arrival in data["register"]:
        name = plain(name)
        arrival = number(arrival, f"register {name}")
        if clocks not in ("core_clk", "out_clock_root", "adc_clk", "spi_sclk"):
            fail(f"register {name} is clocked by {clocks}")
        if master.startswith("RM_"):
            key = "macro"
        elif RAW_CLOCK_TAPS.search(name):
            key = "raw"
        else:
            key = clocks
        source = "core_clk" if clocks == "out_clock_root" else clocks
        classes[key].append(arrival - pads[source][0])
        if ADC_INPUT_REGISTERS.search(name):
            classes["adc_input"].append(arrival - pads["adc_clk"][0])
    for key in ("macro", "raw", "core_clk", "out_clock_root", "adc_clk", "spi_sclk", "adc_input"):
        if not classes[key]:
            fail(f"no register of the class {key} is found")
    return pads, classes


def port_table(data):
    slacks = {name: (number(setup, name), number(hold, name)) for name, _, setup, hold in data["port_slack"]}
    rows = []
    for label, pattern in PORT_GROUPS:
        names = [name for name in slacks if pattern.match(name)]
        if not names:
            fail(f"no port matches {label}")
        setup = min((slacks[name][0], name) for name in names)
        hold = min((slacks[name][1], name) for name in names)
        rows.append((label, len(names), setup, hold))
    return rows


def forwarded_clock(data, pads):
    pins = {plain(port): [number(value, port) for value in values[4:]]
            for _, port, *values in data["output_pad"]}
    transitions = {plain(port): [number(value, port) for value in values[:4]]
                   for _, port, *values in data["output_pad"]}
    if "out_clk" not in pins:
        fail("no output pad drives out_clk")
    clock = pins["out_clk"]
    core_late, core_early = pads["core_clk"][0], pads["core_clk"][1]
    data_ports = {port: values for port, values in pins.items() if MAC_PORTS.match(port)}
    if len(data_ports) != 17:
        fail(f"{len(data_ports)} output pads drive out_data and out_valid, not 17")
    early = min((min(values[2], values[3]), port) for port, values in data_ports.items())
    late = max((max(values[0], values[1]), port) for port, values in data_ports.items())
    return {
        "rise": (clock[2] - core_early, clock[0] - core_late),
        "high": (clock[1] - clock[0], clock[3] - clock[2]),
        "transition": (transitions["out_clk"][2], transitions["out_clk"][3]),
        "change": (early[0] - clock[2], early[1], late[0] - clock[0], late[1]),
        "core_side": [value for port, values in transitions.items() if port != "out_clk" for value in values[:2]],
        "core_side_clock": transitions["out_clk"][:2],
    }


def unannotated(data, corner):
    counts = {kind: int(number(count, "unannotated_count")) for kind, count in data["unannotated_count"]}
    kinds = defaultdict(list)
    for section, driver, clocked in data["unannotated"]:
        driver = plain(driver)
        if "/" not in driver:
            kind = "input ports"
        elif driver.endswith("/pad"):
            kind = "output pad pins"
        elif driver.startswith("clkload"):
            kind = "clock tree dummy loads"
        else:
            kind = "other drivers"
            if clocked == "1":
                fail(f"at the {corner} corner the clock net of {driver} is not annotated")
        kinds[(section, kind)].append(driver)
    for section in ("driver", "partial"):
        listed = sum(len(names) for (found, _), names in kinds.items() if found == section)
        if counts.get(section) != listed:
            fail(f"at the {corner} corner {counts.get(section)} {section} lines are counted and {listed} listed")
    return counts, kinds


def layout(data, chains, chain_groups):
    lines = []
    outline = {kind: [number(value, kind) for value in values] for kind, *values in data["outline"]}
    if sorted(outline) != ["core", "die"]:
        fail("the die or the core outline is missing")
    for kind in ("die", "core"):
        x0, y0, x1, y1 = outline[kind]
        lines.append(f"{kind}: {x1 - x0:.2f} by {y1 - y0:.2f} um, from ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
    lines.append("")

    pads = defaultdict(list)
    masters = defaultdict(int)
    for name, master, side, centre, signal in data["pad"]:
        pads[side].append((number(centre, name), plain(name), master, signal))
        masters[master] += 1
    if sorted(pads) != ["east", "north", "south", "west"]:
        fail(f"pads are found on the sides {sorted(pads)} only")
    lines.append("pads, centre along the side in um from the die's south-west corner")
    for side in ("west", "east", "north", "south"):
        lines.append(f"  {side}, {len(pads[side])} pads")
        for index, (centre, name, master, signal) in enumerate(sorted(pads[side]), 1):
            lines.append(f"    {index:2d} {centre:9.3f}  {name:24s} {signal:14s} {master}")
    lines.append("pad cells: " + ", ".join(f"{masters[master]} {master}" for master in sorted(masters)))
    lines.append("")

    straps = defaultdict(list)
    for net, layer, *box in data["strap"]:
        x0, y0, x1, y1 = (number(value, "strap") for value in box)
        straps[(net, layer)].append(min(x1 - x0, y1 - y0))
    if not straps:
        fail("no supply strap leaves the core")
    lines.append("supply straps from the core ring to the pads")
    for (net, layer), widths in sorted(straps.items()):
        lines.append(f"  {net} on {layer}: {len(widths)} straps, {span(widths, 2)} um wide")
    lines.append("")

    flops = {}
    roots = defaultdict(list)
    for name, x, root, buffers in data["scan_flop"]:
        flops[plain(name)] = number(x, name)
        roots[plain(root)].append(int(number(buffers, name)))
    lines.append(f"scan flops: {len(flops)}")
    for root, depths in sorted(roots.items()):
        lines.append(f"  scan enable from {root}: {len(depths)} flops through {min(depths)} to {max(depths)} buffers")
    missing = [name for name in chain_groups if name not in flops]
    if missing:
        fail(f"{len(missing)} flops of the chain file are no scan flop of the database, such as {missing[0]}")
    if len(chain_groups) != len(flops):
        fail(f"the chain file lists {len(chain_groups)} flops and the database holds {len(flops)} scan flops")
    lines.append("")

    lengths = defaultdict(list)
    for chain, entry in sorted(chains.items()):
        lengths[entry["length"]].append(str(chain))
        if entry["in"] != f"adc_data[{chain}]" or entry["out"] != f"out_data[{chain}]":
            fail(f"chain {chain} runs from {entry['in']} to {entry['out']}")
    lines.append(f"chains: {len(chains)}, from adc_data[k] to out_data[k]")
    for length, names in sorted(lengths.items()):
        lines.append(f"  {length} flops: chains {', '.join(names)}")
    strips = defaultdict(list)
    for name, group in chain_groups.items():
        strips[group].append(flops[name])
    lines.append("shift groups, x of the flops' centres in um")
    for group in sorted(strips, reverse=True):
        xs = strips[group]
        lines.append(f"  group {group}: {len(xs)} flops ({100 * len(xs) / len(chain_groups):.1f}%), x {span(xs, 1)}")
    return lines


def corner_lines(corner, data):
    pads, classes = clock_insertion(data)
    clock = forwarded_clock(data, pads)
    counts, kinds = unannotated(data, corner)
    parasitics = data["parasitics"][0]
    lines = [f"{corner} corner", f"parasitics: {parasitics[0]} ({parasitics[1]} nets changed after extraction)"]
    lines.append(f"unannotated drivers: {counts['driver']}, partially annotated drivers: {counts['partial']}")
    for (section, kind), names in sorted(kinds.items()):
        text = f"  {section}, {kind}: {len(names)}"
        if kind == "other drivers" or section == "partial":
            text += ": " + ", ".join(names)
        lines.append(text)
    lines.append("")

    lines.append("clock insertion in ns from the clock at the pad pin, rising, without derates")
    late = {clock_name: values[0] for clock_name, values in pads.items()}
    lines.append(f"  clock at the pad pins (driven as the constraints drive it): "
                 + ", ".join(f"{name} {value:.3f}" for name, value in sorted(late.items())))
    for name in ("core_clk", "adc_clk", "spi_sclk"):
        lines.append(f"  {name} through the pad cell: {pads[name][2] - pads[name][0]:.3f}")
    rows = (
        ("core_clk, divide-by-two register and shift phase counter", "raw", False),
        ("core_clk, SRAM clock pins", "macro", False),
        ("core_clk, flops behind the group and unit clock gates", "core_clk", True),
        ("core_clk_div2, output registers at the east pads", "out_clock_root", False),
        ("adc_clk, input registers at the west pads", "adc_input", False),
        ("adc_clk, every flop", "adc_clk", False),
        ("spi_sclk, every flop", "spi_sclk", False),
    )
    for label, key, with_mean in rows:
        values = classes[key]
        text = f"  {label}: {len(values)} pins, {span(values)}"
        if with_mean:
            text += f", mean {statistics.mean(values):.3f}"
        lines.append(text)
    lead = statistics.mean(classes["core_clk"]) - statistics.mean(classes["macro"])
    lines.append(f"  SRAM clock lead over the gated flops, means: {lead:.3f}")
    scanned = sum(len(classes[key]) for key in ("core_clk", "out_clock_root", "adc_clk", "spi_sclk"))
    lines.append(f"  flops on core_clk gates, adc_clk, spi_sclk and core_clk_div2 together: {scanned}")
    if data["tied"]:
        lines.append(f"  registers whose clock pin a tie cell holds (spare flops), left out: {len(data['tied'])}, such "
                     f"as {plain(data['tied'][0][0])}")
    lines.append("")

    lines.append("out_clk and the decisions at the pins, ns, without derates")
    lines.append(f"  out_clk rising after core_clk rising at the pins: {clock['rise'][0]:.3f} to {clock['rise'][1]:.3f}")
    lines.append(f"  out_clk high time: {clock['high'][0]:.3f} (late), {clock['high'][1]:.3f} (early)")
    lines.append(f"  out_clk transition at the pin, rising and falling: {clock['transition'][0]:.3f} and "
                 f"{clock['transition'][1]:.3f}")
    change = clock["change"]
    lines.append(f"  out_data and out_valid change after out_clk rising: {change[0]:.3f} ({change[1]}) to "
                 f"{change[2]:.3f} ({change[3]})")
    lines.append(f"  pad core side (c2p) transition: data and spi_miso {span(clock['core_side'])}, out_clk "
                 f"{clock['core_side_clock'][0]:.3f} rising and {clock['core_side_clock'][1]:.3f} falling")
    lines.append("")

    lines.append("worst slack at the signal pins, func constraints as written, ns")
    for label, count, setup, hold in port_table(data):
        lines.append(f"  {label} ({count} pins): setup {setup[0]:+.3f} ({setup[1]}), hold {hold[0]:+.3f} ({hold[1]})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="figures of the integration manual from a final database")
    parser.add_argument("database", nargs="?", help="folder of final.odb, final_slow.spef, final_fast.spef and "
                        "chains.txt (default: $FIGURES_DATABASE)")
    parser.add_argument("--constraints", type=Path, default=Path(__file__).resolve().parent.parent / "constraints")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--views", type=Path, help="folder of the hand-off views, whose SPEF files are read in place "
                        "of the database folder's final_slow.spef and final_fast.spef")
    arguments = parser.parse_args()
    arguments.database = arguments.database or os.environ.get("FIGURES_DATABASE")
    if not arguments.database:
        fail("no database folder is given")
    arguments.database = Path(arguments.database).resolve()
    for name in DATABASE_FILES:
        if arguments.views and name.endswith(".spef"):
            continue
        if not (arguments.database / name).is_file():
            fail(f"{arguments.database / name} is missing")
    if arguments.views:
        arguments.views = arguments.views.resolve()
        for corner in CORNERS:
            if not spef_path(arguments, corner).is_file():
                fail(f"{spef_path(arguments, corner)} is missing")
    arguments.constraints = arguments.constraints.resolve()
    if not (arguments.constraints / "func.sdc").is_file():
        fail(f"{arguments.constraints / 'func.sdc'} is missing")
    arguments.out = arguments.out.resolve()
    arguments.out.parent.mkdir(parents=True, exist_ok=True)

    chains, chain_groups = read_chains(arguments.database / "chains.txt")
    results = {corner: measure(arguments, corner) for corner in CORNERS}
    lines = [f"integration figures of {arguments.database}, written by scripts/integration_figures.py", ""]
    lines += layout(results["slow"], chains, chain_groups)
    for corner in CORNERS:
        lines.append("")
        lines += corner_lines(corner, results[corner])
    text = "\n".join(lines) + "\n"
    arguments.out.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
