#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def truncate_gds(data):
    return data[: len(data) // 2]


def truncate_liberty(text):
    lines = text.splitlines(keepends=True)
    return "".join(lines[: len(lines) // 2])


def drop_lef_pin(text):
    broken, count = re.subn(r"  PIN out_valid\n.*?  END out_valid\n", "", text, flags=re.S)
    assert count == 1, "no out_valid pin in the abstract"
    return broken


def garble_command(text):
    broken, count = re.subn(r"^create_generated_clock ", "create_generated_clk ", text, count=1, flags=re.M)
    assert count == 1, "no generated clock in the constraints"
    return broken


def misname_port(text):
    broken, count = re.subn(r"get_ports \{adc_data\[3\]\}", "get_ports {adc_data[33]}", text, count=1)
    assert count == 1, "no adc_data[3] in the constraints"
    return broken


def drop_spef_net(text):
    head, *nets = text.split("\n*D_NET ")
    for index, net in enumerate(nets):
        connections = net.split("*CONN", 1)[1].split("*CAP", 1)[0]
        if "*P " not in connections and len(re.findall(r"^\*I ", connections, flags=re.M)) >= 2:
            del nets[index]
            return "\n*D_NET ".join([head] + nets)
    raise AssertionError("no net between two cells in the parasitics")


def rescale_spef(text):
    # the fast corner's capacitance taken from the slow corner's instead of from the nominal extraction
    broken, count = re.subn(r"^\*C_UNIT 1 PF$", "*C_UNIT 0.892857 PF", text, count=1, flags=re.M)
    assert count == 1, "no '*C_UNIT 1 PF' in the parasitics"
    return broken


# view, how it is broken, and the read-back that must fail
CASES = [
    ("scdma_demod.gds", truncate_gds, "gds"),
    ("scdma_demod_typ_1p20V_25C.lib", truncate_liberty, "typ_1p20V_25C-func"),
    ("scdma_demod.lef", drop_lef_pin, "layout"),
    ("scdma_demod_shift.sdc", garble_command, "slow_1p08V_125C-shift"),
    ("scdma_demod_func.sdc", misname_port, "fast_1p32V_m40C-func"),
    ("scdma_demod_slow_1p08V_125C.spef", drop_spef_net, "slow_1p08V_125C-capture"),
    ("scdma_demod_fast_1p32V_m40C.spef", rescale_spef, "spef-scale"),
]


def broken_copy(views, work, name, breaker):
    if work.exists():
        shutil.rmtree(work)
    (work / "logs").mkdir(parents=True)
    for view in views.iterdir():
        if view.is_file() and view.name != name:
            (work / view.name).symlink_to(view)
    for fact in (views / "logs").glob("*.txt"):
        (work / "logs" / fact.name).symlink_to(fact)
    if name.endswith(".gds"):
        (work / name).write_bytes(breaker(views.joinpath(name).read_bytes()))
    else:
        (work / name).write_text(breaker(views.joinpath(name).read_text()))


def main():
    parser = argparse.ArgumentParser(description="each view's read-back fails on a broken copy of the view")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    # the read-back runs in a make of its own, so the calling make's variables must not reach it
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    missed = 0
    for name, breaker, read in CASES:
        work = args.work / breaker.__name__
        broken_copy(args.views.resolve(), work, name, breaker)
        command = ["make", "-C", str(ROOT), "--no-print-directory", f"views-read-{read}", f"VIEWS_BUILD={work}"]
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
        output = (result.stdout + result.stderr).strip().splitlines()
        # the tool's errors, then what the log scan printed after make echoed it
        scan = max((index for index, line in enumerate(output) if line.startswith("if grep")), default=len(output))
        lines = [line for line in output[:scan] if line.startswith(("Error", "ERROR"))] + output[scan + 1:]
        if result.returncode == 0:
            missed += 1
            print(f"MISSED {breaker.__name__} ({name}): views-read-{read} passed")
        else:
            print(f"caught {breaker.__name__} ({name}): views-read-{read} failed with exit status {result.returncode}")
        for line in lines[:4]:
            print(f"  {line}")
    if missed:
        print(f"FAIL {missed} of {len(CASES)} broken views read back without a failure")
        sys.exit(1)
    print(f"PASS {len(CASES)} of {len(CASES)} broken views fail their read-back")


if __name__ == "__main__":
    main()
