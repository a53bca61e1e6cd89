#!/usr/bin/env python3
"""Clock arrival at the registers, macros and ports of a database, at the slow and fast corners."""

import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift", "capture")
GROUPS = {
    "RM_IHPSG13_1P_256x48_c2_bm_bist": "frame buffers",
    "RM_IHPSG13_1P_256x64_c2_bm_bist": "modem state",
    "RM_IHPSG13_1P_256x16_c2_bm_bist": "allocation maps",
}

# the phase counter and the divide-by-two register hang on the ungated core clock by design, since they run while
# every group gate is shut. Synthesis names the divide register after its output div2_phase.
EARLY_TAPS = {
    "shift phase counter": re.compile(r"\.u_clk_rst_ctrl\.shift_phase\["),
    "divide-by-two register": re.compile(r"\.u_clk_rst_ctrl\.div2_phase\$"),
}


def fail(message):
    sys.exit(f"clock report: {message}")


def measure(arguments, corner, mode):
    work = arguments.out.parent
    report = work / f"clock_{corner}_{mode}.tsv"
    log = work / f"clock_{corner}_{mode}.log"
    environment = dict(os.environ, REPORT_ODB=str(arguments.odb), REPORT_SPEF_DIR=str(arguments.spef_dir),
                       REPORT_SPEF_STAGE=arguments.spef_stage, REPORT_CORNER=corner, REPORT_MODE=mode,
                       REPORT_FILE=str(report),
                       FLOW_SDC=str(arguments.constraints / f"{mode}.sdc"), CONSTRAINTS_DIR=str(arguments.constraints))
    script = Path(__file__).with_name("clock_report.tcl")
    report.unlink(missing_ok=True)
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT)
    errors = [re.sub(r"^Error: \S+, \d+ (clock report: )?", "", line.strip())
              for line in log.read_text().splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or not report.exists():
        fail(f"openroad failed at the {corner} corner in {mode} mode: {errors[0] if errors else 'see ' + str(log)}")
    return read(report)


def read(report):
    data = defaultdict(list)
    fields = {"parasitics": 2, "register": 6, "gate": 5, "macro": 6, "read_register": 5, "write_register": 5,
              "port_register": 6, "forwarded": 4, "tied": 2}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        values = line.split("\t")
        if fields.get(values[0]) != len(values):
            fail(f"{report} line {number} is not understood: {line}")
        data[values[0]].append(values[1:])
    return data


def short(name):
    name = name.replace("\\", "").removeprefix("u_core.").removeprefix("u_clk_rst_ctrl.")
    return re.sub(r"\.u_cell(_group\d)?$", lambda match: match.group(1) or "", name)


def summary(values):
    return f"{min(values):6.3f} {statistics.mean(values):6.3f} {max(values):6.3f} {max(values) - min(values):6.3f}"


def analyse(data):
    registers = [(clocks, source, int(depth), pin, float(latency))
                 for clocks, source, depth, pin, latency in data["register"]]
    gates = {source: (clocks, float(clock_latency), float(gated_latency))
             for clocks, source, clock_latency, gated_latency in data["gate"]}
    core = [register for register in registers if register[0] == "core_clk"]
    if not core or not gates or not data["macro"]:
        fail("the database has no core_clk registers, clock gates or SRAM clock pins")
    unbuffered = sum(1 for register in core if register[2] == 0)
    if unbuffered > len(core) / 2:
        fail(f"no clock tree: {unbuffered} of {len(core)} core_clk register clock pins hang directly on a clock gate "
             f"or on the clock pad")

    taps = defaultdict(list)
    main = []
    stray = []
    for register in core:
        tap = next((name for name, pattern in EARLY_TAPS.items() if pattern.search(register[3])), None)
        if tap and register[1] not in gates:
            taps[tap].append(register)
        else:
            main.append(register)
            if register[1] not in gates:
                stray.append(register)
    for name in EARLY_TAPS:
        if not taps[name]:
            fail(f"the {name} is not found on the ungated core clock")

    subtrees = defaultdict(list)
    for register in registers:
        subtrees[register[1]].append(register)
    macros = defaultdict(list)
    macro_latency = {}
    for master, source, depth, pin, latency in data["macro"]:
        macro_latency[pin.rsplit("/", 1)[0]] = float(latency)
        macros[master].append(float(latency))
        subtrees[source].append(("macro", source, int(depth), pin, float(latency)))
    advance = {kind: defaultdict(list) for kind in ("read_register", "write_register")}
    for kind in advance:
        for master, macro, pin, latency in data[kind]:
            advance[kind][master].append(float(latency) - macro_latency[macro])
    return {"main": main, "stray": stray, "taps": taps, "gates": gates, "subtrees": subtrees, "macros": macros,
            "advance": advance, "ports": analyse_ports(data), "forwarded": data["forwarded"],
            "parasitics": data["parasitics"], "tied": [pin for (pin,) in data["tied"]]}


def analyse_ports(data):
    ports = defaultdict(list)
    for direction, port, clock, pin, latency in data["port_register"]:
        ports[(clock, "in" if direction == "input" else "out")].append((port, float(latency)))
    return ports


def port_names(entries):
    names = []
    for port, _ in entries:
        base = re.sub(r"\[\d+\]$", "", port)
        if base not in names:
            names.append(base)
    return ", ".join(sorted(names))


def row(label, count, corners):
    return f"{label:46s} {count:6d}   " + "   ".join(corners)


def spread_row(label, slow_values, fast_values):
    return row(label, len(slow_values), [summary(slow_values), summary(fast_values)])


def heading(title, columns="  min   mean    max spread"):
    return f"{title:46s} {'pins':>6s}   slow:{columns}   fast:{columns}"


def register_name(pin):
    return pin.removeprefix("u_core.").removesuffix("/CLK")


def table(arguments, results):
    slow, fast = (results[corner]["func"] for corner in CORNERS)
    lines = [f"clock report of {arguments.odb}"]
    for corner in CORNERS:
        lines.append(f"parasitics, {corner}: {results[corner]['func']['parasitics'][0][0]}")
    lines.append("clock arrival in ns from the clock pad, midway between the early and late arrival (no derate)")
    lines.append("")

    lines.append(heading("main tree, core_clk in func mode"))
    lines.append(spread_row("registers, early taps left out", [register[4] for register in slow["main"]],
                            [register[4] for register in fast["main"]]))
    for name in EARLY_TAPS:
        lines.append(spread_row(f"early tap: {name}", [register[4] for register in slow["taps"][name]],
                                [register[4] for register in fast["taps"][name]]))
    for end, pick in (("earliest", min), ("latest", max)):
        found = [pick(result["main"], key=lambda register: register[4]) for result in (slow, fast)]
        corners = "both corners" if found[0][3] == found[1][3] else "the slow corner"
        lines.append(f"  {end} at {corners}: {register_name(found[0][3])} below {short(found[0][1])}")
        if found[0][3] != found[1][3]:
            lines.append(f"  {end} at the fast corner: {register_name(found[1][3])} below {short(found[1][1])}")
    if slow["tied"]:
        lines.append(f"  {len(slow['tied'])} registers have their clock pin tied by a tie cell (spare flops) and are "
                     f"left out, such as {register_name(slow['tied'][0])}")
    if slow["stray"]:
        lines.append(f"  {len(slow['stray'])} core_clk registers hang on no clock gate and are no intended tap, "
                     f"such as {register_name(slow['stray'][0][3])}")
    lines.append("")

    lines.append(heading("sram clock advance, register minus macro"))
    for master, group in GROUPS.items():
        lines.append(spread_row(f"{group}, macro clock pins", slow["macros"][master], fast["macros"][master]))
        for kind, label in (("read_register", "read registers"), ("write_register", "write registers")):
            if not slow["advance"][kind][master] or not fast["advance"][kind][master]:
                fail(f"no {label} found for the {group}")
            lines.append(spread_row(f"{group}, {label}", slow["advance"][kind][master], fast["advance"][kind][master]))
    lines.append("")

    lines.append(heading("port registers, insertion"))
    for mode in MODES:
        slow_ports, fast_ports = results["slow"][mode]["ports"], results["fast"][mode]["ports"]
        if not slow_ports or sorted(slow_ports) != sorted(fast_ports):
            fail(f"the port registers of {mode} mode are missing or differ between the corners")
        lines.append(f"{mode} mode")
        for clock, direction in sorted(slow_ports):
            entries = slow_ports[(clock, direction)]
            label = f"  {clock} {direction}: {port_names(entries)}"
            if len(label) > 46:
                label = f"  {clock} {direction}, {len({port for port, _ in entries})} ports"
            lines.append(spread_row(label, [value for _, value in entries],
                                    [value for _, value in fast_ports[(clock, direction)]]))
        for clock, port, slow_latency in results["slow"][mode]["forwarded"]:
            fast_latency = [value for _, name, value in results["fast"][mode]["forwarded"] if name == port]
            lines.append(spread_row(f"  {clock} at its pin", [float(slow_latency)], [float(fast_latency[0])]))
    lines.append("")

    lines.append(heading("gated trees, gate output and sinks", "  gate    min    max spread").replace(" pins", "sinks"))
    siblings = {corner: [] for corner in CORNERS}
    for source in sorted(slow["gates"], key=lambda name: (slow["gates"][name][0], short(name))):
        clocks = slow["gates"][source][0]
        sinks = slow["subtrees"][source]
        if not sinks:
            continue
        corners = []
        for corner, result in zip(CORNERS, (slow, fast)):
            values = [sink[4] for sink in result["subtrees"][source]]
            gated = result["gates"][source][2]
            corners.append(f"{gated:6.3f} {min(values):6.3f} {max(values):6.3f} {max(values) - min(values):6.3f}")
            if clocks == "core_clk" and sinks[0][0] != "macro":
                siblings[corner].append(values)
        lines.append(row(f"{short(source)}, {clocks}", len(sinks), corners))
    together = []
    means = []
    for corner in CORNERS:
        low = min(min(values) for values in siblings[corner])
        high = max(max(values) for values in siblings[corner])
        together.append(f"{'':6s} {low:6.3f} {high:6.3f} {high - low:6.3f}")
        centres = [statistics.mean(values) for values in siblings[corner]]
        means.append(f"{'':6s} {min(centres):6.3f} {max(centres):6.3f} {max(centres) - min(centres):6.3f}")
    lines.append(row("core_clk register trees together", sum(len(values) for values in siblings["slow"]), together))
    lines.append(row("core_clk register trees, their means", len(siblings["slow"]), means))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", type=Path)
    parser.add_argument("--spef-dir", type=Path, help="folder of the extraction's slow and fast files "
                        "(default: the database's folder)")
    parser.add_argument("--spef-stage", default="11_final", help="stage of the extraction, read as STAGE_slow.spef "
                        "and STAGE_fast.spef (default: 11_final, the routed database before its ECO)")
    parser.add_argument("--constraints", type=Path, default=Path(__file__).resolve().parent.parent / "constraints")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.odb = arguments.odb.resolve()
    if not arguments.odb.is_file():
        fail(f"{arguments.odb} is missing")
    arguments.spef_dir = (arguments.spef_dir or arguments.odb.parent).resolve()
    arguments.constraints = arguments.constraints.resolve()
    arguments.out = arguments.out.resolve()
    arguments.out.parent.mkdir(parents=True, exist_ok=True)

    results = {corner: {} for corner in CORNERS}
    for corner in CORNERS:
        for mode in MODES:
            data = measure(arguments, corner, mode)
            results[corner][mode] = analyse(data) if mode == "func" else {
                "ports": analyse_ports(data), "forwarded": data["forwarded"]}
    text = table(arguments, results)
    arguments.out.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
